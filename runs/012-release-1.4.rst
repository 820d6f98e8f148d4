==================================================================
012 Release 1.4: broken streams, TDO with TCK stopped, scan budget
==================================================================

Release 1.3 had three faults in its RTL and one port budget that its
constraints claimed but never timed (design review DR22 to DR25). Two RTL
mends change the stream path and one the TAP, so release 1.4 has new base
layers: layout route7 is built from synthesis on the frozen outline and
floorplan of release 1.2. The identity values of 1.3 are kept (ID 0x4F575202,
IDCODE 0x20A7E001).

Broken streams
==============

The stager announced each superblock to the offset unit at its first beat
(``sb_start``). When a superblock was abandoned, by a missing ``lf_first`` on
beat 0 or by a second ``lf_first`` inside it, nothing withdrew the
announcement. The offset unit's queue then held an entry for a superblock that
would never be complete, or two entries for one slot, and spent the frame's
single armed take on the stale one. The frame's real first superblock waited
for a START that BUSY refused. A frame three superblocks wide overflowed the
two-entry queue.

The stager now announces a superblock when its last beat is stored, so an
abandoned one is never queued. The offset work for a superblock moves from
its first beat to its last, which the second slot hides. The saturated
throughput over the 7680 x 64 frame is 3.913 Gsamples/s against 3.914 before.

A frame whose stream broke after it had taken superblocks never ended, because
frame control ended a frame only when all its slots had been released. The
stager now puts a break marker into the same queue, behind the last stored
superblock of the broken frame, once a frame's first superblock has been
stored. The offset unit takes a marker at once, and passes it on to frame
control (``frame_broken``) only if the frame that took the superblocks ahead
of it is still armed. A marker for a frame that has taken nothing, or for a
frame that has already ended, is dropped. Frame control then ends the frame
once no slot that it took waits to be read and the back end has drained, with
``DONE`` and ``STREAM_LOST``. A break can wait between a first superblock held
for its START and the next one, so the queue holds four entries, and an
assertion checks that no more than three wait.

The new bench run ``+test=stream`` sends a 128x64 frame whose superblock (0,0)
breaks off after 1, 700 and 1535 beats, or after 1486 beats with a second
``lf_first``, then the whole frame. It sends 192x64 frames with the broken
superblock in either slot, a lost superblock before START, and a 192x128
frame whose superblock (2,1) comes without ``lf_first``, followed at once by
the next frame. On the RTL of commit f0868e0 it fails::

  [106113.7 ns] ERROR: restart at beat 1: DONE not set after 100 us (STATUS 0x00000401)
  [427433.7 ns] ERROR: drop at beat 1486: DONE not set after 100 us (STATUS 0x00000401)
  [639323.7 ns] ERROR: broken frame: DONE not set after 200 us (STATUS 0x00000401)
  [738953.3 ns] ERROR: next frame: beats not all taken within 300 us
  ERROR: old/rtl/owr_offset.sv:425: [ProcAssertFail] immediate assertion failed
  BENCH FAIL

On the mended RTL it passes (136 us of simulated time)::

  broken frame: 192x128 output matches the model, superblock (2,1) left unwritten
  next frame: 192x64 output matches the model
  requests: 10 STARTs, 10 frames ended, 0 abandoned, ...
  BENCH PASS

The three-wide cases fail on the old RTL only through the offset queue's
assertion. The overwritten queue entry happened to let those frames finish,
and the bench's own checks pass them, so a build without assertions would
not catch that case.

TDO with TCK stopped
====================

``tap_tdo`` and ``tap_tdo_en`` came from flops on the falling TCK edge with a
synchronous reset. With TCK held low, a power-up value of 1 stayed through
every chip reset. Both outputs are now gated by the TAP's reset
synchronizer, which ``rst_n`` clears at once and TCK releases after two
rises. The path from the synchronizer's output to the ports is timed
against TCK like the other TAP outputs. The timer does not follow a flop's
asynchronous clear to its output (a small OpenSTA session with the kit's
``DFFASRHQNx1`` found no path from the reset pin to an output behind it), so
the path from ``rst_n`` through the clear to the ports is not timed and needs
no exception.

The bench run ``+test=stream`` powers up with TCK stopped and requires
``tap_tdo_en`` at 0 at every clk edge from the chip reset on. The four-state
reset bench runs a second time with ``+tck_stopped`` and an extra ``rst_n``
pulse. On the old RTL::

  ERROR: tap_tdo_en x after the chip reset with TCK stopped
  owr_xprop_tb: tap_tdo_en with TCK stopped not 0 in 1367 samples
  owr_xprop_tb: FAIL 2 outputs unknown or floating

