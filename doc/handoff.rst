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
``scripts/report_spef_compare.py``. On route5, the layout of release 1.1,
the SS file from ``make spef`` has the same capacitance on every one of its
77,296 nets as the flow's own ``final.spef``, which is extracted in the
finishing session, and the same resistance on the five nets of the table.
The sign-off command extracts the same layout with OpenROAD's own extractor
and finds less capacitance, most of all on short nets.

.. table:: Net capacitance of route5 at SS, from scripts/report_spef_compare.py on the files of make spef in the route5 build and the sign-off slack check's SS file of the same layout

   +-------------------------------+-----------------+---------------+-------------------+
   | Net                           | Flow final.spef | final_SS.spef | Sign-off SS.spef  |
   +===============================+=================+===============+===================+
   | ``_000001_``                  | 2.242 fF        | 2.242 fF      | 2.126 fF          |
   +-------------------------------+-----------------+---------------+-------------------+
   | ``clknet_0__016925_``         | 14.229 fF       | 14.229 fF     | 13.999 fF         |
   +-------------------------------+-----------------+---------------+-------------------+
   | ``clknet_0_clk``              | 9.777 fF        | 9.777 fF      | 10.457 fF         |
   +-------------------------------+-----------------+---------------+-------------------+
   | ``scan_en_gates_1``           | 13.154 fF       | 13.154 fF     | 11.968 fF         |
   +-------------------------------+-----------------+---------------+-------------------+
   | ``scan_en_gates_0`` (largest) | 27.781 fF       | 27.781 fF     | 25.463 fF         |
   +-------------------------------+-----------------+---------------+-------------------+
   | All 77,296 nets               | 106.56 pF       | 106.56 pF     | 97.19 pF (77,270) |
   +-------------------------------+-----------------+---------------+-------------------+

Over the nets that both files hold, the sign-off extraction gives a median of
0.86 times the capacitance of ``final_SS.spef``, and between 0.32 and 1.33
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

The tables below are from route7, the layout of release 1.4, with ``make
reports`` run on its final database and the parasitics of ``make spef``. That
database was built in a working tree whose layout inputs equal those of
commit 446074f, and its DEF, netlist and SPEF are equal byte for byte to
those that ``make signoff`` built from a clean checkout of that commit and
signed off as run signoff-14. Slack is in ps. The port
columns give the worst slack of all paths from inputs and of all paths to
outputs, late and early, and a port budget is met when all four are positive.
Removal shows no path, because every asynchronous reset pin is driven from
the reset ports, which have no hold check. Fanout is not limited by the
Liberty or the SDC, so its count is zero by construction.

.. Generated by scripts/report_tables.py from the summaries of route7, make reports (build/layout).

