============================================================
010 Release 1.2: spare cells and decap in the base layers
============================================================

Release 1.1 (run record 009) left two gaps in its base layers. It had no spare
cells, so any change of function after tape-out would have needed new base
layers, and its rows held filler only, so nothing on the die buffered the
current steps of the clock gates. This release adds both and changes no RTL:
``git diff 72d26fa -- tb/ rtl/`` is empty, and the locked bench passed
unchanged (17 of 17 runs in the bench check).

Change
======

A new stage after global placement, ``flow/spares.tcl``, places clusters of
fourteen cells: two inverters, a buffer, NAND2, NOR2, AOI22, OAI22, AO22 (a
2:1 mux with the second inverter, since the kit has no mux cell), XOR2, XNOR2,
two flops, and a low and a high tie cell, all RVT at x1 or x2 drive. Every
input is tied low by the cluster's own tie cell and every output is open. The
gates and tie nets are ``dont_touch``, and the flops stay free for the tree
builder, with their clock and data pins tied. Sites are laid first up each
channel of the south macro row, then on a 24 x 22 um grid off the macros, then
between grid points where the logic is 1.3 times as dense as the mean, each
11 um clear of the others and within 30 um of logic. ``doc/spares.rst``
describes the clusters, the spare map and how a metal-only change uses them.

The routing stage fills the free row space with decap cells, ``DECAPx10``
down to ``DECAPx1``, after the global route and its repair and before the
detailed route, so that the router sees their M1 shapes. Filler closes the
gaps of one to three sites after routing, as before, and the engineering
change stage puts decap back after it takes the fill out.

The first spare grid (commit de562ae) left 94 clusters, eight of them 7 um
beside a channel's own column. Laying the channel columns first and keeping
the other sites clear of them left 82. On that placement the detailed route
took 4.4 ps of hold from ``lf_valid`` into ``u_clkrst.lf_seen``, from +10.0 ps
at global route to +5.6 ps at FF, because the capture clock of the wake
group arrived later than global routing estimated. A repair margin of 15 ps
at global route left +5.0 ps and added 966 hold buffers, so the margin stays
at 10 ps, and the finishing stage now swaps the LVT cells of port hold paths
under 10 ps at FF for their RVT twins, which have the same footprint and need
no new wire. On route6 it swapped the port buffer ``input5522`` and the
inverter ``rebuffer1`` of ``lf_valid``. A whole run of the layout before the
swap (commit 7672516) was stopped after its slack check, which read +4.4 ps in
bist at FF against 1.1's +4.9 ps.

Runs
====

Every stage was rebuilt from the RTL of 1.1 on the frozen outline and
floorplan. Run signoff-6, ``make signoff`` on a clean checkout of commit
5b70768 with ``build/`` linked to an empty folder and 12 jobs, built route6
from synthesis to GDS and the views, equal byte for byte (netlist, DEF and
SPEF) to a build of the working tree of the same commit, and ended in
103 minutes::

  PASS  gatesim      24 of 24 items passed, 3483 s
  PASS  drc          3 of 3 items passed, 3572 s
  PASS  mutants      2 of 2 items passed, 3734 s
  PASS  power        5 of 5 items passed, 5449 s
  PASS  ir           2 of 2 items passed, 5814 s
  PASS  faults       4 of 4 items passed, 54 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS owr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own checks failed: none

Lines of the own checks beside it (logs in ``build/own``)::

  scan_chains: 164 spare flops (spare_*), not counted
  scan_chains: PASS 16 chains, 0 faults
  check_gating: 164 spare flops (spare_*), not counted
  check_gating: PASS 15477 of 15612 flops gated, 99.1% (at least 92%)
  check_vt: 1148 spare cells (spare_*), 0 SLVT, not counted
  check_vt: PASS 0 of 74128 cells SLVT, no SLVT flop or clock cell
  decap capacitance: 252.6 pF at SS
  check_spares: PASS 82 complete clusters, spare share 1.33%, every cell within 18.9 um, logic band decap 96.0% of free area
  clock_skew: skew within clk 54.7 ps (limit 80)
  clock_skew: skew within clk 28.7 ps (limit 80)
  check_sram_idle: PASS no enable or clock of 11 macros moves from 52453.3 to 62453.3 ns
  handoff_bist: PASS, 11 runs read 0x2002
  check_power_ratio: idle/full 3.2% (at most 15%) ok
  check_power_ratio: partial/full 31.8% (at most 40%) ok

The spare check on a copy of the final DEF without cluster 0 fails, as the
sign-off run's faults check also shows::

  coverage worst: 33.68 um, _066015_ (NAND2x2_ASAP7_75t_L) at (32.45, 2.29) to c010
  coverage over 30 um: 251 cells
  check_spares: FAIL 251 cells over 30 um from a complete cluster, worst 33.68 um

