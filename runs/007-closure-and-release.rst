===============================================
007 Closure, partial-load gate and release
===============================================

Three rules changed before this pass (closure review rows DR15 to DR17 of the
design review). The limits now give stream, AXI and scan ports their budgets
in every mode, which the constraints already carried, so the early run on
route3's placement passed all 40 constraint items and the twelve sdc rows left
the pending list. The outline is frozen at 315.36 x 157.68 um, and the
floorplan takes it as fixed numbers. Rebuilt from a clean checkout, route3's
floorplan, placement, tree, routing and netlist came out identical to the
recorded ones. The scan chain rule now bounds the longest chain by 10% over
all scan flops divided over the 16 chains (1,067 flops at 15,530), which the
14 and 2 split meets at 1,031, so the scan_chain_balance row went too. The
pending list is now empty.

Bench and monitors
==================

The resets run now counts the pclk edges from the release of ``presetn`` to
the end of an access set up with it (6, now stated in the interface document),
and reads STATUS in the first access after a chip reset with clk released
first. Rebuilt against the previous mutant draw, these runs catch two of its
four survivors (the pclk reset synchronizer's first stage never reset, and a
reset-value bit of the pclk-to-clk synchronizer inverted).

The other two have no test at the ports. ``u_scale_prep.present`` stuck at 1
gives segments beyond the last scaling point a slope, but a lane reads a
segment's slope only below the last point, so no output changes (the
``formats`` run's output is identical with and without it). ``bist_active``
in the back-end gate's enable only delays the first AXI burst of a frame that
waits behind BIST by one cycle, because all 11 macros sit on the root branch.
That mutant is caught by the new monitor ``make bist-gate``, which rides beside
the bench on the RTL and fails as soon as the back-end gate enable is low one
edge after a cycle of active March, or the root gate enable is low while BIST
is busy. A second monitor, ``make gate-counters``, counts the open cycles of
the root, stager and back-end gates over the partial-load window. Both fail on
their patched RTL in ``make monitor-cases``.

Partial load: the grain copy's gate
===================================

The power breakdown of route3's partial-load run by unit and class
(``scripts/power_breakdown.py``) showed 1,515 flops on the root branch with no
gate of their own that took every clk edge while holding their data. The
largest group was the frame unit's copy of the grain parameters (631 flops,
0.61 mW, plus 0.45 mW of leaf buffers serving the frame unit). Its enable, the
frame start, qualifies the command crossing's data, and synthesis leaves such
an enable ungated (``no gate ... for 631 with a late or untimed enable``).
Commit 95584a9 gives the copy its own clock gate on the start, and synthesis
then reports no register left with a late enable. The frame copy (207 flops)
and the template banks' write-data registers (512 flops) still sit on the root
branch, and the pclk register file (1,064 flops) has no gate, which the power
document lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - route3 (RTL 7641ef7)
     - route4 (RTL 95584a9)
   * - synthesized cells
     - 60,926
     - 59,689
   * - placed cells, taps and end caps included
     - 75,963
     - 74,378
   * - area with macros after routing, utilization
     - 26,635 um2, 56%
     - 26,521 um2, 56%
   * - flow's setup WNS at SS after routing
     - +30.1 ps
     - +28.2 ps
   * - flow's hold WNS at FF
     - +7.8 ps
     - +8.1 ps
   * - skew within clk, own script, SS / FF
     - 38.1 / 21.7 ps
     - 34.5 / 28.6 ps
   * - SRAM clock leads over their registers at SS
     - 14.3 to 21.7 ps
     - 13.6 to 23.3 ps
   * - full-load standard-cell power at SS
     - 22.70 mW
     - not measured (no whole run ended)
   * - partial-load standard-cell power, share of full load
     - 8.77 mW, 38.7%
     - not measured (the power run had not ended)
   * - idle standard-cell power, share of full load
     - 0.75 mW, 3.3%
     - 0.735 mW (signoff-3), share open

At partial load the root gate is open in 99.9% of the cycles, the stager gate
in 79.3% and the back-end gate in 19.3%, and neither branch gate stays open
for more than one cycle after its work ends (``make gate-counters``).

Worst paths
===========

``make reports`` at commit ab6e0a9 times each mode at each corner on the
route4 release build with the flow's extraction, one session each. Its
excerpt of the five worst setup paths at SS and hold paths at FF: func first,
then shift's setup paths. bist has func's ten paths with the same slacks, and
shift has func's five hold paths::

  setup SS  +28.2  u_tmpl.o_g_above[0]/QN -> g_lane[0].u_lane.s1_hsum_above[13]/D   depth 14  (254,61)-(254,70)
  setup SS  +31.1  g_lane[0].u_lane.s2_cur[0]/QN -> g_lane[0].u_lane.s3_vsum[14]/D   depth 20  (223,78)-(223,85)
  setup SS  +32.7  g_lane[3].u_lane.s1_avg_low[3]/QN -> g_lane[3].u_lane.s2_combined[19]/D  depth 22  (90,94)-(103,96)
  setup SS  +32.8  g_lane[3].u_lane.s2_above[1]/QN -> g_lane[3].u_lane.s3_vsum[14]/D  depth 15  (176,20)-(173,14)
  setup SS  +34.5  u_tmpl.o_g_above[0]/QN -> g_lane[0].u_lane.s1_hsum_above[14]/D   depth 14  (254,61)-(255,70)
  hold FF    +7.8  apb_pwdata[8] -> u_regs.wdata[8]/D                                depth 2   (195,155)-(196,153)
  hold FF    +8.1  u_axi_wr.axi_wdata[27]/QN -> u_axi_wr.skid_data[0][116]/SI         depth 0   (312,107)-(309,107)
  hold FF    +8.2  u_tmpl.pipe2[14]/QN -> u_tmpl.o_hblend[3]/SI                       depth 0   (227,24)-(224,24)
  hold FF    +8.2  apb_pwdata[6] -> u_regs.wdata[6]/D                                depth 2   (194,155)-(196,152)
  hold FF    +8.3  apb_pwdata[7] -> u_regs.wdata[7]/D                                depth 2   (194,154)-(196,153)
  shift setup SS  +456.2  u_regs.cmd_kind[0]/QN -> u_frame.busy/D                depth 9   (193,123)-(142,89)
  shift setup SS  +463.7  u_regs.cmd_kind[0]/QN -> u_frame.frame[61]/D           depth 9   (193,123)-(207,96)
  shift setup SS  +464.5  u_regs.cmd_kind[0]/QN -> u_frame.frame[53]/D           depth 9   (193,123)-(207,100)
  shift setup SS  +464.6  u_regs.cmd_kind[0]/QN -> u_frame.frame[60]/D           depth 9   (193,123)-(207,96)
  shift setup SS  +464.9  u_regs.tmpl_bank[1]/QN -> u_tmpl.g_bank[1].u_bank.wdata_q[57]/D  depth 8  (193,98)-(178,57)

