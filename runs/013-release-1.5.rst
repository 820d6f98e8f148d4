======================================================
013 Release 1.5: BIST over a partly stored superblock
======================================================

Release 1.4 let a BIST run start while part of a superblock was in the stripe
buffer, and the run overwrote the beats already stored (design review DR26).
The mend changes the RTL, so release 1.5 has new base layers: layout route8
is built from synthesis on the frozen outline and floorplan of release 1.2.
No feature is added, and the identity values of 1.3 are kept (ID 0x4F575202,
IDCODE 0x20A7E001).

Cause and mend
==============

The BIST engine starts when no frame is busy, no command is being taken,
``lf_ready`` is low, and the stager, the offset unit and the back end are
idle. Release 1.4 moved the stager's announcement of a superblock to the
offset unit from its first beat to its last (DR22). Until then the offset
queue's entry, written at the first beat, had held the offset unit busy while
a superblock came in. After the move nothing showed the first beats of a
superblock: the stager's idle looked at its pipeline and its full slots, not
at its beat count. A source that paused inside superblock (0,0), before START
or while the previous frame ended, left the stager idle, the waiting request
lowered ``lf_ready`` and the run started over the stored beats. The frame was
then written with the BIST background in its first rows.

The stager's idle now also requires that it discards or stands between
superblocks (beat count 0). That idle holds off the BIST start and the root
gate's close condition, as the offset entry did in 1.3. The stager's own
branch gate keeps the old condition under the name ``pipe_idle``, because
stored beats need no clock, so the stager gate, the first-write latency (5
edges) and the saturated throughput (3.913 Gsamples/s over the 7680 x 64
frame) are those of 1.4. While a request waits outside a frame ``lf_ready``
stays low, so the rest of a begun superblock comes in only after a START, or
the block is reset. The interface specification says so.

Test
====

The bist run (``+test=bist``) now ends with four requests beside a partly
stored superblock, after a clk reset that clears the BIST register. The first
programs a 64x64 frame, sends beats 0 to 100 of superblock (0,0), pauses the
source and requests BIST. For 20 us no run may start and ``lf_ready`` must
stay low, and the register must read 0x0001. START must then be taken, the
frame must match the model, and only then may the run start and pass. The
other three end a 64x64 frame while 2, 1,000 or 1,413 beats of the next
frame's superblock (0,0) are stored and a request waits. The bench holds its
write responses until the beats and the request are in, so the order does not
depend on how fast the frame is written, and in the 1,413-beat case it offers
the rest of the superblock during the wait, where no beat may be taken.

On the RTL of release 1.4 (commit 05c63b8) the four cases fail and every
earlier case passes::

  [233483.7 ns] ERROR: BIST request with 101 beats stored before START: BIST run started over the stored part of superblock (0,0)
  [254811.3 ns] ERROR: BIST request with 101 beats stored before START: TAP reads 0x0006 while the request waits, expected 0x0001
  [258073.7 ns] ERROR: Y plane: 394 bytes wrong or never written in rows 0 to 6, the first 8 listed
  [370293.7 ns] ERROR: frame after 1413 stored beats: BIST run started over the stored part of superblock (0,0)
  [381451.3 ns] ERROR: frame after 1413 stored beats: 1659 beats taken while the BIST request waited outside a frame
  BENCH FAIL

On the mended RTL the run passes, with 15 BIST runs that each read 0x0006,
and it covers 407 us of simulated time instead of 273 us. The frames and
gating runs pass on the mended RTL as well.

Layout
======