``make equivalence`` proved the placed netlist of route6, spare cells
included, equal to the RTL (EQUIVALENT, exit 0).

Targets of release 1.2
======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - 1.1 (signoff-5)
     - 1.2 (signoff-6)
     - Met
   * - spare gates and flops at least 1% of the functional standard cells
     - none
     - 984 of 74,128, 1.33% (82 clusters, 164 tie cells besides)
     - yes
   * - every functional cell within 30 um of a complete cluster
     - none
     - 18.9 um at worst
     - yes
   * - decap over at least half of the logic band's free row area
     - 0%
     - 96.0% (11,888 of 12,381 um2); channels 96.0%
     - yes
   * - hold margin of 1.1 kept at FF
     - +4.9 ps (bist, ``lf_valid`` into ``u_clkrst.stager_enable``)
     - +9.2 ps (an SRAM address pin, every mode); ``lf_valid`` into
       ``u_clkrst.lf_seen`` +11.4 ps (bist)
     - yes
   * - outline 315.36 x 157.68 um at 54%, 56% after routing
     - 55.4%
     - 55.8%
     - yes
   * - setup and hold slack of clk each at most 10 ps below 1.1's, neither
       below zero
     - +37.1 ps, +4.9 ps
     - +32.2 ps (4.9 ps below), +9.2 ps
     - yes
   * - idle standard-cell power below 0.735 mW, the leakage of spares and
       decap counted
     - 0.630 mW
     - 0.623 mW: 0.622 mW from the idle power run, spare cells' leakage in
       it, and 1.1 uW of decap leakage at SS (``doc/spares.rst``)
     - yes
   * - static IR drop at full load at most 0.1 points above 1.1's on either
       rail
     - VDD 1.48%, VSS 1.54%
     - VDD 1.47%, VSS 1.54%
     - yes
   * - no router violation, and no DRC marker of a judged rule in the windows
       that the command draws
     - none; none in 103 of 512 windows
     - none; none in 103 of 512 windows
     - yes

The decap cells hold 252.6 pF at SS, and full load switches 220.5 pF a cycle
(P / (V\ :sup:`2` f) with 87.517 mW, 0.63 V and 1 GHz), 49.7 pF of it in the
standard cells (``doc/spares.rst``). The sign-off command counts the spare
cells in ``placed_cells`` (75,276 = 74,128 functional and 1,148 spare) and
leaves decap, filler and tap cells out of it and out of ``cell_area_um2``.

Each 1.1 figure above comes from signoff-5 and its own checks, each 1.2
figure from signoff-6, the idle power run beside it and, for the decap
leakage, ``make decap-capacitance``. Every target of releases 1.0 and 1.1 is
met again; the README's tables give them.

Before and after
================

