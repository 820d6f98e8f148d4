==============================================================
011 Release 1.3: a metal revision on the base layers of 1.2
==============================================================

Release 1.3 changes two constants and nothing else: the APB register ID
reads 0x4F575202 (was 0x4F575201) and the IDCODE is 0x20A7E001 (was
0x10A7E001, version field 1 to 2). ``git diff 4956fad -- rtl/`` shows the two
constants and ``git diff 4956fad -- tb/`` the bench's two expected values.
The change is made in metal and vias alone, through the spare cells of
release 1.2, on its routed layout route6. The patched layout is called
route6p below.

Base layers
===========

``make base`` (a prerequisite of ``make final``) exports commit 4956fad with
``git archive`` into ``build/base/src`` and runs its own ``make final`` there
at eight threads, so route6 is rebuilt by 1.2's flow from 1.2's RTL while the
working tree holds the new RTL. The rule then holds the DEF to the recorded
SHA-256 (696a67c652af69e8...) and fails on any other. In run signoff-7 the
rebuilt DEF matched. Setting ``BASE_COMMIT`` empty finishes the layout from
the working tree's own routing instead, as a base-layer release does.

Cones that changed
==================

``make cone-diff`` compares 1.2's synthesized netlist (59,149 cells) with the
new one (58,812) at register names. Of 39,259 compare points (every input of
a register, clock gate and macro, and every output port), 31,218 are equal in
structure, 8,037 changed in structure and were proved equal by z3, and four
differ::

  cone_diff: 39259 points: 31218 equal in structure, 8037 proved equal by z3, 4 differ
  differs  u_regs.apb_prdata[0]$_DFFE_PP_/D  cone 170 -> 168 gates  (z3 found an input that parts them)
  differs  u_regs.apb_prdata[1]$_DFFE_PP_/D  cone 171 -> 171 gates  (z3 found an input that parts them)
  differs  u_tap.dr_shift[28]$_DFFE_PP_/D  cone 15 -> 1 gates  (a vector parts them)
  differs  u_tap.dr_shift[29]$_DFFE_PP_/D  cone 1 -> 15 gates  (a vector parts them)

These are the two cones that the change was expected to touch: the ID read path
into ``apb_prdata`` on pclk, and the IDCODE capture into the TAP's data
register on tck. Random vectors alone missed the read path, since it needs
the word address 0; the SMT step found it. Synthesis restructured a fifth of
the design for two constants, so only a patch of route6 keeps 1.2's layout.

Patch
=====

For each differing point, the nets of route6's netlist that give the new
function were found with z3, on the condition that the register's clock gate
is open (the enable of ``u_regs.u_read_gate`` for the read data, of
``clockgate$_2085`` for the TAP bits). ``flow/patch_1_3.tcl`` has one
commented block for each:

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Register
     - Spares (cluster)
     - Edit
   * - ``apb_prdata[0]``, ID bit 0 from 1 to 0
     - ``inv0`` and ``ao22`` of c059, 10 um away
     - the inverter makes the complement of ``_047160_`` (word address is
       ID), and the AO22 gives 1.2's next value ``_061949_`` AND it; B1 and
       B2 stay on ``spare_c059_lo``
   * - ``apb_prdata[1]``, ID bit 1 from 0 to 1
     - ``ao22`` of c077, 11 um away
     - 1.2's next value ``_060936_`` AND ``spare_c077_hi``, OR ``_047160_``
       AND ``net2095`` (a read answer without write or error)
   * - ``dr_shift[28]``, IDCODE bit 28 from 1 to 0
     - tie-low net of c034, 6 um away
     - input B of the AO21 ``_082658_`` moves from the capture term
       ``_039896_`` to ``spare_c034_lo``, which leaves the shift of
       ``dr_shift[29]``
   * - ``dr_shift[29]``, IDCODE bit 29 from 0 to 1
     - ``ao22`` of c034, 6 um away
     - 1.2's shift term ``_039722_`` OR the capture term ``_039896_``, with
       A2 and B2 on ``spare_c034_hi``

The complement ``_047161_`` of the ID decode exists already, but its wires
run up to M7. A first trial that used it rerouted them and changed M5 to M7,
so the patch makes its own complement with a spare inverter near the
register. The patched netlist was proved against the new netlist for the four
points under their enables, then as a whole by the sign-off equiv check.

The stage ``flow/metal_patch.tcl`` reads route6's database, makes the edits,
marks every other net ``dont_touch``, destroys the wires of the 15 nets whose
pins changed and routes them on M2 to M4. In the first trial, without the
marks, the router also moved one untouched neighbour (``_009125_``, on M3 to
M5), and without the layer range it took five of the changed nets up to M5
and beyond. The stage ends with 0 router violations. ``scripts/def_diff.py``
then compares route6p with route6::

  def_diff: cells added 0, removed 0, moved 0, resized 0
  def_diff: pins changed 0, special nets changed 0
  def_diff: nets with other wiring 15
  def_diff: layers changed (nets): M1 15, M2 15, M3 14, M4 11, V1 15, V2 14, V3 11

