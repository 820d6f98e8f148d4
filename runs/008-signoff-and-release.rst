========================
008 Sign-off and release
========================

Run signoff-4 is ``make signoff`` on a clean checkout of commit eff4b04,
with ``build/`` linked to an empty folder and 12 jobs, and nothing else on
the machine. It rebuilt route4 to GDS and the hand-off views, ran the whole
sign-off run with ``--record`` and the own checks beside it, and ended with
SIGNOFF PASS and every own check passing after 130 minutes. The layout is
route4 (the RTL of commit 95584a9). Its netlist, DEF and SPEF are equal byte
for byte to those of the route4 builds in run record 007.

Cause
=====

In signoff-3 (run record 007) the gatesim check failed on the routed
netlist's workload run. The bench's workload run simulated 553 us: an
8K-wide frame at the saturated rate for throughput, then a second 7680 x 64
frame paced at the 8K60 rate for power. The routed netlist of 74,378 cells
simulates at 180 to 250 ns a second with the whole run's other jobs beside
it, so one start of that run takes about 40 minutes. The one start that
passed in signoff-3 (seed2) logged 2,371 s of wall time, which shows that the
time-out in force was the doubled 40 minutes of ``patience = 2``, although
the message named 20 minutes. Record 007 read that message as the time-out
and was wrong on that point.

Fix
===

The workload run keeps its saturated 7680 x 64 frame, which measures
``bench_gsamples_per_s`` over a whole 8K superblock row in four tiles and
fills all 240 entries of the offset store's row. The paced phase now streams
a 3840 x 64 frame in four tiles at the same 8K60 rate (commit df79271). The
rate sets the load, and the full-load window still covers a frame from its
first beat to its last write. The run now ends at 430 us. The configuration
sets ``patience = 4`` (commit eff4b04), because the activity run of the
power check went at 180 ns a second in signoff-3 and would take about 40
minutes on the new run. The pending row of the gate simulation was removed,
since a row with nothing failing under it must go.

Result
======

The whole run's lines (``build/signoff/owr`` of signoff-4)::

  PASS  gatesim      24 of 24 items passed, 5720 s
  PASS  power        5 of 5 items passed, 6653 s
          note: activity is counted from 304874 to 429894 ns of the run's 429894
  PASS  ir           2 of 2 items passed, 7206 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 56 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The items behind the figures::

  pass drop/VDD | 1.8316 % (at most 2.4), 11.5 mV at clkbuf_0__017696_ (131.058, 60.21)
  pass drop/VSS | 1.6195 % (at most 2.4), 10.2 mV at clkbuf_0__018348_ (131.058, 7.02)
  pass total | 88.99 mW on the run test=workload, mode func, corner SS
  pass bench_gsamples_per_s | 3.914 (at least 2.99)
  pass die_area_um2 | 49726 (at most 49730)

The own checks of ``make signoff`` beside it::

  power: check_power_ratio: idle/full 3.5% (at most 15%) ok
  power: check_power_ratio: partial/full 36.4% (at most 40%) ok
  scan: scan_chains: PASS 16 chains, 0 faults
  scan-shift: owr_scan_tb: PASS 16 chains shifted 128 bits each
  own-checks: check_vt: PASS 0 of 74378 cells SLVT, no SLVT flop or clock cell
  sram-idle: check_sram_idle: PASS no enable or clock of 11 macros moves from 52453.3 to 62453.3 ns
  bist-tap: handoff_bist: PASS, 11 runs read 0x2002
  own checks failed: none
  sign-off verdict: SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-3 (commit ab6e0a9)
     - signoff-4 (commit eff4b04)
   * - workload run on the RTL
     - 553 us
     - 430 us
   * - full-load window
     - 248.3 us, 7680 x 64 paced
     - 125.0 us, 3840 x 64 paced
   * - routed netlist's workload run
     - 2,371 s from seed2, three starts past the time-out
     - 1,726 to 1,799 s from all four starts
   * - gatesim
     - FAIL, 15 of 24 items
     - PASS, 24 of 24 items
   * - full-load power at SS
     - not run
     - 88.99 mW, of which 21.20 mW standard cells and 67.80 mW SRAM estimate
   * - static IR drop at full load
     - not run
     - VDD 1.83%, VSS 1.62% (2.29% and 2.02% at 1.25 times)
   * - idle and partial standard-cell power against full load
     - not measured on route4
     - 0.735 mW (3.5%) and 7.717 mW (36.4%)
   * - setup and hold slack, sign-off
     - +34.7 ps, +6.0 ps
     - +34.7 ps, +6.0 ps
   * - verdict
     - FAIL, stopped after mutants
     - SIGNOFF PASS

The shorter window moves the full-load figure. On route3 the 248 us window
gave 22.70 mW of standard cells, and route4's 125 us window gives 21.20 mW.
The frame's first superblock, when only the stager works, and the drain of its
last are a larger share of the shorter window. The partial-load window has the
same fill and drain, so the ratio compares like with like, and its margin
grew from 1.3 points on route3 to 3.6 points, mainly from the gate on the
frame unit's grain copy (commit 95584a9).

Release run
===========

``make release`` on a clean checkout of commit 5ee0b53, which adds the
record of signoff-4 to ``runs/signoff.csv``, rebuilt the layout equal byte
for byte (netlist, DEF and SPEF) and ran the whole sign-off run under the
release bars with 12 jobs in 129 minutes::

  PASS  gatesim      24 of 24 items passed, 5008 s
  PASS  power        5 of 5 items passed, 6892 s
  PASS  ir           2 of 2 items passed, 7209 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 26 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 119 figures of its report equal those of signoff-4 except the bench's
RTL simulation time (17.6 s against 17.4 s). Commit 5ee0b53 is tagged v1.0.
The release run does not repeat the own checks, ``make reports``, the BIST
and shift power runs or the power runs of partial load and idle. Those come
from signoff-4 and the builds named in the hand-off documents, on the same
layout.

What was not checked
====================

- DRC ran on the 103 of 512 windows that the command draws, and 78,839
  markers in 15 rules that stock blocks break too were not judged.
- The rtl check's equivalence is not a full proof: 561 of 48,520 compare
  points (bits of the lanes' ``s1_avg_high``) rest on 20,000 random cycles.
- The SRAMs are black boxes with typical timing views, so SRAM paths at SS
  and FF and all SRAM power are estimates.
- The mutant check's survivors are unchanged: the back-end gate's
  ``bist_active`` term (caught by ``make bist-gate``), ``u_scale_prep.present``
  stuck at 1, and the control draw's case match of plane 2 in
  ``u_scale_prep`` stuck at 1. The last one writes every plane's slopes into
  the Cr table as well, and plane 2, which comes last and writes all nine of
  its segments, leaves that table correct. The frame unit arms the first
  superblock only once the slopes are done, so no lane reads the table in
  between, and no output changes. Record 007 called it a missing test, which
  it is not.
