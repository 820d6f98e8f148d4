=============================
Adare-OWR integration notes
=============================

The output writer is a hard block, placed once beside each decoder core. It
takes the loop filter's stream on its west edge and writes frames into the
memory fabric from its east edge. APB, the test port and the scan ports come
in on the north edge, and the south edge is covered by the SRAM row. The
outline is frozen at 315.36 x 157.68 um. Port names, registers and their
rules are in the interface specification (Adare-OWR interface), and the
budgets behind the numbers below are derived in the Adare-OWR output writer
specification.

Unless a figure names another run, it comes from the routed layout route8,
the layout of release 1.5. The flow built it from the RTL of commit c6c8bec on
the frozen outline and floorplan of release 1.2, with spare cells and decap
added in layout. The views, the BIST and TAP runs, the scan chains and the
power and IR figures of full load, partial load and idle come from run
signoff-15, ``make signoff`` on a clean checkout of commit d8dac15, which ended
with SIGNOFF PASS (run record "013 Release 1.5: BIST over a partly stored
superblock" in ``runs/``). This build is called the route8 hand-off build (run
signoff-15) below. The BIST power comes from ``make power-bist`` on a build of
route8 in the working tree, whose DEF equals that of run signoff-15. The power
runs behind the tables of the power analysis (Power and IR drop, section
Results) are the folders of run signoff-15.

Pins
====

Every signal pin sits on the edge of its interface, on M4 on the west and
east edges and on M5 on the north edge. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 10 20

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span
   * - West
     - ``clk``, ``rst_n``, ``lf_*``
     - M4
     - 85
     - logic band above the macro row
   * - East
     - ``axi_*``
     - M4
     - 221
     - logic band above the macro row
   * - North
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``tck``, ``tap_*``, ``scan_*``
     - M5
     - 123
     - full edge
   * - South
     - none
     - 
     - 0
     - macro row

Your wires may use M1 to M7 up to the pins, because the block routes signals
on M1 to M7 alone. M8 and M9 carry the block's power grid. The route8
hand-off build (run signoff-15) read these sides and layers back from the LEF
(``make views``).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - from the line rate, 100 MHz in scan shift. It may run continuously,
       because the block gates it at its root when idle.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to clk
   * - ``tck``
     - up to 25 MHz
     - test clock, asynchronous to both. It may stay stopped in normal use.

``clk`` may run from 77 MHz to 1.0 GHz, ``pclk`` from 20 to 100 MHz and
``tck`` up to 25 MHz, in any phase relation to each other. You need not
balance the clocks against each other, because the block synchronizes each
crossing between them itself. Its constraints bound each crossing path to
1 ns (one clk period at 1.0 GHz) and check no hold on them, and chip timing
should take them from the block's SDC.

Each clock has its own tree inside the block. The Liberty views carry the
insertion delay from the ``clk`` pin to the registers, so chip timing that
uses them sees the tree. At zero input slew and a rising clock it is 345 to
415 ps at SS, 257 to 308 ps at TT and 203 to 248 ps at FF (route8 hand-off
build, run signoff-15, ``make views``), where route7 gave 355 to 428 ps at
SS. The ``pclk`` tree takes 152 to 167 ps at SS, where route7 took 140 to
157 ps, route6p 191 to 207 ps and route4 101 to 115 ps. It is longer than on route4 because release
1.1 puts the pclk register groups behind clock gates.

``rst_n`` and ``presetn`` can be asserted without a clock. Because the resets
inside are synchronous, a reset takes effect only while its clock runs, and
each domain leaves reset a few cycles after its reset input is released. The
block shows this on its ports (``lf_ready`` low, ``CLK_RESET_ACTIVE``
high). ``rst_n`` also resets the TAP, which has no TRST.
The TAP leaves reset only once TCK runs, and until then the block ignores any
BIST request from it.