The nets rerouted are the six signal nets ``_039722_``, ``_039896_``,
``_047160_``, ``_060936_``, ``_061949_``, ``net2095``, and the four new nets
``eco13_not_id``, ``eco13_prdata0_d``, ``eco13_prdata1_d`` and
``eco13_dr29_d``, and the tie nets ``spare_c034_hi``, ``spare_c034_lo``,
``spare_c059_lo``, ``spare_c077_hi`` and ``spare_c077_lo``. No mask from V4
up changed. ``make patch-cases`` shows the stage stopping on bad edits::

  patch-cases: patch_unknown_spare: Error: stage.tcl, 3 eco: spare spare_c999_ao22 is not in the spare map
  patch-cases: patch_missing_net: Error: stage.tcl, 3 eco: no net no_such_net
  patch-cases: patch_used_spare: Error: stage.tcl, 3 eco: spare spare_c059_inv0 is already in use: A is not on spare_c059_lo

``doc/patch_1_3.png`` shows the die with the clusters (blue, orange where
partly used), the used spares (red) and the rerouted nets (green), and
``doc/patch_1_3_zoom1.png`` and ``doc/patch_1_3_zoom2.png`` zoom on the read
data and on the TAP (``make patch-picture``).

.. image:: ../doc/patch_1_3_zoom1.png

Skew of 1.2 traced
==================

Skew within clk rose from 39.1 ps on route5 to 52.6 ps on route6 (sign-off
clocks at SS), with no new flop on the tree. The tree itself did not get
worse. The tree builder's own figure is 23.4 ps on route5 and 23.1 ps on
route6 (``cts.log``)::

  route5: [INFO CTS-0901]  Latency 437.2 - 460.6 ps, skew 23.4 ps, largest slew at a register 39.0 ps, wire 39660 um
  route6: [INFO CTS-0901]  Latency 430.6 - 453.7 ps, skew 23.1 ps, largest slew at a register 38.8 ps, wire 39055 um

The rise comes from the SRAM tap step that follows the tree builder
(``flow/cts.tcl`` with ``tune_sram_taps`` of ``flow/clock_tree.tcl``). On
route6 it hung the clock buffers of stripe banks 0 and 1, a BUFx12f each, on
``clkbuf_6_0_0__016932_``, a BUFx4 that the tree builder had sized for one
load. The tuner could not reach its 18 ps lead for those two banks (1.2 and
6.6 ps), so it took the largest buffer for both, and it judges a choice by the
SRAM's lead alone. The BUFx4's delay grew to 49.2 ps, against 28 to 38 ps at
every other tap of either layout. The six ungated registers below it became
the six latest sinks of route6 (timing of ``final.def`` and ``final.spef`` at
SS, skew script):

============================================  ========  ========
Sink (arrival at SS, ps)                      route5    route6
============================================  ========  ========
``u_stripe_buf.g_bank[1].u_sram.bist_fail``   452.8     466.2
``u_mbist.expect_even``                       441.5     456.4
banks 0 and 1 ``we_q`` and ``ce_q``           465.8     458.5
registers behind ``back_end``, max            468.7     452.4
SRAM clock pins, min                          427.1     411.5
skew within clk (skew script)                 41.5      54.7
============================================  ========  ========