Scan control budget
===================

Every sign-off mode holds ``scan_en`` and ``scan_mode`` by case analysis
(func and bist at 0, shift at 1), so the 40% input budget of the port
constraints timed no path, and the flow's constraints take their setup check
off as well. The integration notes now say that both are static in every
timed mode and not timed, and that they switch only while clk and pclk are
stopped. The flow's exception gives that reason. Timing ``scan_en`` in shift
mode was considered and left out: its input delay is taken against clk, so
its paths into the two pclk chains would fall under the 1 ns bound of the
clk-to-pclk crossings and could never meet a 4 ns budget. It needs a budget
against each chain's clock, which was not written or run.

Layout
======

Synthesis of the new RTL gives 59,039 cells (release 1.3's netlist had
58,801), 15,661 of them registers. The flow ran unchanged on the frozen outline
and floorplan of release 1.2 and built route7 at eight threads. Global routing
ended with 48 gcell edges over the derated capacity, all with free tracks, and
detailed routing with no violation. The finishing stage found no port hold
path under 10 ps at FF, so it swapped no cell. The flow's own timing after
routing read +18.7 ps of setup and +10.2 ps of hold.

Runs
====

Every run of release 1.4 built route7 from a clean checkout with ``build/``
linked to an empty folder and 12 jobs, and every build gave the same DEF,
netlist and SPEF (DEF SHA-256 beginning 8f80d9810a820e4c), equal to the
working-tree build that ``make reports`` and the power runs read. The hand-off
views of signoff-13 and signoff-14 are equal too, except the GDS, whose two
files have the same size and differ in 1,296 bytes, beginning at the
library's time stamps; they were not compared further.

=============  ========  =====================================================
Run            Commit    Result
=============  ========  =====================================================
signoff-10     cc89d70   stopped after the lvs check, every check up to it
                         passing, because the bench did not yet hold the
                         broken-stream cases
signoff-11     a110065   the design check failed: ``bench/runs: 13 runs (at
                         most 12)``, since the stream cases were a run of
                         their own; they moved to the start of the frames run
signoff-12     53a438f   SIGNOFF PASS, every own check passing; its mutant
                         check left alive a stager mutant (see below)
signoff-13     42d7f7e   SIGNOFF PASS, every own check passing; the same
                         mutant survived the cases added in 42d7f7e
signoff-14     446074f   SIGNOFF PASS, every own check passing, and the
                         stager mutant is caught by the frames run
=============  ========  =====================================================

The surviving mutant (``rtl/owr_stager.sv:190: the value after 'stream_open
<= 1'b1;' stuck at 1``) sets ``stream_open`` again on every edge without a
discarded beat, so the stager queues a break marker after every gap in the
discarded beats instead of once per loss. No stream case of signoff-12
discarded beats while a superblock still waited in the offset queue. Commit
42d7f7e added cases that break a 128x64 frame right after its first
superblock, with START before the stream and after the discard, and they
catch a stager whose ``stream_open`` is always 1. They send the discarded
beats back to back, though, which queues one marker either way, so the
mutant survived signoff-13 too. Commit 446074f offers the discarded beats
with one to three idle cycles between them. With START after the discard,
the extra markers overwrite the first superblock that waits in the offset
queue, and the frame never ends::

  [...] ERROR: frame broken at (1,0), late START, 1 idle between beats: DONE not set after 200 us (STATUS 0x00000401)
  [...] ERROR: frame broken at (1,0), late START, 3 idle between beats: DONE not set after 200 us (STATUS 0x00000401)
  BENCH FAIL

In the cases with START before the stream, the extra markers only overflow
the queue, and the frame still ends correctly. The queue's assertion fires,
but the bench's verdict does not count it.

Run signoff-14 ended in 45 minutes, beside a CI run of the same commit (9
of 9 steps passed)::

  PASS  equiv        6 of 6 items passed, 294 s
  PASS  slack        63 of 63 items passed, 644 s
  PASS  bench        17 of 17 items passed, 1421 s
  PASS  rtl          7 of 7 items passed, 2117 s
  PASS  drc          3 of 3 items passed, 2232 s
  PASS  gatesim      24 of 24 items passed, 2277 s
  PASS  power        5 of 5 items passed, 2355 s
  PASS  mutants      2 of 2 items passed, 2435 s
  PASS  ir           2 of 2 items passed, 2496 s
  PASS  faults       4 of 4 items passed, 21 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run, ``make release`` on a clean checkout of commit dfe4847, which
