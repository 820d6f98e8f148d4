============================================
004 Power grid for the checkerboard bumps
============================================

The first routed pass (route1) failed the sign-off IR check::

  FAIL  ir   drop/VDD: 3.4708 % (at most 2.4), 21.9 mV at clkbuf_leaf_26__016941_ (81.702, 38.61)
             drop/VSS: 3.3435 %, 21.1 mV at (31.698, 15.12)

The voltage map dropped 18 to 22 mV almost everywhere, in the north band as
much as in the SRAM row and its channels. The loss was therefore in the top of
the grid. With one 50 um array shared by both rails, each rail has nine bumps,
and each fed a single 1.6 um M9 strap every 50 um at three 1.6 um points, over
M8 straps of 1.6 um at 10 um pitch. The M7 to M8 and M8 to M9 via arrays had
enough cuts.

Since only the supplies use M8 and M9, both were made close to solid. The grid
from M1 to M7 is unchanged apart from the ends of the VDD M7 straps, which move
by 0.2 um because M8 now starts lower.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M9
     - 1.6 um, one VDD and one VSS strap a bump column
     - 4 um straps every 5 um, alternating, pairs centred on the bump columns
   * - M8
     - 1.6 um at 10 um pitch
     - 2 um (the widest M8) at 6 um pitch
   * - feed points
     - 3 a bump, 1.6 x 1.6 um
     - 4 a bump, 4 x 4 um, covering the net's strap under the 16 um pad

The new grid was put on a copy of route1's routed layout (the supply shapes
and vias replaced, signals untouched) and checked with
``signoff run --only ir,grid`` at the same 82.7 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - SRAM band (mV)
     - Channels (mV)
     - North band (mV)
     - Worst
   * - VDD before
     - 21.7
     - 21.9
     - 20.0
     - 3.47%
   * - VDD after
     - 8.6
     - 8.6
     - 8.3
     - 1.37% (8.63 mV)
   * - VSS before
     - 20.2
     - 21.1
     - 18.4
     - 3.34%
   * - VSS after
     - 8.3
     - 8.1
     - 8.7
     - 1.38% (8.70 mV)

Not checked on the new grid yet: routing against the wider V7 and V8 arrays,
DRC and LVS, and the 4 um M9 straps at exactly the wide-metal spacing of
1.0 um. A layout re-run from the power stage is needed before sign-off sees
the grid in place.