Each reset can be applied alone, and the two need no order between them. At
power-up, assert both, run clk and pclk for at least four cycles each while
they are asserted, and release them in any order. Start TCK before the first
TAP access and hold TMS high for five TCK cycles if you need the TAP in
Test-Logic-Reset without a chip reset. Because ``rst_n`` alone abandons a
frame and any open burst, the fabric port that the block drives must be reset
with it. ``presetn`` alone lets a running frame finish.


Port budgets
============

The block meets the budgets below in every mode, at SS for setup and at SS and
FF for hold. Each budget is the external delay on the port, taken from the
mean clock arrival at the block's registers. The locked limits give the same
budgets in func, shift and bist mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Ports
     - Clock
     - External delay
     - func and bist / shift
   * - ``lf_*``
     - clk
     - 400 ps
     - 400 ps / 400 ps
   * - ``axi_*``
     - clk
     - 550 ps
     - 550 ps / 550 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - clk
     - 40% of the clk period
     - 400 ps / 4 ns
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - pclk
     - 40% of the pclk period
     - 4 ns / 4 ns
   * - ``scan_en``, ``scan_mode``
     - none
     - not timed
     - static, 0 / 1 by case analysis
   * - ``apb_*``, ``irq``
     - pclk
     - 4.5 ns
     - 4.5 ns / 4.5 ns
   * - ``tap_*``
     - tck
     - 45% of the TCK period
     - 18 ns / 18 ns

The minimum external delay is 0 on every timed port. ``rst_n`` and
``presetn`` are bounded to 1 ns without hold, because they pass through
synchronizers. ``scan_en`` and ``scan_mode`` are static in every timed mode,
where case analysis holds them, so they must switch only while clk and pclk
are stopped, as a slow scan test does between shift and capture.


Stream neighbour
================

The loop filter sits beside the west edge. Its stream has 400 ps of external
delay in each direction at 1.0 GHz, which assumes the source registers its
outputs and the ``lf_ready`` input next to the boundary. ``lf_ready`` can
stay low for long stretches: while the clock is gated, in reset, during BIST
and while two superblocks of the next frame wait for their START. The source
must hold its beat through them.


AXI neighbour
=============

The fabric is far from the block, and its ports have 550 ps of external delay
at 1.0 GHz, and a register slice at the fabric end is expected. The block
writes with one ID (0), INCR bursts of 16-byte beats of at most nine beats,
cache 4'b0011 and prot 3'b000. It issues no reads and no exclusive accesses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Bytes written
     - Share of W cycles
   * - 8K60, P010
     - 5.97 GB/s
     - up to 42%
   * - 8K60, 8-bit
     - 2.99 GB/s
     - up to 23%
   * - 4K60, 8-bit
     - 0.75 GB/s
     - up to 6%

The share counts the partial first and last beats of unaligned rows. A
response other than OKAY sets ``AXI_ERR`` and does not stop the frame.


APB and interrupt
=================

The APB port is on pclk with 4.5 ns of external delay in each direction.
Accesses are 32 bits wide at word addresses 0x000 to 0x220, and PREADY adds
wait states on each access. ``irq`` is an active-high level on pclk, the OR
of the enabled sticky status bits, and software clears it by writing 1 to
those bits.


Test port
=========

The TAP follows IEEE 1149.1 with a 4-bit instruction register and takes 45% of
the TCK period as external delay. ``tap_tdo`` changes on the falling edge of
TCK, and ``tap_tdo_en`` is high only in Shift-IR and Shift-DR, which lets you
join several TDOs on one line. IDCODE is 0x20A7E001 in releases 1.3 to 1.5
and 0x10A7E001 in releases 1.0 to 1.2. Its manufacturer field (bits [11:1]) is
zero, so the chip's boundary-scan description must name the block by its part
number (bits [27:12], 0x0A7E). The BIST instruction and register are described
in the interface specification.

Release 1.3 is a metal-only revision of release 1.2 and behaves the same at
every port, so the identity values are the only way to tell the two apart.
Release 1.4 keeps the values of 1.3, so they do not tell 1.4 from 1.3:

* Software reads the ID register at APB address 0x000: 0x4F575202 is a 1.3
  or 1.4 part and 0x4F575201 a part of release 1.0, 1.1 or 1.2.