In func and bist, setup is limited by the lanes' seam blend and vertical sums,
14 to 22 cells deep with their full adders, inside boxes of a few um, so logic
depth and not wire sets them. In shift, the pclk-to-clk crossings from the register file keep their
one-clk-period bound while clk slows to 100 MHz: the command into the frame
unit, with up to 60 um of wire between its ends, and the template bank select
into a bank's write data, 41 um away. Wire and the bound set them, not depth. Hold at FF is set by APB write
data at its zero minimum input delay and by scan hops with no cell between the
flops, which the kit's scan flop checks on SI in every mode. The full tables
are in ``build/layout/reports/worst_paths.rst``.

Whole sign-off run
==================

Three whole runs were started on route4 from clean builds, and none ended
with a verdict at the commit that adds this record. The layout files (netlist,
DEF, database) of the builds at commits 2e2d04d and ab6e0a9 are equal byte
for byte; only the GDS header's date differs.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Run
     - Commit, jobs
     - Beside it
     - Outcome
   * - signoff-1
     - 2e2d04d, 8
     - a release run (6 jobs, stopped when memory ran short), CI, the BIST
       power run, the shift power run
     - gatesim FAIL, 12 of 24 items: the workload and partial runs on the
       routed netlist gave no verdict within 20 minutes, and the command
       then skipped the other runs on that netlist. Stopped during drc.
   * - signoff-2
     - ab6e0a9 (patience = 2), 12
     - a release run (8 jobs)
     - gatesim FAIL, 15 of 24 items: the routed netlist's workload run
       timed out; partial, idle and tiles passed on that netlist. Stopped.
   * - signoff-3
     - ab6e0a9, 10
     - its own checks and power runs; an own IR run and CI for part of it
     - gatesim FAIL, 15 of 24 items: the routed netlist's workload run passed
       from seed2 and gave no verdict within 20 minutes from seed1, seed3 and
       all ones. Stopped after mutants, before power, ir, levels, goals,
       faults and record.

Checks that passed in signoff-3: lock, size, design, structure, bench,
coverage, crossings, equiv, grid, placement, lvs, rtl, electrical,
parasitics, slack (63 items), corners, macros, routing, exceptions, clocks,
constrained, sdc (34 items), drc (103 of 512 windows; 78,839 markers in 15
rules that stock blocks break too, not judged) and mutants. antenna, frozen
and rebuilt had nothing to judge.

The first whole run failed under the load beside it, and the configuration
then set ``patience = 2``. The gate simulation's time-out still read
20 minutes with it, and in the third run, with no other whole run beside it,
three of the four starts of the routed netlist's workload run gave no verdict
within that time, while route3's routed netlist had passed all twelve runs in
a whole run of 84 minutes. One start (seed2) passed, so the run ends, but
near the limit. The bench's workload run is far longer than the 40 seconds
that the command asks of all runs together. The fix still to make is a
shorter frame for the gate simulation, or a workload run split in parts; the
pending list holds the row until then.

The mutant check runs on the RTL and the bench, not on the layout. In
``make bench`` of CI at commit 0eaefb6 it caught 28 of 30 in its main draw
(93.3%) and 19 of 20 in its control draw (95%). The survivors are the
back-end gate's ``bist_active`` term (caught by ``make bist-gate``),
``u_scale_prep.present`` stuck at 1 (no output changes), and, in the control
draw, the case match of plane 2 in ``u_scale_prep`` stuck at 1, which no
bench run shows yet: a test for it is still missing.

The BIST power and IR run (``make power-bist``, at commit 2e2d04d on the same
layout) passed: 76.195 mW in all, of which 62.773 mW SRAM estimate, so
13.42 mW of standard cells, and IR drop VDD 1.36% (8.58 mV, at stripe bank
S5), VSS 1.37% (8.66 mV). The own shift IR run read VDD 0.810% and VSS
0.790%. The idle power run beside signoff-3 read 38.653 mW in all, of which
37.918 mW SRAM estimate, so 0.735 mW of standard cells.

What was not checked
====================

DRC, routing, power and IR at full load, mutants, faults, goals and the record
have not run to their end on route4. The SRAMs are black boxes, since the kit draws no macro
layout, and their timing views are typical only, so SRAM paths at SS and FF
and all SRAM power figures are estimates. Shift power and shift IR drop come
from own runs, because the sign-off command takes activity only from a bench
run. Glitch power is not counted, since activity comes from simulation
without cell delays.