.. table:: func mode, slack in ps (route7, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +18.7     | 0.0       | +26.9    | 0.0      | +965.1   | no path | +27.5 / +29.4    | +177.6 / +50.0    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +147.7    | 0.0       | +16.1    | 0.0      | +978.9   | no path | +147.7 / +16.1   | +262.4 / +25.7    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +213.3    | 0.0       | +10.2    | 0.0      | +983.0   | no path | +213.3 / +11.2   | +307.3 / +20.9    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: shift mode, slack in ps (route7, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +367.4    | 0.0       | +26.9    | 0.0      | +965.1   | no path | +965.1 / +29.4   | +1808.1 / +50.0   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +577.3    | 0.0       | +16.1    | 0.0      | +978.9   | no path | +978.9 / +16.1   | +1863.1 / +25.7   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +684.2    | 0.0       | +10.2    | 0.0      | +983.0   | no path | +983.0 / +11.2   | +1892.3 / +20.9   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: bist mode, slack in ps (route7, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +18.7     | 0.0       | +26.9    | 0.0      | +965.1   | no path | +26.6 / +29.4    | +176.9 / +49.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +146.7    | 0.0       | +16.1    | 0.0      | +978.9   | no path | +146.7 / +16.1   | +268.7 / +32.0    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +212.9    | 0.0       | +10.2    | 0.0      | +983.0   | no path | +212.9 / +11.2   | +309.8 / +23.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+


The three modes share their worst hold paths. At SS the worst is a scan hop
in the AXI manager (``u_axi_wr.axi_awvalid`` into the scan input of
``u_axi_wr.skid_data[3][58]``). At FF the worst are scan hops from one flop's
output straight into the next flop's scan input in ``u_axi_wr``, led by
``axi_wdata[72]`` into ``skid_data[0][72]`` at +10.2 ps. The worst port hold
path at FF is ``apb_pwdata[22]`` into ``u_regs.wdata[22]`` at +11.2 ps (the
inputs' early column), so the finishing stage found no port hold path under
10 ps and swapped no cell. The hold checks at the scan inputs stay in func and
bist, because the kit's scan flop also has a check on its scan input without
a condition. bist has the setup and hold WNS of func at SS, because the lanes
are timed in both. The port budgets are taken from the clock arrival at a
reference register near the mean, and the func and bist sessions resolve it
to different registers, so their port columns differ by up to 0.9 ps at SS
and their setup at TT, which the input ``axi_awready`` sets, by 1.0 ps.

Comparison with the sign-off command
====================================

The whole sign-off run of route7, signoff-14 (``make signoff`` on a clean
checkout of commit 446074f, run record "012 Release 1.4: broken streams, TDO
with TCK stopped, scan budget"), passed its slack check in every mode and
corner with the command's own extraction. Its layout is the one of the tables
above, equal byte for byte. The release run repeats the sign-off checks but
not ``make reports``. The other columns give release 1.3 (route6p: signoff-9
and ``make reports``) for comparison.

.. list-table:: Slack in ps on route7 (release 1.4) and route6p (release 1.3)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Sign-off run signoff-14
     - ``make reports``, route7
     - Sign-off run signoff-9
     - ``make reports``, route6p
   * - func SS setup
     - +25.7
     - +18.7
     - +32.2
     - +23.3
   * - func SS hold
     - +26.0
     - +26.9
     - +24.2
     - +23.2
   * - shift SS setup
     - +379.9
     - +367.4
     - +381.9
     - +363.6
   * - hold, worst (FF)
     - +9.9 (every mode)
     - +10.2
     - +9.2 (every mode)
     - +9.9

The sign-off run's worst hold at FF is a scan hop in the AXI manager
(``u_axi_wr.axi_wstrb[2]`` into the scan input of ``u_axi_wr.axi_wdata[46]``),
which the reports time at +10.2 ps. On route6p it ended at an SRAM address pin
and rested on the SRAM's typical view. On route7 the worst hold at an SRAM
pin is +10.8 ps at FF (``u_stripe_buf.g_bank[5].u_sram.wdata_q[35]`` into the
macro's ``wd_in[35]``), still an estimate on that view.

The reports above differ from the sign-off run by the extraction alone. This
was shown on route3 and was not repeated on later layouts. The whole sign-off run of
commit b07a3b8 on route3 found +35.6 ps of setup at func SS and +6.9 ps of
hold at worst. Timed in the same session with the sign-off command's SS
parasitics of route3 (from its slack check, run again on route3 alone) in
place of ``final_SS.spef``, func SS gave +35.2 ps of setup and +22.8 ps of
hold (sign-off +22.7 ps), and shift SS gave +299.3 ps of setup (sign-off
+299.3 ps).

.. list-table:: Slack in ps on route3, not repeated on later layouts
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

In func and bist the worst setup paths at SS end in the lanes. In the
reports the worst starts at lane 1's ``s1_avg_low[7]`` and ends in its
``s2_combined[19]``, 19 cells deep within a box of 6 by 7 um, so the adder
limits it and not the wire. Next come the template unit's ``o_g_above[0]``
into lane 0's ``s1_hsum_above[13]`` (18 cells over 2 by 10 um), lane 3's
``s6_high[0]`` into ``s7_end[7]`` (20 cells over 20 by 10 um), and the
template unit's ``o_luma_avg[8]`` into lane 0's ``s1_avg_high[12]`` (20 cells
over 6 by 35 um), which the sign-off run finds worst at +25.7 ps. The AXI
input ``axi_awready`` follows at +27.5 ps, limited by its 550 ps port budget.
In shift the worst setup paths are the ``pclk`` to ``clk`` crossing from
``u_regs.cmd_kind[0]`` into the frame copy (``u_frame.frame[196]``), which
keeps its one-period bound while ``clk`` slows to 100 MHz, at +379.9 ps in the
sign-off run (+381.9 ps on route6). The start decode that it passes through
selects the 207 frame copy registers and also enables their clock gate. At FF
the worst hold paths in the reports are scan hops with no cell between the
flops in ``u_axi_wr``, where only the flop's own delay covers the hold time,
the 8 ps uncertainty and the skew between neighbours. The five worst hold
paths at FF in func leave 10.2 to 10.6 ps, and the worst port hold path
(``apb_pwdata[22]``) leaves +11.2 ps.