* The test floor shifts out the IDCODE after Test-Logic-Reset, which selects
  it. The version field (bits [31:28]) is 2 on a 1.3 or 1.4 part and 1 on
  earlier parts, while the part number and manufacturer field stay the same. A
  boundary-scan description that checks the whole IDCODE must list both
  values, or mask the version field.


Memory BIST
===========

The BIST runs March C- with three backgrounds on all 11 macros at once, which
takes 7,680 clk cycles plus a few for start and end. It waits for a running
frame to end, and the block takes no beat and no START while it runs. A run
overwrites the templates, so ``TMPL_VALID`` is cleared and you must load the
templates again before the next frame with grain.

The sequence below starts a run and reads its result, with TDI and TMS
applied before each rising edge of TCK and TDO sampled at it. Every shift
starts with the least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - TMS, TDI
     - Effect
   * - 1
     - TMS 1 for five cycles, then 0
     - Test-Logic-Reset, then Run-Test/Idle
   * - 2
     - TMS 1, 1, 0, 0
     - Select-DR, Select-IR, Capture-IR, Shift-IR
   * - 3
     - TDI 0, 0, 0, 1 with TMS 0, 0, 0, 1, then TMS 1, 0
     - instruction BIST (1000) loaded at Update-IR, back to Run-Test/Idle
   * - 4
     - TMS 1, 0, 0
     - Select-DR, Capture-DR, Shift-DR
   * - 5
     - TDI 1 and then fifteen 0s, TMS 1 with the last bit, then TMS 1, 0
     - Update-DR with bit 0 set requests a run
   * - 6
     - TMS 0 for at least 200 TCK cycles at 25 MHz
     - the run ends about 7.7 us later if no frame is running
   * - 7
     - as steps 4 and 5 with sixteen 0s on TDI
     - TDO gives the BIST register, 0x0006 (done and pass) on a good block

A failing macro sets its own fail bit and clears pass. Bits [8:3] are stripe
banks S0 to S5, bits [12:9] template banks T0 to T3, and bit 13 the offset
store. Bit 0 stays set while the run is requested or running, so read until
it clears.

``make bist-tap`` runs the bench's TAP and BIST tests on the final netlist
with the kit's cell models and the project's macro models, and then the BIST
test again with bit 5 of word 200 of one macro's model stuck at 1
(``BIST_STUCK``, the offset store by default). The last run passes only when
every BIST result of the bench reads exactly that macro's fail bit and done.
Each bench run of the BIST test makes 15 BIST runs (at an idle block, beside a
waiting frame, beside START at eight delays and beside four partly stored
superblocks). In the route8 hand-off build (run signoff-15), ``make bist-tap``
gave the first three rows below, as it did with the 11 runs of the bench on
route4 to route7. The T2 row is from route3, because the hand-off build plants the
fault in the offset store only.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - BIST register
     - Result
   * - tap
     - 0x0000 before any run
     - BENCH PASS
   * - bist
     - 0x0006 in all 15 runs
     - BENCH PASS, check PASS
   * - bist, offset store stuck
     - 0x2002 in all 15 runs (fail bit 13)
     - BENCH PASS, check PASS
   * - bist, T2 stuck (by hand, route3)
     - 0x0802 in all 11 runs (fail bit 11)
     - BENCH PASS, check PASS

The first lines of the stuck run's log and its check on route8 read::

   owr_tb.dut.u_offset.u_store.u_macro: bit 5 of word 200 stuck at 1
   [23811.3 ns] first run: BIST register 0x2002 after about 7680 ns
   [38731.3 ns] second run: BIST register 0x2002 after about 7680 ns
   handoff_bist: PASS, 15 runs read 0x2002

The T2 row is the same simulation started by hand with
``+sram_stuck=u_tmpl.g_bank[2].u_bank.u_macro`` and judged by the same check.
The macro models plant the fault in a word that the bench's frames leave
unused in T2, T3 and the offset store, so choose ``BIST_STUCK`` among these
three. In a stripe bank the fault would also corrupt the frames that the BIST
test sends between its runs.


