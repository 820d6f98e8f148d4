==========================
Adare-OWR hand-off timing
==========================

The output writer runs ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz and ``tck`` at
25 MHz. The routed block, on its outline frozen at 315.36 x 157.68 um, is
timed in each of its three modes at three corners. Every session reads the
routed database, the corner's extracted parasitics and the mode's
constraints, and times the clocks through the built tree. The constraints
carry 30 ps of setup and 8 ps of hold uncertainty, and 5% on-chip variation
on cells and wires.

Modes and corners
=================

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Constraints
     - Held by case analysis
   * - func
     - ``constraints/owr_func.sdc``
     - ``scan_en`` and ``scan_mode`` at 0
   * - shift
     - ``constraints/owr_shift.sdc``
     - ``scan_en`` and ``scan_mode`` at 1, ``clk`` at 100 MHz
   * - bist
     - ``constraints/owr_bist.sdc``
     - scan off, and the BIST select register set, so that only BIST paths reach the SRAMs

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Corner
     - Cells
     - Parasitics
   * - SS
     - 0.63 V, 100 C
     - ``final_SS.spef``
   * - TT
     - 0.70 V, 25 C
     - ``final_TT.spef``
   * - FF
     - 0.77 V, 0 C
     - ``final_FF.spef``

Each corner reads the RVT and LVT libraries of the kit at that corner. The
SRAMs have a typical Liberty view only, so that view stands in at all three
corners, and the SDC derates the SRAM cells by 10% either way instead of the 5%
of the other cells. Figures of paths that start or end at an SRAM are
therefore estimates at SS and FF.

Parasitics
==========

The three SPEF files are extracted from the routed database, one corner a
session, with the platform's extraction rules. ASAP7 ships a single rule set
with a single model, so the three files are identical and the corners differ
in their cells only. No wire is slower at SS or faster at FF than at TT.

You can compare two extractions net by net with
``scripts/report_spef_compare.py``. In the route4 build of commit ab6e0a9, the SS file
from ``make spef`` has the same capacitance on every net as the flow's own
``final.spef``, which is extracted in the finishing session, and the same
resistance on all but 41 of its 77,886 nets. Of those, ``_003072_`` differs
most, with 200 ohm in ``final_SS.spef`` against 142 ohm in ``final.spef``, and
the cause was not looked into. The sign-off command extracts the same layout
with OpenROAD's own extractor and finds less capacitance, most of all on short
nets.

.. table:: Net capacitance of route4 at SS, from scripts/report_spef_compare.py on the files of the route4 build of commit ab6e0a9

   +-----------------------------+-------------------+-------------------+----------------------+
   | Net                         | Flow final.spef   | final_SS.spef     | Sign-off SS.spef     |
   +=============================+===================+===================+======================+
   | ``_000001_`` (short)        | 0.412 fF          | 0.412 fF          | 0.354 fF             |
   +-----------------------------+-------------------+-------------------+----------------------+
   | ``clknet_0__016925_``       | 30.355 fF         | 30.355 fF         | 31.463 fF            |
   +-----------------------------+-------------------+-------------------+----------------------+
   | ``clknet_0_clk``            | 11.369 fF         | 11.369 fF         | 10.949 fF            |
   +-----------------------------+-------------------+-------------------+----------------------+
   | ``scan_en_gates_18``        | 12.319 fF         | 12.319 fF         | 11.242 fF            |
   +-----------------------------+-------------------+-------------------+----------------------+
   | ``net5328`` (largest)       | 35.484 fF         | 35.484 fF         | 34.869 fF            |
   +-----------------------------+-------------------+-------------------+----------------------+
   | All 77,886 nets             | 104.54 pF         | 104.54 pF         | 95.36 pF (77,860)    |
   +-----------------------------+-------------------+-------------------+----------------------+

