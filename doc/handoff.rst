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

The tables below are from route8, the layout of release 1.5, with ``make
reports`` run on its final database and the parasitics of ``make spef``. That
database was built in a working tree whose layout inputs equal those of
commit d8dac15, and its DEF, netlist and SPEF are equal byte for byte to
those that ``make signoff`` built from a clean checkout of that commit and
signed off as run signoff-15. Slack is in ps. The port
columns give the worst slack of all paths from inputs and of all paths to
outputs, late and early, and a port budget is met when all four are positive.
Removal shows no path, because every asynchronous reset pin is driven from
the reset ports, which have no hold check. Fanout is not limited by the
Liberty or the SDC, so its count is zero by construction.

.. Generated by scripts/report_tables.py from the summaries of route8, make reports (build/layout).

.. table:: func mode, slack in ps (route8, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +38.0     | 0.0       | +29.9    | 0.0      | +773.6   | no path | +41.5 / +41.0    | +191.8 / +41.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +163.9    | 0.0       | +16.4    | 0.0      | +846.6   | no path | +163.9 / +22.7   | +261.3 / +27.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +228.9    | 0.0       | +9.5     | 0.0      | +887.6   | no path | +228.9 / +14.8   | +313.1 / +26.9    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: shift mode, slack in ps (route8, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +317.2    | 0.0       | +29.9    | 0.0      | +773.6   | no path | +773.6 / +41.0   | +1808.0 / +41.4   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +541.5    | 0.0       | +16.4    | 0.0      | +846.6   | no path | +846.6 / +22.7   | +1861.4 / +27.1   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +657.8    | 0.0       | +9.5     | 0.0      | +887.6   | no path | +887.6 / +14.8   | +1891.8 / +26.9   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: bist mode, slack in ps (route8, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +38.2     | 0.0       | +29.9    | 0.0      | +773.6   | no path | +39.2 / +41.0    | +212.5 / +62.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +162.9    | 0.0       | +16.4    | 0.0      | +846.6   | no path | +162.9 / +22.7   | +272.2 / +38.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +230.9    | 0.0       | +9.5     | 0.0      | +887.6   | no path | +230.9 / +14.8   | +302.7 / +19.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

The three modes share their worst hold paths. At SS the worst is a scan hop
from the AXI manager into the packer (``u_axi_wr.axi_wdata[93]`` into the scan
input of ``u_packer.w_data[89]``). At FF the worst are scan hops from one
flop's output straight into the next flop's scan input, led by
``u_axi_wr.axi_awaddr[15]`` into ``u_axi_wr.aw_write_ptr[1]`` at +9.5 ps. The
worst port hold path at FF is ``apb_psel`` into ``u_regs.psel_q`` at +14.8 ps
(the inputs' early column), so the finishing stage found no port hold path
under 10 ps and swapped no cell. The hold checks at the scan inputs stay in func and
bist, because the kit's scan flop also has a check on its scan input without
a condition. bist has the hold WNS of func, and its setup WNS at SS is 0.2 ps
higher: lane 3's vertical sum sets it at +38.2 ps, while the scale-prep path
that is worst in func leaves +39.6 ps in bist. The port budgets are taken from
the clock arrival at a reference register near the mean, and the func and bist
sessions resolve it to different registers, so their output columns differ by
up to 21.0 ps at SS and their setup at TT, which the input ``axi_wready`` sets,
by 1.0 ps.

Comparison with the sign-off command
====================================

The whole sign-off run of route8, signoff-15 (``make signoff`` on a clean
checkout of commit d8dac15, run record "013 Release 1.5: BIST over a partly
stored superblock"), passed its slack check in every mode and corner with the
command's own extraction. Its layout is the one of the tables above, equal
byte for byte. The release run repeats the sign-off checks but not ``make
reports``. The other columns give release 1.4 (route7: signoff-14 and ``make
reports``) for comparison.

.. list-table:: Slack in ps on route8 (release 1.5) and route7 (release 1.4)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Sign-off run signoff-15
     - ``make reports``, route8
     - Sign-off run signoff-14
     - ``make reports``, route7
   * - func SS setup
     - +47.5
     - +38.0
     - +25.7
     - +18.7
   * - func SS hold
     - +29.5
     - +29.9
     - +26.0
     - +26.9
   * - shift SS setup
     - +334.3
     - +317.2
     - +379.9
     - +367.4
   * - hold, worst (FF)
     - +9.3 (every mode)
     - +9.5
     - +9.9 (every mode)
     - +10.2

The sign-off run's worst hold at FF is the scan hop that the reports find
worst too (``u_axi_wr.axi_awaddr[15]`` into the scan input of
``u_axi_wr.aw_write_ptr[1]``), at +9.3 ps against the reports' +9.5 ps. The
worst hold at an SRAM pin on route8 is +15.8 ps at FF
(``u_tmpl.g_bank[1].u_bank.addr_q[2]`` into the macro's ``addr_in[2]``), from
a session with the reports' libraries, database and FF parasitics, and still
an estimate on the SRAM's typical view. It was +10.8 ps on route7.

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

In func and bist the worst setup paths at SS run through the scale
preparation and the lanes. In the func reports the worst starts at
``u_scale_prep.plane[0]`` and ends in its ``magnitude[6]``, 21 cells deep
within a box of 14 by 10 um, and the sign-off run finds the same path worst
at +47.5 ps. Next come lane 3's ``s2_above[0]`` into ``s3_vsum[14]`` (15 cells
over 3 by 6 um), the AXI input ``axi_wready`` into ``u_axi_wr.w_queued[1]`` at
+41.5 ps, limited by its 550 ps port budget, and the template unit's
``o_g_above[2]`` into lane 0's ``s1_hsum_above[14]`` (18 cells over 6 by
7 um). In shift the worst setup paths are the ``pclk`` to ``clk`` crossing
from ``u_regs.cmd_kind[0]`` into the frame copy (``u_frame.frame[137]``),
which keeps its one-period bound while ``clk`` slows to 100 MHz, at +334.3 ps
in the sign-off run (+379.9 ps on route7). Its seven cells span 78 um from
the register file to the frame copy. The start decode that it passes through
selects the 207 frame copy registers and also enables their clock gate. At FF
the worst hold paths in the reports are scan hops with no cell between the
flops, four in ``u_axi_wr`` and one in ``u_tmpl``, where only the flop's own
delay covers the hold time, the 8 ps uncertainty and the skew between
neighbours. The five worst hold paths at FF in func leave 9.5 to 10.4 ps, and
the worst port hold path (``apb_psel``) leaves +14.8 ps.
