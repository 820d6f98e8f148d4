=====================================================
009 Release 1.1: clock gates on the register groups
=====================================================

Release 1.0 (run record 008) left three register groups clocking on every
edge while they held: the frame copy ``u_frame.frame`` (207 flops) and the
template banks' write data ``u_tmpl.g_bank[*].u_bank.wdata_q`` (512 flops) on
the root branch ``clk_g``, and the pclk register file (1,064 flops) with no
gate at all, so that it also ran at idle. The power document listed them
(0.20 and 0.49 mW at partial load on route3, 0.16 mW for ``u_regs`` in every
mode on route4), and the specification's Power and clock gating section gates
the register file by write enable, which route4 did not do. Its gated share
stood at 92.7% against the specification's 92%.

Change
======

Commit 8de50e8 puts each group behind an ``owr_icg`` whose enable is the
condition under which its registers already loaded, so that every register
loads on the same cycles as before:

- ``owr_frame``: the frame copy's gate opens on a reset or a frame start.
- ``owr_sram_256x128``: the write data register loads on a write alone, from
  the functional or the BIST port, through its own gate, in all ten 256x128
  wrappers (six stripe banks and four template banks). It held the data of
  every access before; the macro reads it on a write alone, so no port or
  macro content changes. The address register keeps its access enable.
- ``owr_regs``: four gates on pclk, one for each register group, each enabled
  by a reset or by the decode that loads the group: the frame parameters and
  the film grain parameters by an accepted APB write to their words, the
  template staging words by an accepted write or a sent commit, and the read
  data register by a response. Registers that hardware updates (status,
  sticky bits, the command state, the template address, the crossings'
  handshake and synchronizers) keep their own clocking.

Each new gate's test enable is tied low in the RTL and taken to ``scan_en``
by the flow after placement, as for every gate that synthesis infers. The
scan chain check found 0 clock gates with a tied test enable on scan clocks,
and the shift of all 16 chains passed on the routed netlist. The chains keep
their lengths (14 of 1,030 to 1,031 flops on clk, 2 of 552 on pclk).

``make gate-counters`` (commit 8f8e786) now also counts the seven gate groups
above in their own clocks, over the partial-load and the idle runs. It fails
when a gate stays open more than one cycle in a row with no work of its group
over the whole run, and two patched enables show it failing
(``tests/README.rst`` gives its figures).

The bench, the models and the sign-off configuration are those of release
1.0. The locked bench passed unchanged on the new RTL (17 of 17 runs in the
bench check), which shows the function unchanged.

Runs
====

The outline and floorplan scripts are those of 1.0, and every stage was
redone from the new RTL. A build from the working tree of commit 8de50e8
(route5) passed the 18 layout and timing checks of a partial sign-off run
(``--only``, without gate simulation, power, IR and DRC), with +37.1 ps of
setup and +4.9 ps of hold, and its RTL passed the bench, coverage and mutant
checks. Then
run signoff-5, ``make signoff`` on a clean checkout of commit 8f8e786 with
``build/`` linked to an empty folder and 12 jobs, rebuilt the layout from
synthesis to GDS and the views, equal byte for byte (netlist, DEF and SPEF)
to that build, and ended in 94 minutes::

  PASS  gatesim      24 of 24 items passed, 3607 s
  PASS  power        5 of 5 items passed, 4818 s
  PASS  ir           2 of 2 items passed, 5223 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 28 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own checks failed: none