Over the nets that both files hold, the sign-off extraction gives a median of
0.86 times the capacitance of ``final_SS.spef``, and between 0.35 and 1.43
times on single nets. Its resistance is up to 2% higher on the nets above.
The flow's extraction is the pessimistic one for setup and the optimistic one
for hold.

Running the reports
===================

You make the parasitics and reports of the flow's final layout with
``make spef reports``, or of a kept database with, for example,
``make LAYOUT=build/backend/route3 spef reports``. A kept database is read as
it stands, and make never rebuilds it. Each session runs at four threads, so
run make without ``-j``, or with ``-j 2 REPORT_THREADS=2``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File, under the layout folder
     - Contents
   * - ``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``
     - parasitics of each corner
   * - ``reports/<mode>_<corner>.rpt``
     - full report of one session, with the worst paths of each group, the
       port paths, and every limit that fails
   * - ``reports/<mode>_<corner>.json``
     - summary of one session, with the worst setup and hold paths and the
       place of each cell on them
   * - ``reports/timing_tables.rst``
     - the tables below, written by ``scripts/report_tables.py``
   * - ``reports/worst_paths.rst``
     - the five worst setup paths at SS and hold paths at FF of each mode,
       written by ``scripts/worst_paths.py``

A session fails when a file is missing or when the timer gives no figure, and
the table script fails on a summary with a missing or unparsed figure.

Results
=======

The tables below are from route4, make reports at commit ab6e0a9, run in a
clean checkout of that commit on its final database with the parasitics of
``make spef``. That database is equal byte for byte to the one that
``make signoff`` built and signed off at commit eff4b04. Slack is in ps. The port
columns give the worst slack of all paths from inputs and of all paths to
outputs, late and early, and a port budget is met when all four are positive.
Removal shows no path, because every asynchronous reset pin is driven from
the reset ports, which have no hold check. Fanout is not limited by the
Liberty or the SDC, so its count is zero by construction.

.. Generated by scripts/report_tables.py from the summaries of route4 at commit ab6e0a9, make reports (build/layout).