Synthesis of the new RTL gives 59,105 cells by the sign-off count (release
1.4's netlist had 59,039), 15,661 of them registers. The flow ran unchanged
on the frozen outline and floorplan and built route8 at eight threads.
Global routing ended with 228 gcell edges over the derated capacity, all with
free tracks, and detailed routing with no violation. The finishing stage
found no port hold path under 10 ps at FF, so it swapped no cell. The flow's
own timing after routing read +38.0 ps of setup and +9.5 ps of hold.

Runs
====

Run signoff-15 built route8 from a clean checkout of commit d8dac15 with
``build/`` linked to an empty folder and 12 jobs. Its DEF (SHA-256 beginning
98fe466ce9dd4774), netlist and SPEF are equal to those of the working-tree
build that ``make reports`` and the power runs read. It ended in 44 minutes,
beside a CI run of the same commit::

  PASS  equiv        6 of 6 items passed, 1726 s
  PASS  bench        17 of 17 items passed, 1831 s
  PASS  power        5 of 5 items passed, 2172 s
  PASS  gatesim      24 of 24 items passed, 2192 s
  PASS  rtl          7 of 7 items passed, 2328 s
  PASS  mutants      2 of 2 items passed, 2451 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lines of its own checks (logs in ``build/own``)::

  skew: clock_skew: PASS at FF
  scan: scan_chains: PASS 16 chains, 0 faults
  xprop-netlist: owr_xprop_tb: PASS 8 control outputs known, no output floats, tap_tdo_en 0 with TCK stopped
  own-checks: check_spares: PASS 85 complete clusters, spare share 1.37%, every cell within 18.9 um, logic band decap 96.0% of free area
  bist-tap: handoff_bist: PASS, 15 runs read 0x2002
  power: check_power_ratio: partial/full 32.6% (at most 40%) ok
  own checks failed: none

The CI run beside it failed one of its nine steps. The bad-input patches of
three gate monitor cases no longer applied to the clock and reset unit, whose
stager gate now reads ``pipe_idle``, so ``make check-cases`` stopped. Commit
036a6ab writes the patches again with the same edits, and ``make
check-cases`` then passed with every own check failing on its bad input.

The release run, ``make release`` on a clean checkout of commit c695d66, which
holds signoff-15's record and this run record, ended in 39 minutes, beside a
CI run of the same commit (9 of 9 steps passed, 22 minutes)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The gate monitor of ``make gate-counters`` took the stager gate's work from
the stager's idle, which after the mend counts the stored part of a
superblock too, so in signoff-15 it saw work in every cycle of a superblock
and judged the stager gate's closing rule on fewer cycles. Commit 0a07baf
takes the gate's own enable term instead, and ``make gate-counters`` on the
same RTL passes with 25,040 open cycles without work, none longer than one
cycle. That run is outside signoff-15.

Before and after
================

Figures of the whole sign-off run on route7 (release 1.4, signoff-14) and
route8 (release 1.5, signoff-15). Idle and partial load come from the power
runs beside each, full load from the run itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route7 (signoff-14)
     - route8 (signoff-15)
     - Change
   * - clk setup, func and bist SS
     - +25.7 ps
     - +47.5 ps
     - +21.8 ps
   * - clk hold, FF (every mode)
     - +9.9 ps (scan hop)
     - +9.3 ps (scan hop)
     - -0.6 ps
   * - shift setup, SS
     - +379.9 ps
     - +334.3 ps
     - -45.6 ps
   * - skew within clk (sign-off clocks), port skew
     - 38.5 ps, 19.6 ps
     - 42.4 ps, 11.6 ps
     - +3.9 ps, -8.0 ps
   * - full-load power at SS, SRAM estimate included
     - 87.249 mW
     - 87.711 mW
     - +0.5%
   * - full-load standard-cell power
     - 19.571 mW
     - 20.031 mW
     - +2.4%
   * - partial load, standard cells
     - 6.212 mW (31.7%)
     - 6.522 mW (32.6%)
     - +5.0%
   * - idle, standard cells
     - 0.610 mW (3.1%)
     - 0.624 mW (3.1%)
     - +2.3%
   * - static IR drop at full load, VDD and VSS
     - 1.48%, 1.56%
     - 1.49%, 1.48%
     - +0.01, -0.08 points
   * - synthesized cells, placed cells
     - 59,039, 75,043
     - 59,105, 75,657
     - +66, +614
   * - flops, gated share
     - 15,661, 99.1%
     - 15,661, 99.1%
     - none
   * - wire length, vias
     - 616,431 um, 769,556
     - 608,363 um, 772,136
     - -1.3%, +0.3%
   * - throughput, saturated 7680 x 64
     - 3.913 Gsamples/s
     - 3.913 Gsamples/s
     - none

The worst setup path now runs inside the scale preparation
(``u_scale_prep.plane[0]`` into ``magnitude[6]``, 21 cells), and the template
unit's paths into lane 0, which limited route7, leave +46.4 ps and more in
``make reports``. The setup gain comes from the new placement, not from a repair, and
it puts setup above release 1.1's +37.1 ps again. Partial load rose by
0.31 mW, most of it in the clock of the units under the root gate
(``u_stripe_buf``, ``u_scale_prep``, ``u_offset``, ``u_frame``), because the
root gate again stays open while the stager holds part of a superblock, as
the specification's Power section expects at 4K60. The shift crossing from
the register file into the frame copy spans 78 um on route8 and lost 45.6 ps,
and keeps 0.33 ns of its 1 ns bound. The SRAM clock pins lead their registers
by 8.6 to 27.4 ps at SS (skew script), where route7 had 7.1 to 21.4 ps, within
the specification's 30 ps.

Not checked
===========

* ``scan_en`` and ``scan_mode`` stay untimed in every mode (DR25).
* The release keeps the ID and IDCODE of 1.3, so software cannot tell 1.3,
  1.4 and 1.5 apart.
* The new bist cases were run on the RTL of commit 05c63b8 to show them
  failing, but not on its netlists.
* The gate monitor's corrected stager term ran on the working tree, not
  inside signoff-15.
* The bench's verdict still does not count an RTL assertion failure.