The registers behind ``back_end`` pass one buffer level fewer on route6 (5
instead of 6 for 94% of them) and arrive about 12 ps earlier, and the SRAM
clock pins, whose taps follow those registers, came earlier with them. So the
early edge moved by about 16 ps and the late edge stayed where the loaded
BUFx4 held it. The spare flops are not on clk (their clock pins are on the
clusters' tie-low nets), and the decap cells are ruled out because the late
tail is already present on the placement estimate of ``6_cts.def``, before
decap, with no tree cell resized or reconnected after it. The spares changed
the placement, and the tree builder built another, equally balanced tree on
it. At FF the skew fell (35.9 to 28.7 ps).

Two trials on route6 support this, neither legalized nor rerouted. With
``clkbuf_6_0_0__016932_`` sized up to BUFx12f on the routed parasitics, its
delay falls to 28.0 ps, the six registers come 24.8 ps earlier and the skew
falls to 45.0 ps. On the placement estimate, taking the two SRAM buffers off
that net gives 47.7 ps against route5's 46.6 ps on the same estimate.

The fix belongs to the next base-layer release, because a larger buffer needs
placement room and a new placement builds another tree. The tap step should
size the driver of each candidate source net to at least the SRAM buffer, or
pass over a source driven by less than a BUFx8, and reject a choice that
pushes a register below the source past the gated maximum. On route6's tree
that would leave about 41 ps, a figure that was not checked. Route6p keeps
route6's tree, so its skew is 1.2's.

The trace ran the skew script at SS and FF on both final layouts, and dumps
of every tree cell and sink with OpenROAD. The sign-off clocks check reads
2.1 to 2.4 ps below the skew script in both layouts, which was not looked
into. TT was not run, and the flow was not rerun without spares.

Runs
====

Run signoff-7, ``make signoff`` on a clean checkout of commit 76bafbd with
``build/`` linked to an empty folder and 12 jobs, rebuilt route6 from 4956fad
(its DEF equal to the recorded one), patched it and ran the whole sign-off
run, which passed. Its idle and partial power runs beside it failed: they and
the own checks start make side by side, and two of them raced on the base
stamp file (``rm: cannot remove 'build/base/commit.new'``). Commit d1f5e0e
gives each make a stamp file of its own. Run signoff-8, on a clean checkout
of d1f5e0e, passed the whole run and every own check but the power ratio,
whose script took the frozen start among the report's inputs for a second
layout (``expected one DEF among the inputs, found 2``). Commit 85aa68b leaves
that DEF out, and the script passed on signoff-8's reports (idle 3.2%, partial
31.8% of full load). Run signoff-9, ``make signoff`` on a clean checkout of
commit 87a9fde, which holds signoff-8's record, built the same layout (DEF
SHA-256 beginning 833100af7afa2e9a in all three runs and in the working-tree
build) and ended in 52 minutes::

  PASS  equiv        6 of 6 items passed, 308 s
  PASS  frozen       15 of 15 items passed, 345 s
  PASS  slack        63 of 63 items passed, 365 s
  PASS  rtl          7 of 7 items passed, 2235 s
  PASS  gatesim      24 of 24 items passed, 2240 s
  PASS  power        5 of 5 items passed, 2420 s
  PASS  ir           2 of 2 items passed, 2555 s
  PASS  faults       4 of 4 items passed, 34 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 30 passed; not applicable: antenna, rebuilt, levels, record

Lines of the own checks beside it (logs in ``build/own``)::

  skew: clock_skew: PASS at FF
  scan: scan_chains: PASS 16 chains, 0 faults
  own-checks: check_spares: PASS 79 complete clusters, spare share 1.32%, every cell within 25.1 um, logic band decap 96.0% of free area
  sram-idle: check_sram_idle: PASS no enable or clock of 11 macros moves from 52453.3 to 62453.3 ns
  bist-tap: handoff_bist: PASS, 11 runs read 0x2002
  power: check_power_ratio: idle/full 3.2% (at most 15%) ok
  power: check_power_ratio: partial/full 31.8% (at most 40%) ok
  own checks failed: none

``make final`` on a clean checkout of commit 4956fad rebuilt route6 with the
recorded DEF (696a67c652af69e8...), and its netlist and SPEF equal those of
the base build inside signoff-9, so 1.2 stays buildable.

Before and after
================

Figures of the whole sign-off run on route6 (release 1.2, signoff-6) and
route6p (release 1.3, signoff-9). Idle and partial load come from the power
runs beside each, full load from the run itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route6 (signoff-6)
     - route6p (signoff-9)
     - Change
   * - clk setup, func and bist SS
     - +32.2 ps
     - +32.2 ps
     - 0
   * - clk hold, FF (every mode)
     - +9.2 ps
     - +9.2 ps
     - 0
   * - shift setup, SS
     - +381.9 ps
     - +381.9 ps
     - 0
   * - skew within clk (sign-off clocks), port skew
     - 52.6 ps, 20.9 ps
     - 52.6 ps, 20.9 ps
     - 0
   * - full-load power at SS, SRAM estimate included
     - 87.5174 mW
     - 87.5177 mW
     - +0.0003%
   * - full-load standard-cell power
     - 19.712 mW
     - 19.713 mW
     - +0.002%
   * - partial load, standard cells
     - 6.272 mW
     - 6.272 mW
     - unchanged at 0.001 mW
   * - idle, standard cells
     - 0.622 mW
     - 0.622 mW
     - unchanged at 0.001 mW
   * - static IR drop at full load, VDD and VSS
     - 1.47%, 1.54%
     - 1.47%, 1.54%
     - 0
   * - vias, wire length
     - 774,660, 615,374 um
     - 774,742, 615,527 um
     - +82, +153 um
   * - synthesized cells (files.synth)
     - 59,138
     - 58,801
     - -337 (the new netlist)

The four patched endpoints, timed by OpenROAD on route6p with the parasitics
of ``make spef``, keep ample margin:

===================================  ===========  ==========  ==========
Endpoint (D pin)                     Setup SS     Hold SS     Hold FF
===================================  ===========  ==========  ==========
``u_regs.apb_prdata[0]`` (pclk)      +8,565.8 ps  +243.8 ps   +112.7 ps
``u_regs.apb_prdata[1]`` (pclk)      +8,488.7 ps  +286.0 ps   +125.8 ps
``u_tap.dr_shift[28]`` (tck)         +39,623 ps   +83.1 ps    +33.5 ps
``u_tap.dr_shift[29]`` (tck)         +39,514 ps   +110.4 ps   +46.9 ps
===================================  ===========  ==========  ==========

No worst path moved. ``make reports`` on route6p gives the same five worst
setup paths at SS and hold paths at FF in func as on route6 (+23.3 ps at
``g_lane[3].u_lane.s3_vsum[14]``, +9.9 ps at ``u_tmpl.last_key[5]``), and the
shift crossing into ``u_frame.frame[110]`` reads +415.2 ps against +415.3 ps.
Only the port columns at SS changed, by the reference register of the func
session (``doc/handoff.rst``).

Targets of release 1.3
======================

.. list-table::
   :header-rows: 1
   :widths: 34 33 25 8

   * - Target
     - 1.3 (run)
     - Source
     - Met
   * - SIGNOFF PASS with ``[frozen]``, every own check passing
     - SIGNOFF PASS, 30 checks, frozen 15 of 15 items; own checks none
       failed (signoff-9)
     - sign-off run, ``make signoff``
     - yes
   * - no cell added, removed, moved or resized
     - 0, 0, 0, 0 (signoff-9); ``def_diff`` 0 of every kind (patch stage)
     - sign-off frozen
     - yes
   * - masks changed at most M1 to M4 and the vias below M5
     - M1 to M4 and V1 to V3 on 15 nets; M5 to M9 and V5 to V8 unchanged
       (signoff-9), V4 unchanged (patch stage)
     - sign-off frozen, ``scripts/def_diff.py``
     - yes
   * - clk setup and hold each within 5 ps of 1.2's (+32.2 and +9.2 ps),
       neither below zero; pclk, tck and shift met
     - +32.2 ps and +9.2 ps; shift +381.9 ps; slack 63 of 63 items
       (signoff-9)
     - sign-off slack
     - yes
   * - ID reads 0x4F575202 and IDCODE 0x20A7E001 on the routed netlist
     - ``+test=apb`` and ``+test=tap`` pass in the gate simulation of the
       routed netlist, 24 of 24 runs (signoff-9); ``make bist-tap`` reads
       IDCODE through the TAP on ``final.v`` (beside signoff-9)
     - sign-off gatesim, own check
     - yes
   * - static IR, idle, partial and full-load power within 2% of 1.2's
     - IR VDD 1.47%, VSS 1.54% (unchanged); full load +0.0003%, partial
       unchanged at 0.001 mW, idle unchanged at 0.001 mW (signoff-9 and its power runs)
     - sign-off power and ir, ``make power-runs``
     - yes

Every target of 1.0, 1.1 and 1.2 is met again (README). The spares left
after the patch are 980 of 74,132 functional cells (1.32%, at least 1%), and
the farthest functional cell is 25.1 um from a cluster that is complete and
unused (at most 30 um). A partly used cluster counts only for the kinds it
still has free: the farthest cell from a free AO22 is 23.6 um.

Nothing failed or was waived in signoff-9, and no pending row exists. Not
checked: the DRC windows that the command draws were not chosen to cover the
rerouted nets; the BIST and shift power runs of ``doc/power.rst`` were not
repeated on route6p; the fix of the skew rise was not built.

Release run
===========

``make release`` on a clean checkout of commit c7a6b4b, which holds the record
of signoff-9 (equal to signoff-8's, committed at 87a9fde) and this run record,
rebuilt route6 from 4956fad and route6p with the same DEF (SHA-256 beginning
833100af7afa2e9a) and ran the whole sign-off run under the release bars with
12 jobs in 49 minutes::

  PASS  frozen       15 of 15 items passed, 278 s
  PASS  gatesim      24 of 24 items passed, 2209 s
  PASS  power        5 of 5 items passed, 2249 s
  PASS  rtl          7 of 7 items passed, 2305 s
  PASS  ir           2 of 2 items passed, 2408 s
  PASS  faults       4 of 4 items passed, 38 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 31 passed; not applicable: antenna, rebuilt, levels

Its 124 figures equal those of signoff-9 except the bench's RTL simulation
time, and the rtl check again leaves 106 of 48,520 compare points on random
cycles. The release run does not repeat the own checks, ``make reports`` or
the power runs of partial load and idle; those come from signoff-9 and the
working-tree build named above, on the same layout. CI (``.ci/run`` on a clean
clone of c7a6b4b with an empty HOME) passed 9 of 9 beside it.