holds signoff-14's record and this run record, ended in 42 minutes, beside a
CI run of the same commit (9 of 9 steps passed)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines of the own checks of signoff-14 (logs in ``build/own``)::

  skew: clock_skew: PASS at FF
  scan: scan_chains: PASS 16 chains, 0 faults
  scan-shift: owr_scan_tb: PASS 16 chains shifted 128 bits each
  xprop-netlist: owr_xprop_tb: PASS 8 control outputs known, no output floats, tap_tdo_en 0 with TCK stopped
  own-checks: check_spares: PASS 82 complete clusters, spare share 1.33%, every cell within 19.0 um, logic band decap 95.8% of free area
  sram-idle: check_sram_idle: PASS no enable or clock of 11 macros moves from 52993.3 to 62993.3 ns
  bist-tap: handoff_bist: PASS, 11 runs read 0x2002
  power: check_power_ratio: idle/full 3.1% (at most 15%) ok
  power: check_power_ratio: partial/full 31.7% (at most 40%) ok
  own checks failed: none

Before and after
================

Figures of the whole sign-off run on route6p (release 1.3, signoff-9) and
route7 (release 1.4, signoff-14). Idle and partial load come from the power
runs beside each, full load from the run itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route6p (signoff-9)
     - route7 (signoff-14)
     - Change
   * - clk setup, func and bist SS
     - +32.2 ps
     - +25.7 ps
     - -6.5 ps
   * - clk hold, FF (every mode)
     - +9.2 ps (SRAM address pin)
     - +9.9 ps (scan hop)
     - +0.7 ps
   * - shift setup, SS
     - +381.9 ps
     - +379.9 ps
     - -2.0 ps
   * - skew within clk (sign-off clocks), port skew
     - 52.6 ps, 20.9 ps
     - 38.5 ps, 19.6 ps
     - -14.1 ps, -1.3 ps
   * - full-load power at SS, SRAM estimate included
     - 87.518 mW
     - 87.249 mW
     - -0.3%
   * - full-load standard-cell power
     - 19.713 mW
     - 19.571 mW
     - -0.7%
   * - partial load, standard cells
     - 6.272 mW (31.8%)
     - 6.212 mW (31.7%)
     - -1.0%
   * - idle, standard cells
     - 0.622 mW (3.2%)
     - 0.610 mW (3.1%)
     - -1.9%
   * - static IR drop at full load, VDD and VSS
     - 1.47%, 1.54%
     - 1.48%, 1.56%
     - +0.01, +0.02 points
   * - synthesized cells, placed cells
     - 58,801, 75,276
     - 59,039, 75,043
     - +238, -233
   * - flops, gated share
     - 15,612, 99.1%
     - 15,661, 99.1%
     - +49
   * - wire length, vias
     - 615,527 um, 774,742
     - 616,431 um, 769,556
     - +0.1%, -0.7%
   * - throughput, saturated 7680 x 64
     - 3.914 Gsamples/s
     - 3.913 Gsamples/s
     - -0.001

The setup loss comes from the new placement. The worst path now runs from the
template unit into lane 0 (``u_tmpl.o_luma_avg[8]`` into
``g_lane[0].u_lane.s1_avg_high[12]``, 20 cells over 35 um), where the worst
path of route6p in ``make reports`` ran through lane 3's vertical sum. It is above zero with the full 30 ps of
uncertainty, but 1.4 ps short of release 1.2's bar of 10 ps below 1.1's
(+37.1 ps). No repair beyond the flow's own was tried. The skew script reads
56.2 ps at SS on route7 against 54.7 ps on route6p, because it counts the
SRAM clock pins, whose lead is 7.1 to 21.4 ps at SS. Whether route7's tree
has the loaded tap buffer that run record 011 traced on route6 was not
checked.

Not checked
===========

* ``scan_en`` and ``scan_mode`` stay untimed in every mode, as listed above.
* The release keeps 1.3's ID and IDCODE, so software cannot tell 1.3 from 1.4.
* The stream cases of the frames run were run on the RTL of commit f0868e0 to
  show them failing, but not on its netlist.
* The three-wide cases fail on 1.3 only through the RTL's assertion, which
  the bench's verdict does not count.