Power is at SS over the windows that the bench prints, standard cells only
unless the SRAM estimate is named; idle and partial come from the power runs
beside each whole run (``make power-runs``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1: route5, signoff-5 (8f8e786)
     - 1.2: route6, signoff-6 (5b70768)
   * - synthesized cells / placed cells (sign-off)
     - 59,138 / 73,811
     - 59,138 / 75,276 (1,148 spare)
   * - cell area, utilization after routing
     - 11,846.5 um2, 55.4%
     - 12,022.2 um2, 55.8%
   * - spare clusters / decap cells (logic band share of free area)
     - none / none
     - 82 / 73,800 (96.0%)
   * - hold buffers inserted by the tree and routing stages
     - 5,808
     - 5,860
   * - flops behind a clock gate
     - 99.1%
     - 99.1% (164 spare flops not counted)
   * - full load: clock, registers, logic, leakage
     - 9.266, 5.877, 4.354, 0.365 mW
     - 9.070, 5.876, 4.385, 0.382 mW
   * - full load, standard cells / SRAM estimate / total
     - 19.862 / 67.80 / 87.66 mW
     - 19.712 / 67.80 / 87.52 mW
   * - partial load: clock, registers, logic, leakage
     - 3.381, 1.579, 1.014, 0.408 mW
     - 3.245, 1.579, 1.022, 0.425 mW
   * - partial load, standard cells (share of full)
     - 6.382 mW (32.1%)
     - 6.272 mW (31.8%)
   * - idle, standard cells (share of full)
     - 0.630 mW (3.2%)
     - 0.622 mW (3.2%)
   * - setup slack, func and bist SS / shift SS
     - +37.1 / +409.8 ps
     - +32.2 / +381.9 ps
   * - hold slack, worst (FF) / func SS
     - +4.9 / +23.6 ps
     - +9.2 / +24.2 ps
   * - clock skew / port skew (sign-off clocks)
     - 39.1 / 29.6 ps
     - 52.6 / 20.9 ps
   * - clk insertion at SS, registers (skew script)
     - 439.1 to 468.7 ps
     - 421.2 to 466.2 ps
   * - static IR drop at full load, VDD / VSS
     - 1.48% / 1.54%
     - 1.47% / 1.54%
   * - wire length / vias (signal nets)
     - 605,365 um / 765,677
     - 615,374 um / 774,660
   * - throughput, saturated 7680 x 64 frame
     - 3.914 Gsamples/s
     - 3.914 Gsamples/s
   * - mutants, main / control draw
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same three survivors
   * - RTL coverage by the bench, lines / branches
     - 98.1% / 96.0%
     - 98.1% / 96.0%
   * - rtl check compare points on random cycles
     - 108 of 48,520
     - 564 of 48,520
   * - DRC: windows drawn / stock markers not judged
     - 103 of 512 / 77,669 in 16 rules
     - 103 of 512 / 78,783 in 16 rules

The full-load standard-cell power fell by 0.15 mW, mostly in the clock
network, and the spare cells draw 0.001 mW of leakage. The decap cells have no
Liberty view, so their leakage (about 1.1 uW at SS by circuit simulation) is
not in these figures. The clock skew over the registers rose because the
earliest register clock pin now arrives at 421.2 ps against 439.1 ps on route5
at SS, while the latest stayed near 466 ps; the cause within the tree was not
traced. The rtl check leaves more compare points to random cycles, 564 of
them in lane 0's ``s1_avg_high`` and similar adders, which is not a proof of
those points.

Cells by kind
=============

``make cell-kinds`` (``scripts/cell_kinds.py``) sorts the cells of the routed
DEF by kind and sums their area from the kit's LEF. The core is the extent of
the rows, 311.04 x 153.36 um (47,701.1 um\ :sup:`2`); utilization counts
functional cells, taps, end caps and macros over it, then adds spares, decap
and filler. Route5 is the ``make final`` build of a clean checkout of commit
72d26fa (release 1.1), route6 the build of the release run below; both were
counted on 2026-12-22.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - 1.1 cells
     - 1.1 area, um\ :sup:`2`
     - 1.2 cells
     - 1.2 area, um\ :sup:`2`
   * - functional
     - 73,811
     - 11,846.5
     - 74,128
     - 11,876.3
   * - spare (82 clusters, tie cells included)
     - 0
     - 0
     - 1,148
     - 145.9
   * - decap
     - 0
     - 0
     - 73,800
     - 17,901.5
   * - tap / end cap
     - 1,753 / 4,642
     - 51.1 / 135.4
     - 1,753 / 4,642
     - 51.1 / 135.4
   * - filler
     - 655,927
     - 18,822.5
     - 36,107
     - 745.4
   * - SRAM macros
     - 11
     - 14,395.9
     - 11
     - 14,395.9
   * - utilization: functional, taps, end caps, macros
     - 55.4%
     -
     - 55.5%
     -
   * - with spares / with spares and decap
     - 55.4% / 55.4%
     -
     - 55.8% / 93.3%
     -
   * - with filler too
     - 94.9%
     -
     - 94.9%
     -

Of the 317 more functional cells of 1.2, 52 are hold buffers; the rest were
not sorted further. The 5.1% of the core that even the filler leaves is
neither row nor macro: the space between the macros and the rows around
them. The sign-off command's ``placed_cells`` and ``cell_area_um2``
count functional and spare cells (75,276 and 12,022.2 um\ :sup:`2`) and
leave out taps, end caps, decap and filler; its utilization, 55.8%, is the
second step above.

Worst paths
===========

``make reports`` on route6 (the build of the working tree of commit 5b70768,
equal byte for byte to signoff-6's layout), the excerpt of run record 009::

  setup SS    +23.3  g_lane[3].u_lane.s2_above[0]/QN -> g_lane[3].u_lane.s3_vsum[14]/D  depth 17  (255,83)-(255,86)
  setup SS    +26.8  g_lane[0].u_lane.s6_low[4]/QN -> g_lane[0].u_lane.s7_end[7]/D  depth 23  (108,144)-(125,149)
  setup SS    +33.8  g_lane[3].u_lane.s2_above[0]/QN -> g_lane[3].u_lane.s3_vsum[15]/D  depth 16  (255,83)-(254,87)
  setup SS    +38.0  g_lane[0].u_lane.s2_cur[0]/QN -> g_lane[0].u_lane.s3_vsum[14]/D  depth 16  (233,89)-(231,92)
  setup SS    +39.4  g_lane[1].u_lane.s2_vblend[0]/QN -> g_lane[1].u_lane.s3_vsum[14]/D  depth 20  (188,90)-(224,77)
  hold FF      +9.9  u_raster_rd.g_chroma/QN -> u_tmpl.last_key[5]/SI  depth 0  (178,17)-(180,16)
  hold FF     +10.2  u_stager.sb_start_x[2]/QN -> u_offset.job_x[3]/SI  depth 0  (83,105)-(88,105)
  hold FF     +10.3  u_axi_wr.axi_wdata[37]/QN -> u_axi_wr.skid_data[1][106]/SI  depth 0  (311,109)-(309,109)
  hold FF     +10.4  u_axi_wr.skid_data[2][112]/QN -> u_axi_wr.skid_data[1][112]/SI  depth 0  (304,98)-(305,98)
  hold FF     +10.5  u_axi_wr.axi_bready/QN -> u_axi_wr.axi_wdata[114]/SI  depth 0  (311,93)-(312,92)
  shift setup SS  +363.6  u_regs.cmd_kind[0]/QN -> u_frame.frame[120]/D  depth 9  (180,112)-(163,113)
  shift setup SS  +415.3  u_regs.cmd_kind[0]/QN -> u_frame.frame[110]/D  depth 10  (180,112)-(213,92)
  shift setup SS  +420.7  u_regs.cmd_kind[0]/QN -> u_frame.frame[119]/D  depth 9  (180,112)-(199,105)

What changed against route5:

- func and bist setup at SS: still the lanes' vertical sums and seam blends.
  The worst moved from lane 1's seam blend (+31.7 ps) to lane 3's vertical
  sum (+23.3 ps), 17 cells deep within 3 by 6 um, so the adders set it. The
  sign-off run reads +32.2 ps.
- hold at FF: ``lf_valid`` into ``u_clkrst`` no longer leads. Its path into
  ``u_clkrst.lf_seen`` leaves +12.1 ps after the swap of ``input5522`` and
  ``rebuffer1`` (+5.2 ps before it). Scan hops without a cell between the
  flops now lead, from +9.9 ps, and the sign-off run's worst is the address
  pin of template bank 3 at +9.2 ps.
- shift setup at SS: the ``pclk`` to ``clk`` crossing from
  ``u_regs.cmd_kind[0]`` into the frame copy still sets it, +363.6 ps here and
  +381.9 ps in the sign-off run, 28 ps less than on route5, with 0.38 ns of
  its 1 ns bound kept.

Release run
===========

``make release`` on a clean checkout of commit 051d670, which adds the record
of signoff-6 to ``runs/signoff.csv``, rebuilt the layout equal byte for byte
(netlist, DEF and SPEF) and ran the whole sign-off run under the release bars
with 12 jobs in 106 minutes, beside the CI run of commit 466d0b9::

  PASS  gatesim      24 of 24 items passed, 3830 s
  PASS  power        5 of 5 items passed, 5666 s
  PASS  ir           2 of 2 items passed, 5935 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 54 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 119 figures of its report equal those of signoff-6 except the bench's RTL
simulation time (21.5 s against 16.0 s). The release run does not repeat the
own checks, ``make reports``, the BIST and shift power runs or the power runs
of partial load and idle; those come from signoff-6 and the build of the
working tree of 5b70768 named above, on the same layout.

``make release`` ran again on a clean checkout of commit 4956fad, which adds
the cells-by-kind table above and the missing target rows to this record and
``make cell-kinds`` to the Makefile, and changes no input of the layout. With
12 jobs it took 36 minutes, beside a CI run of the same commit (9 of 9
passed)::

  PASS  rtl          7 of 7 items passed, 1061 s
  PASS  drc          3 of 3 items passed, 1558 s
  PASS  mutants      2 of 2 items passed, 1827 s
  PASS  power        5 of 5 items passed, 1871 s
  PASS  ir           2 of 2 items passed, 1982 s
  PASS  faults       4 of 4 items passed, 12 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS owr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its 16 figures equal those of signoff-6 in ``runs/signoff.csv`` (setup slack
0.032226 ns, hold slack 0.009232 ns, 87.5174 mW, 615,374 um of wire). Its DEF
and SPEF are equal byte for byte to those of a ``make final`` build of commit
1b47f33 made the same day (DEF SHA-256 ``696a67c652af69e8``, SPEF
``e8ed3015092b9c5c``, first 16 digits); the cells-by-kind table counts that
layout. Its rtl check left 108 of 48,520 compare points to random cycles,
against 564 in signoff-6, so the number that the check proves varies from run
to run and those points are not proved.

Release 1.1 stays buildable from its commit: ``make final`` on a clean
checkout of 72d26fa rebuilt route5 with 73,811 functional cells and 765,677
vias, as in signoff-5. Release 1.0 was not rebuilt for this record.

Unchecked and open
==================

No dynamic drop analysis was run, so the decap figures give stored charge,
not the droop they hold. The decap capacitance comes from circuit simulation
of the kit's extracted netlists and is not in any Liberty view. The spare
flops have no scan input and join no chain. The SRAM timing and power remain
estimates, and DRC ran on the windows that the sign-off command draws.