.. table:: func mode, slack in ps (route4 at commit ab6e0a9, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +28.2     | 0.0       | +14.6    | 0.0      | +919.2   | no path | +54.4 / +14.6    | +152.7 / +67.2    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +165.6    | 0.0       | +8.6     | 0.0      | +944.2   | no path | +165.6 / +8.6    | +248.3 / +50.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +227.6    | 0.0       | +7.8     | 0.0      | +959.7   | no path | +227.6 / +7.8    | +300.0 / +33.9    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: shift mode, slack in ps (route4 at commit ab6e0a9, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +456.2    | 0.0       | +14.6    | 0.0      | +919.2   | no path | +919.2 / +14.6   | +1811.5 / +67.2   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +630.2    | 0.0       | +8.6     | 0.0      | +944.2   | no path | +944.2 / +8.6    | +1865.6 / +50.4   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +728.5    | 0.0       | +7.8     | 0.0      | +959.7   | no path | +959.7 / +7.8    | +1895.1 / +33.9   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: bist mode, slack in ps (route4 at commit ab6e0a9, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +28.2     | 0.0       | +14.6    | 0.0      | +919.2   | no path | +54.9 / +14.6    | +153.0 / +67.8    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +167.1    | 0.0       | +8.6     | 0.0      | +944.2   | no path | +167.1 / +8.6    | +241.7 / +45.0    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +228.1    | 0.0       | +7.8     | 0.0      | +959.7   | no path | +228.1 / +7.8    | +296.6 / +34.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

The three modes share their worst hold paths. At SS these are APB inputs
(``apb_pwdata`` and ``apb_paddr``) at their zero minimum input delay, which
reach ``u_regs`` through a hold buffer and an input buffer. At FF the same
inputs mix with scan hops from one flop's output straight into the next
flop's scan input. The hold checks at the scan inputs stay in func and bist,
because the kit's scan flop also has a check on its scan input without a
condition. bist has the setup and hold WNS of func at SS, because the lanes
are timed in both. The port budgets are taken from the clock arrival at a
reference register near the mean, and the func and bist sessions resolve it
to different registers (``u_raster_rd.sb_ofs_left[8]`` and
``g_lane[2].u_lane.s1_luma_avg[5]`` at FF). Their port columns therefore
differ by up to 6.6 ps, and their setup at TT and FF, which the input
``axi_awready`` sets, by up to 1.5 ps.

Comparison with the sign-off command
====================================

The whole sign-off run of route4, signoff-4 (``make signoff`` at commit
eff4b04, run record "008 Sign-off and release"), passed its slack check in
every mode and corner with the command's own extraction. Its layout is the
one of the tables above, equal byte for byte. The release run repeats the
sign-off checks but not ``make reports``.

.. list-table:: Slack in ps on route4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off run signoff-4
     - ``make reports``
   * - func SS setup
     - +34.7
     - +28.2
   * - func SS hold
     - +13.9
     - +14.6
   * - shift SS setup
     - +467.1
     - +456.2
   * - hold, worst (FF)
     - +6.0
     - +7.8

The reports above differ from the sign-off run by the extraction alone. This
was shown on route3 and was not repeated on route4. The whole sign-off run of
commit b07a3b8 on route3 found +35.6 ps of setup at func SS and +6.9 ps of
hold at worst. Timed in the same session with the sign-off command's SS
parasitics of route3 (from its slack check, run again on route3 alone) in
place of ``final_SS.spef``, func SS gave +35.2 ps of setup and +22.8 ps of
hold (sign-off +22.7 ps), and shift SS gave +299.3 ps of setup (sign-off
+299.3 ps).

.. list-table:: Slack in ps on route3, not on route4
   :header-rows: 1
   :widths: 30 20 25 25

   * - Figure
     - Sign-off run
     - ``make reports``
     - Same session, sign-off parasitics
   * - func SS setup
     - +35.6
     - +30.1
     - +35.2
   * - func SS hold
     - +22.7
     - +24.6
     - +22.8
   * - shift SS setup
     - +299.3
     - +279.9
     - +299.3
   * - hold, worst (FF)
     - +6.9
     - +7.8
     - not run

On route3 the largest gap, 19.4 ps, was on the worst shift path, the ``pclk``
to ``clk`` crossing from ``u_regs.cmd_kind[0]`` to ``u_frame.frame[121]``. It
drove nets of 11 to 31 loads, which carried 4 to 7% more load in
``final_SS.spef`` than in the sign-off extraction, so that each of its ten
stages was up to 4 ps slower. The func gap of 5.5 ps was on the lane adder
path, which is local and carries little wire.

Worst paths
===========

In func and bist the worst setup paths at SS run through the lanes' adders.
The worst runs from the template registers (``u_tmpl.o_g_above*``) through
lane 0's horizontal seam blend of the row above into ``s1_hsum_above``, and
the next ones end in the vertical sums (``s3_vsum``) of lanes 0 and 3 and in
lane 3's ``s2_combined``. They are 14 to 22 cells deep with eight to ten full
adders each, and stay within boxes of at most 14 by 9 um, so the adders limit
them and not the wire. The AXI input ``axi_awready`` follows at +54.4 ps,
limited by its 550 ps port budget. In shift the worst setup paths are the
``pclk`` to ``clk`` crossing from ``u_regs.cmd_kind[0]`` into the frame unit
(``u_frame.busy`` and the frame parameters), which keeps its one-period bound
while ``clk`` slows to 100 MHz. Its ends lie about 60 um apart, and its data
arrives at 513.7 ps. The worst hold path at FF in every mode is
``apb_pwdata[8]`` into ``u_regs.wdata[8]`` at +7.8 ps. Next come scan hops
with no cell between the flops, in ``u_axi_wr`` and ``u_tmpl``, where only the
flop's own delay covers the hold time, the 8 ps uncertainty and the skew
between neighbours. The ten worst hold paths at FF leave 7.8 to 9.3 ps.