Its record is commit 72d26fa. Lines of the own checks beside it (logs in
``build/own``; the skew script's two lines are SS and FF)::

  scan_chains: PASS 16 chains, 0 faults
  check_gating: PASS 15477 of 15612 flops gated, 99.1% (at least 92%)
  check_vt: PASS 0 of 73811 cells SLVT, no SLVT flop or clock cell
  clock_skew: skew within clk 41.5 ps (limit 80)
  clock_skew: skew within clk 35.9 ps (limit 80)
  check_sram_idle: PASS no enable or clock of 11 macros moves from 52453.3 to 62453.3 ns
  handoff_bist: PASS, 11 runs read 0x2002
  check_power_ratio: idle/full 3.2% (at most 15%) ok
  check_power_ratio: partial/full 32.1% (at most 40%) ok

Targets of release 1.1
======================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - 1.0 (signoff-4)
     - 1.1 (signoff-5)
     - Met
   * - at least 98% of flops behind a clock gate
     - 92.7% (14,479 of 15,612)
     - 99.1% (15,477 of 15,612)
     - yes
   * - partial-load standard-cell power at most 34% of full load
     - 36.4% (7.717 of 21.195 mW)
     - 32.1% (6.382 of 19.862 mW)
     - yes
   * - idle standard-cell power below 0.735 mW
     - 0.735 mW
     - 0.630 mW
     - yes
   * - setup slack of clk at most 20 ps below 1.0's
     - +34.7 ps (func and bist SS)
     - +37.1 ps (func and bist SS), 2.4 ps better
     - yes
   * - hold slack of clk at most 20 ps below 1.0's
     - +6.0 ps (FF)
     - +4.9 ps (bist FF), 1.1 ps worse
     - yes

Every target of release 1.0 is met again; the README's table gives them.

Before and after
================

Power is at SS over the windows that the bench prints, standard cells only
unless the SRAM estimate is named; idle and partial come from the power runs
beside each whole run (``make power-runs``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0: route4, signoff-4 (eff4b04)
     - 1.1: route5, signoff-5 (8f8e786)
   * - RTL commit
     - 95584a9
     - 8de50e8
   * - synthesized cells / placed standard cells
     - 59,678 / 74,378
     - 59,138 / 73,811
   * - cell area, utilization after routing
     - 11,938.9 um2, 55.6%
     - 11,846.5 um2, 55.4%
   * - flops behind a clock gate
     - 92.7%
     - 99.1%
   * - ungated flops on clk, pclk, tck
     - 26, 1,064, 43
     - 26, 66, 43
   * - full load: clock, registers, logic, leakage
     - 9.707, 6.730, 4.404, 0.353 mW
     - 9.266, 5.877, 4.354, 0.365 mW
   * - full load, standard cells / SRAM estimate / total
     - 21.195 / 67.80 / 88.99 mW
     - 19.862 / 67.80 / 87.66 mW
   * - partial load: clock, registers, logic, leakage
     - 3.920, 2.378, 1.024, 0.395 mW
     - 3.381, 1.579, 1.014, 0.408 mW
   * - partial load, standard cells (share of full)
     - 7.717 mW (36.4%)
     - 6.382 mW (32.1%)
   * - partial load by unit: ``u_tmpl``, ``u_stripe_buf``, ``u_frame``, ``u_regs``
     - 1.590, 0.781, 0.389, 0.157 mW
     - 0.855, 0.535, 0.110, 0.032 mW
   * - idle, standard cells (share of full)
     - 0.735 mW (3.5%)
     - 0.630 mW (3.2%)
   * - idle: ``u_regs``
     - 0.157 mW
     - 0.031 mW
   * - setup slack, func and bist SS / shift SS
     - +34.7 / +467.1 ps
     - +37.1 / +409.8 ps
   * - hold slack, worst (FF) / func SS
     - +6.0 / +13.9 ps
     - +4.9 / +23.6 ps
   * - clock skew / port skew (sign-off clocks)
     - 34.0 / 20.2 ps
     - 39.1 / 29.6 ps
   * - clk insertion at SS, registers (skew script)
     - 460.6 to 492.7 ps
     - 439.1 to 468.7 ps
   * - static IR drop at full load, VDD / VSS
     - 1.83% / 1.62%
     - 1.48% / 1.54%
   * - throughput, saturated 7680 x 64 frame
     - 3.914 Gsamples/s
     - 3.914 Gsamples/s
   * - mutants, main / control draw
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same three survivors; three of the main draw
       fell in the new gates' enables and clocks and were caught
   * - RTL coverage by the bench, lines / branches
     - 98.1% / 96.6%
     - 98.1% / 96.0%
   * - rtl check compare points on random cycles
     - 561 of 48,520
     - 108 of 48,520
   * - DRC: windows drawn / stock markers not judged
     - 103 of 512 / 78,839 in 15 rules
     - 103 of 512 / 77,669 in 16 rules

The partial-load saving of 1.335 mW comes from the four units whose groups
were gated (1.385 mW less in them together); the template banks' write data
alone held 0.49 mW on route3. Full load falls by 1.333 mW, mostly in clock
and registers, since the same groups held there too. The pclk tree's
insertion at SS grew from 101 to 115 ps to 178 to 194 ps (Liberty views),
because the register groups now hang below gates; pclk runs at 100 MHz, and
its port skew is 2.6 ps against a limit of 0.5 ns. The IR drop's worst points
moved from the clock tree near the middle of the die to the SRAMs
(``u_stripe_buf.g_bank[5]`` for VDD and the offset store for VSS).

Worst paths
===========

``make reports`` on route5 (the build of commit 8de50e8, equal byte for byte
to signoff-5's layout), the same excerpt as in run record 007::

  setup SS   +31.7  u_tmpl.o_g_aboveleft[10]/QN -> g_lane[1].u_lane.s1_hsum_above[14]/D  depth 18  (252,35)-(223,40)
  setup SS   +34.2  g_lane[2].u_lane.s2_cur[0]/QN -> g_lane[2].u_lane.s3_vsum[15]/D  depth 15  (224,79)-(220,86)
  setup SS   +35.1  g_lane[3].u_lane.s2_above[0]/QN -> g_lane[3].u_lane.s3_vsum[14]/D  depth 15  (255,83)-(256,86)
  setup SS   +36.6  g_lane[2].u_lane.s2_cur[0]/QN -> g_lane[2].u_lane.s3_vsum[13]/D  depth 15  (224,79)-(221,85)
  setup SS   +37.0  g_lane[3].u_lane.s2_above[0]/QN -> g_lane[3].u_lane.s3_vsum[15]/D  depth 15  (255,83)-(255,87)
  hold FF     +5.3  lf_valid -> u_clkrst.stager_enable/D  depth 5  (2,91)-(95,93)
  hold FF     +8.8  u_axi_wr.axi_bready/QN -> u_axi_wr.axi_wdata[114]/SI  depth 0  (311,93)-(311,92)
  hold FF     +8.9  u_axi_wr.axi_wdata[59]/QN -> u_axi_wr.skid_data[0][59]/SI  depth 0  (310,96)-(307,96)
  hold FF     +9.0  u_stager.sb_start_x[5]/QN -> u_offset.job_x[5]/SI  depth 0  (83,103)-(90,104)
  hold FF     +9.1  u_stripe_buf.g_bank[4].u_sram.wdata_q[116]/QN -> u_tmpl.ctx_left[3]/SI  depth 0  (122,83)-(121,85)
  shift setup SS  +398.7  u_regs.cmd_kind[0]/QN -> u_frame.frame[110]/D  depth 10  (179,111)-(213,92)
  shift setup SS  +403.2  u_regs.cmd_kind[0]/QN -> u_frame.frame[120]/D  depth 9  (179,111)-(163,114)
  shift setup SS  +419.7  u_regs.cmd_kind[0]/QN -> u_frame.frame[178]/D  depth 9  (179,111)-(233,109)
  shift setup SS  +419.8  u_regs.cmd_kind[0]/QN -> u_frame.frame[69]/D  depth 9  (179,111)-(216,93)
  shift setup SS  +420.4  u_regs.cmd_kind[0]/QN -> u_frame.frame[71]/D  depth 9  (179,111)-(214,92)

What changed against route4 (run record 007):

- func and bist setup at SS: still the lanes' seam blend and vertical sums.
  The worst moved from lane 0 (+28.2 ps) to lane 1 (+31.7 ps), and its start
  from ``u_tmpl.o_g_above[0]`` to ``u_tmpl.o_g_aboveleft[10]``, 31 um away.
  The template unit lost 869 cells, and the lanes were placed anew.
- hold at FF: the worst is now ``lf_valid`` into ``u_clkrst.stager_enable``
  (+5.3 ps) where it was ``apb_pwdata[8]`` into ``u_regs.wdata[8]`` (+7.8 ps).
  The APB inputs now leave +11.1 ps and more at FF; ``u_regs.wdata`` keeps
  the gate that synthesis inferred in 1.0. ``lf_valid`` and the wake group are not touched by the change, so this
  path moved with the placement.
- shift setup at SS: the ``pclk`` to ``clk`` crossing from
  ``u_regs.cmd_kind[0]`` still sets it, now into the frame copy
  (``u_frame.frame[110]``, +398.7 ps) where route4's worst ended in
  ``u_frame.busy`` (+456.2 ps) and its frame copy paths at +463.7 ps. The start
  decode now also drives the frame copy's gate enable, and its launch flop sits
  at (179, 111) um where route4's sat at (193, 123). The crossing keeps 0.40 ns of its 1 ns bound. The template bank
  select into the banks' write data (+464.9 ps on route4) is no longer among
  the five worst.

Release run
===========

``make release`` on a clean checkout of commit 72d26fa, which adds the record
of signoff-5 to ``runs/signoff.csv``, rebuilt the layout equal byte for byte
(netlist, DEF and SPEF) and ran the whole sign-off run under the release bars
with 12 jobs in 84 minutes::

  PASS  gatesim      24 of 24 items passed, 3617 s
  PASS  power        5 of 5 items passed, 4327 s
  PASS  ir           2 of 2 items passed, 4679 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 19 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 119 figures of its report equal those of signoff-5 except the bench's RTL
simulation time (17.5 s against 17.4 s). The release run does not repeat the
own checks, ``make reports``, the BIST and shift power runs or the power runs
of partial load and idle; those come from signoff-5 and the route5 build named
above, on the same layout. Release 1.0 stays buildable from its commit
5ee0b53; this record does not rebuild it.
