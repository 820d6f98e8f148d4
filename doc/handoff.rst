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

The tables below are from route6p, the layout of release 1.3 (route6 of
release 1.2 with the metal patch of the identity values), with ``make
reports`` run on its final database and the parasitics of ``make spef``. That
database was built from the working tree of commit 76bafbd, and its DEF is
equal byte for byte to the one that ``make signoff`` built from a clean
checkout of commit 87a9fde and signed off as run signoff-9. Slack is in ps. The port
columns give the worst slack of all paths from inputs and of all paths to
outputs, late and early, and a port budget is met when all four are positive.
Removal shows no path, because every asynchronous reset pin is driven from
the reset ports, which have no hold check. Fanout is not limited by the
Liberty or the SDC, so its count is zero by construction.

.. Generated by scripts/report_tables.py from the summaries of route6p, make reports (build/layout).

.. table:: func mode, slack in ps (route6p, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +23.3     | 0.0       | +23.2    | 0.0      | +653.8   | no path | +45.2 / +44.1    | +157.9 / +60.9    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +158.6    | 0.0       | +14.2    | 0.0      | +764.6   | no path | +158.6 / +25.1   | +244.7 / +38.7    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +222.5    | 0.0       | +9.9     | 0.0      | +825.0   | no path | +222.5 / +12.1   | +298.5 / +30.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: shift mode, slack in ps (route6p, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +363.6    | 0.0       | +23.2    | 0.0      | +653.8   | no path | +653.8 / +44.1   | +1820.2 / +60.9   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +578.5    | 0.0       | +14.2    | 0.0      | +764.6   | no path | +764.6 / +25.1   | +1870.1 / +38.7   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +698.0    | 0.0       | +9.9     | 0.0      | +825.0   | no path | +825.0 / +12.1   | +1897.2 / +30.4   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: bist mode, slack in ps (route6p, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +23.3     | 0.0       | +23.2    | 0.0      | +653.8   | no path | +39.9 / +41.2    | +168.8 / +72.0    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +159.0    | 0.0       | +14.2    | 0.0      | +764.6   | no path | +159.0 / +25.1   | +244.8 / +39.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +222.8    | 0.0       | +9.9     | 0.0      | +825.0   | no path | +222.8 / +12.0   | +301.4 / +33.6    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

The three modes share their worst hold paths. At SS the worst is a scan hop
in the AXI manager (``u_axi_wr.axi_bready`` into the scan input of
``u_axi_wr.axi_wdata[114]``). At FF the worst are scan hops from one flop's
output straight into the next flop's scan input, led by
``u_raster_rd.g_chroma`` into ``u_tmpl.last_key[5]`` at +9.9 ps. The stream
input ``lf_valid``, whose path into ``u_clkrst`` set the hold of release 1.1
at FF, now leaves +12.1 ps (the inputs' early column), because the finishing
stage swaps the LVT cells of port hold paths under 10 ps at FF for their RVT
twins, here the port buffer and one inverter of ``lf_valid``. The hold checks
at the scan inputs stay in func and bist, because the kit's scan flop also has
a check on its scan input without a condition. bist has the setup and hold
WNS of func at SS, because the lanes are timed in both. The port budgets are
taken from the clock arrival at a reference register near the mean, and the
func and bist sessions resolve it to different registers. Their port columns
therefore differ by up to 11.1 ps at SS, and their setup at TT, which the
input ``axi_awready`` sets, by 0.4 ps. On route6 the port columns differed by
up to 4.5 ps. The patch moved no clk wire, so the change comes from the
register that the func session takes as its reference, which was not traced
further.

Comparison with the sign-off command
====================================

The whole sign-off run of route6p, signoff-9 (``make signoff`` on a clean
checkout of commit 87a9fde, run record "011 Release 1.3: a metal revision on
the base layers of 1.2"), passed its slack check in every mode and corner with
the command's own extraction. Its layout is the one of the tables above, equal
byte for byte. The release run repeats the sign-off checks but not ``make
reports``. The other columns give release 1.2 (route6: signoff-6 and ``make
reports`` at commit 5b70768) for comparison.

.. list-table:: Slack in ps on route6p (release 1.3) and route6 (release 1.2)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Sign-off run signoff-9
     - ``make reports``, route6p
     - Sign-off run signoff-6
     - ``make reports``, route6
   * - func SS setup
     - +32.2
     - +23.3
     - +32.2
     - +23.3
   * - func SS hold
     - +24.2
     - +23.2
     - +24.2
     - +23.2
   * - shift SS setup
     - +381.9
     - +363.6
     - +381.9
     - +363.6
   * - hold, worst (FF)
     - +9.2 (every mode)
     - +9.9
     - +9.2 (every mode)
     - +9.9

The sign-off run's worst hold at FF ends at an address pin of template bank 3
(``u_tmpl.g_bank[3].u_bank.addr_q[6]`` into ``addr_in[6]``), which the
reports time at +10.7 ps. Its figure rests on the SRAM's typical view and the
50 ps hold time that the view gives the address pins.

The reports above differ from the sign-off run by the extraction alone. This
was shown on route3 and was not repeated on route4, route5 or route6. The whole sign-off run of
commit b07a3b8 on route3 found +35.6 ps of setup at func SS and +6.9 ps of
hold at worst. Timed in the same session with the sign-off command's SS
parasitics of route3 (from its slack check, run again on route3 alone) in
place of ``final_SS.spef``, func SS gave +35.2 ps of setup and +22.8 ps of
hold (sign-off +22.7 ps), and shift SS gave +299.3 ps of setup (sign-off
+299.3 ps).

.. list-table:: Slack in ps on route3, not on route4, route5 or route6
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
The worst starts at lane 3's registered row above (``s2_above[0]``) and ends
in its vertical sum (``s3_vsum[14]``), 17 cells deep within a box of 3 by 6
um, so the adder limits it and not the wire. Next comes lane 0's path from
``s6_low[4]`` to ``s7_end[7]``, 23 cells deep over 17 by 7 um, and then the
vertical sums of lanes 3, 0 and 1. The AXI input ``axi_awready`` follows at
+41.9 ps, limited by its 550 ps port budget. In shift the worst setup paths
are the ``pclk`` to ``clk`` crossing from ``u_regs.cmd_kind[0]`` into the
frame copy (``u_frame.frame[120]``), which keeps its one-period bound while
``clk`` slows to 100 MHz, at +381.9 ps in the sign-off run (+409.8 ps on
route5). The start decode that it passes through selects the 207 frame copy
registers and also enables their clock gate. At FF the worst hold paths in
the reports are scan hops with no cell between the flops, in ``u_tmpl``,
``u_offset`` and ``u_axi_wr``, where only the flop's own delay covers the
hold time, the 8 ps uncertainty and the skew between neighbours. The ten
worst hold paths at FF in func leave 9.9 to 16.1 ps. ``lf_valid`` into
``u_clkrst.lf_seen`` leaves +12.1 ps after its two swapped cells, and +11.4
ps in the sign-off run's bist mode.