Scan
====

``scan_en`` and ``scan_mode`` must be tied to 0 in functional use. For a scan
test ``scan_mode`` is held at 1 throughout and ``scan_en`` selects shift. Shift
runs clk and pclk at 100 MHz, with 40% of the period as external delay on the
scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Ports
     - Length in route8
   * - 14
     - clk
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - 1,033 to 1,034 flops
   * - 2
     - pclk
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - 552 flops

A chain may invert its data, because the kit's scan flop has only a QN
output. Take each chain's inversion and length from the stitched netlist
(``make scan-chains`` prints them). The TAP and the reset synchronizers are
not on a chain, and ``scan_en`` is also the test enable of every clock gate.


Power
=====

The block has one supply domain, ``VDD`` and ``VSS``, with timing signed off
at 0.63 V. It has no power switch and no retention, so its power states are
states of activity.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - State
     - Condition
     - Standard-cell power at SS
   * - Full load
     - 8K60 10-bit, grain on all planes, AXI never stalled
     - 20.03 mW
   * - Partial load
     - 4K60 8-bit out, grain on
     - 6.52 mW
   * - Idle
     - clk running, root gate closed, no traffic
     - 0.624 mW
   * - BIST
     - all 11 macros accessed every cycle for 7,680 cycles
     - 10.52 mW
   * - Reset
     - every clock gate forced open while ``rst_n`` is asserted
     - not measured

The full-load figure comes from the sign-off power check of run signoff-15,
the partial and idle figures from the power runs beside it
(``make power-runs``), and the BIST figure from ``make power-bist`` on the
working-tree build of route8, over the first BIST pass. At idle no macro
enable or clock pin toggles (route8, ``make sram-idle`` in run signoff-15),
and the macros draw only leakage. Release 1.0 (route4) drew 21.20, 7.72,
0.735 and 13.42 mW in these four states, release 1.1 (route5) 19.86, 6.38,
0.630 and 10.34 mW, release 1.3 (route6p) 19.71, 6.27, 0.622 and 10.18 mW,
its BIST figure measured on route6, and release 1.4 (route7) 19.57, 6.21,
0.610 and 10.18 mW. Partial load rose in release 1.5 because the root gate
again stays open while the stager holds part of a superblock. Release 1.1 gates the frame
copy, the SRAM wrappers' write data and the pclk register groups. The decap cells of release 1.2 have no Liberty view and are not in
these figures (about 1.1 uW of leakage at SS by circuit simulation).

SRAM power is an estimate, because the kit's macros have no power view. The
IR and power analyses take 3.5 mW for each 256x128 macro and 1.5 mW for the
256x32 macro when accessed every cycle, which is 36.5 mW for all 11 (the
BIST state, and the upper bound of full load).


Bumps and supply
================

The block expects to sit under one bump array at 50 um pitch, with VDD and
VSS alternating on its sites as a checkerboard. The sites are at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, for i from 0 to 5
and j from 0 to 2, with VDD where i + j is even and VSS where it is odd. That
gives nine sites for each rail.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Rail
     - Sites (x, y in um)
   * - VDD
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75),
       (225, 25), (225, 125), (275, 75)
   * - VSS
     - (25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125),
       (225, 75), (275, 25), (275, 125)

The top grid is 4 um M9 straps every 5 um, alternating VDD and VSS, and the
LEF gives them as the block's supply pins. Each 16 um pad covers a whole M9
strap of its own rail (VDD at x = 22.5 + 50i um, VSS at x = 27.5 + 50i um),
and the IR analysis feeds each site at four 4 x 4 um points on that strap.
If the chip's array falls elsewhere on the block, its M9 straps must be moved
to the real bump columns and the IR analysis repeated.

The block's static drop limit is 2.4% per rail at full load (3% at 1.25 times
full-load power), or 15 mV at 0.63 V, measured from its bump pads. Route8
reached 9.4 mV (1.49%) on VDD and 9.3 mV (1.48%) on VSS at full load in run
signoff-15, where route7 reached 9.3 mV (1.48%) and 9.8 mV (1.56%) in run
signoff-14. In its BIST run route8 reached 8.6 mV on VDD and 8.1 mV on VSS,
where route7 reached 8.4 mV and 8.1 mV. The drop in
the package and above the pads adds to it and must come out of the chip's own
share.


