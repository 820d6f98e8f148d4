==========================
Adare-OWR hand-off timing
==========================

The output writer runs ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz and ``tck`` at
25 MHz, and the routed block is timed in each of its three modes at three
corners. Every session reads the routed database, the corner's extracted
parasitics and the mode's constraints, and times the clocks through the built
tree. The constraints carry 30 ps of setup and 8 ps of hold uncertainty, and
5% on-chip variation on cells and wires.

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
``scripts/report_spef_compare.py``. The SS file from ``make spef`` on route3 has
the same capacitance on every net as the flow's own ``final.spef`` of route3,
which is extracted in the finishing session, and the same resistance on all
but 31 of its 79,479 nets. Of those, ``_012549_`` differs most, with 248 ohm
against 189 ohm, and the cause was not looked into. The sign-off command extracts the same layout with OpenROAD's own
extractor and finds less capacitance, most of all on short nets.

.. table:: Net capacitance of route3 at SS, from scripts/report_spef_compare.py

   +-------------------------+-------------------+-------------------+----------------------+
   | Net                     | Flow final.spef   | final_SS.spef     | Sign-off SS.spef     |
   +=========================+===================+===================+======================+
   | ``_000001_`` (short)    | 0.541 fF          | 0.541 fF          | 0.257 fF             |
   +-------------------------+-------------------+-------------------+----------------------+
   | ``_040325_``            | 16.929 fF         | 16.929 fF         | 17.181 fF            |
   +-------------------------+-------------------+-------------------+----------------------+
   | ``clknet_0_clk``        | 11.257 fF         | 11.257 fF         | 10.842 fF            |
   +-------------------------+-------------------+-------------------+----------------------+
   | ``scan_en_gates_18``    | 32.392 fF         | 32.392 fF         | 31.064 fF            |
   +-------------------------+-------------------+-------------------+----------------------+
   | ``net9097`` (largest)   | 49.661 fF         | 49.661 fF         | 47.454 fF            |
   +-------------------------+-------------------+-------------------+----------------------+
   | All 79,479 nets         | 105.07 pF         | 105.07 pF         | 95.65 pF (79,453)    |
   +-------------------------+-------------------+-------------------+----------------------+

Over the nets that both files hold, the sign-off extraction gives a median of
0.86 times the capacitance of ``final_SS.spef``, and between 0.30 and 1.27
times on single nets. Its resistance is up to 3% higher on the nets above.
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

The tables below are from route3, reported by ``make reports`` on its final
database with the parasitics of ``make spef``. Slack is in ps. The port
columns give the worst slack of all paths from inputs and of all paths to
outputs, late and early, and a port budget is met when all four are positive.
Removal shows no path, because every asynchronous reset pin is driven from
the reset ports, which have no hold check. Fanout is not limited by the
Liberty or the SDC, so its count is zero by construction.

.. Generated by scripts/report_tables.py from the summaries of route3, make reports (build/backend/route3).

.. table:: func mode, slack in ps (route3, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +30.1     | 0.0       | +24.6    | 0.0      | +609.3   | no path | +34.2 / +31.0    | +212.6 / +53.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +155.4    | 0.0       | +12.9    | 0.0      | +735.0   | no path | +155.4 / +19.2   | +281.4 / +38.3    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +219.4    | 0.0       | +7.8     | 0.0      | +806.2   | no path | +219.4 / +13.7   | +317.1 / +26.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: shift mode, slack in ps (route3, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +279.9    | 0.0       | +24.6    | 0.0      | +609.3   | no path | +609.3 / +31.0   | +1816.8 / +53.4   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +521.5    | 0.0       | +12.9    | 0.0      | +735.0   | no path | +735.0 / +19.2   | +1869.9 / +38.3   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +648.0    | 0.0       | +7.8     | 0.0      | +806.2   | no path | +806.2 / +13.7   | +1898.8 / +26.1   | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

.. table:: bist mode, slack in ps (route3, make reports)

   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Recovery | Removal | Inputs max / min | Outputs max / min | Slew, cap, fanout | Ports met |
   +========+===========+===========+==========+==========+==========+=========+==================+===================+===================+===========+
   | SS     | +30.1     | 0.0       | +24.6    | 0.0      | +609.3   | no path | +34.2 / +31.0    | +212.6 / +53.4    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | TT     | +155.4    | 0.0       | +12.9    | 0.0      | +735.0   | no path | +155.4 / +19.2   | +281.4 / +38.3    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+
   | FF     | +219.4    | 0.0       | +7.8     | 0.0      | +806.2   | no path | +219.4 / +13.7   | +317.1 / +26.1    | 0, 0, 0           | yes       |
   +--------+-----------+-----------+----------+----------+----------+---------+------------------+-------------------+-------------------+-----------+

The three modes share their worst hold paths, which are scan hops from one
flop's output straight into the next flop's scan input. The hold checks at the
scan inputs stay in func and bist, because the kit's scan flop also has a
check on its scan input without a condition. bist has the figures of func,
because the lanes and the AXI port are timed in both.

Comparison with the sign-off command
====================================

The whole sign-off run of commit b07a3b8 on route3 found +35.6 ps of setup at
func SS and +6.9 ps of hold at worst. The reports above differ from it by the
extraction alone. Timed in the same session with the sign-off command's SS
parasitics of route3 (from its slack check, run again on route3 alone) in place
of ``final_SS.spef``, func SS gives +35.2 ps of setup and +22.8 ps of hold
(sign-off +22.7 ps), and shift SS gives +299.3 ps of setup (sign-off
+299.3 ps).

.. list-table:: Slack in ps on route3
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

The largest gap, 19.4 ps, is on the worst shift path, the ``pclk`` to ``clk``
crossing from ``u_regs.cmd_kind[0]`` to ``u_frame.frame[121]``. Its bound is
one ``clk`` period whatever the mode. It drives nets of 11 to 31 loads, which
carry 4 to 7% more load in ``final_SS.spef`` than in the sign-off extraction,
so that each of its ten stages is up to 4 ps slower and the data arrives at
678.3 ps against 659.7 ps. The func gap of 5.5 ps is on the lane
adder path, which is local and carries little wire.

Worst paths
===========

In func and bist the worst setup paths at SS run from the template registers
(``u_tmpl.o_g_above*``) through lane 0's horizontal seam blend of the row
above into ``s1_hsum_above``, 15 to 17 cells deep with seven full adders in a
row, and stay within a box of 3 by 5 um, so the adder limits them and not the
wire. Next come the AXI inputs ``axi_awready`` and ``axi_wready``, limited by their 550 ps
port budget. In shift the worst setup paths are the ``pclk`` to ``clk``
crossing into the frame parameters, which keeps its one-period bound while
``clk`` slows to 100 MHz, and runs 60 um from ``u_regs`` to ``u_frame``. The
worst hold paths at FF in every mode are scan hops with no cell between the
flops, in ``u_axi_wr`` and ``u_tmpl``. Only the flop's own delay covers the
hold time, the 8 ps uncertainty and the skew between neighbours, which leaves
7.8 to 8.7 ps.