Hand-off views
==============

``make views`` builds every view from the final database of a layout
(``LAYOUT``, ``build/layout`` by default) and gathers them in
``$(LAYOUT)/views/``. It then checks them against each other and writes
``check.log`` there. On route3, run alone, it took 1.8 minutes, the extraction
of the three SPEF files included. The hand-off build ran it beside other
jobs, so its time is not given.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - View
     - How it is made
     - What it leaves out
   * - ``final.gds``
     - the routed DEF merged with the kit's cell layouts
     - the SRAMs' layout, which the kit does not draw (their abstracts stand
       in)
   * - ``final.lef``
     - abstract written by the router at the end of the flow
     - everything inside the outline, which is obstructed on M1 to M9 and the
       threshold layers. Only the M9 straps are given as VDD and VSS pins, and
       the M8 grid is left out.
   * - ``owr_slow.lib``, ``owr_typical.lib``, ``owr_fast.lib``
     - timing model of the routed block at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), each written alone with its own corner's
       libraries and SPEF, from the functional constraints without driving
       cells
     - path exceptions that end on clocks or pins, so the crossings' one-period
       bounds and the reset bounds are not in it and must come from your own
       constraints. The SRAMs are timed by their typical view at every
       corner. Power is not modelled.
   * - ``final.v``
     - routed netlist with scan stitched
     - fill cells and supply connections
   * - ``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``
     - extracted parasitics of the routed block at each corner
     - coupling to the chip's wiring over the block
   * - ``owr_func.sdc``, ``owr_shift.sdc``, ``owr_bist.sdc``
     - each mode's constraints read on the final database and written out
       again, with the port budgets resolved to a reference register pin and
       propagated clocks
     - nothing of the mode, but the reference pins are valid for this
       netlist alone

The TT corner is loaded for the views alone, because the layout times SS and
FF only. A view written with several corners loaded takes the slow corner's
clock-to-output, so each Liberty view is made in a session of its own.

The check reads every view back. The LEF must have the 315.36 x 157.68 um
outline, every pin on the edge and layer of the table above, obstructions over
the whole outline on M1 to M7, and supply pins on M8 or M9 only. The netlist,
the LEF and the three Liberty views must have the same 429 ports with the same
directions. The clock-to-output of every output must fall from SS to TT to FF,
and each SDC must set its mode's clk period and ``scan_en``. The arcs it
compares, at the smallest input slew and load of each table, late values, in
the route8 hand-off build (run signoff-15):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - View
     - clk to ``axi_awvalid``
     - ``lf_valid`` setup to clk
     - Outputs faster than the corner above
   * - SS
     - 542.30 ps
     - -31.20 ps
     - 
   * - TT
     - 392.34 ps
     - -42.16 ps
     - 211 of 211
   * - FF
     - 307.05 ps
     - -44.98 ps
     - 211 of 211

Both arcs include the block's clock tree, which is why the setup can be
negative. At SS the ``lf_valid`` arc reads -31.20 ps, where route7 read
+40.88 ps, route6p +1.61 ps, route5 -70.57 ps and route4 -8.77 ps. On route6
its input path was placed anew, and the finishing stage swapped two of its
cells from LVT to RVT for hold, which slowed it at SS. Route7 and route8 were
placed anew from synthesis, and their finishing stages swapped no cell. The
arc was not traced further. The 400 ps budget of the stream inputs holds in
every mode in the sign-off run. The clock to ``axi_awvalid`` arc read
515.67 ps at SS on route7, 529.99 ps on route6p and 582.44 ps on route4. The
route8 hand-off build (run signoff-15) extracted each
corner's SPEF first, by the rule of ``make spef``, which ``make views``
calls. The three files came out alike, because the kit has one
set of wire values, so the corners differ in cell delays alone.
