# Adare-OWR output writer

Adare-OWR takes reconstructed AV1 samples from a decoder core's loop filter in
superblock order, tile by tile, adds film grain bit exact to the AV1
specification (section 7.18.3), crops each frame to its conformance window and
writes it to memory in raster order as 8-bit, P010 or packed 10-bit over a
128-bit AXI4 write manager. It is one flat block, `owr`, on ASAP7 at 1.0 GHz,
with four grain lanes, eleven SRAM macros, an APB register file, a memory BIST
and an IEEE 1149.1 test port.

![Placed and routed layout](doc/layout.png)

The picture, drawn by `flow/picture.tcl` (`make build/layout/final.png`, copied
to `doc/layout.png`), shows route6p, the routed layout of release 1.3 built in
run signoff-9, on the frozen outline of 315.36 x 157.68 um: the ten 256x128
macros stand along the south edge, stripe banks S0 to S5 and template banks T0
to T3 from west to east, and the 256x32 offset store sits above the joint of
S5 and T0. Decap cells fill the free row space, and 82 clusters of spare cells
stand among the logic, as `doc/spares.png` shows (`make spare-map`, with the
map in `doc/spare_map.csv` and the description in `doc/spares.rst`). Route6p
is route6, the layout of release 1.2, with a metal patch through four of the
spare cells, which `doc/patch_1_3.png` shows with the rerouted nets
(`make patch-picture`).

## Targets and results

**Signed off, release 1.3.** Run signoff-9, `make signoff` on a clean
checkout of commit 87a9fde with `build/` linked to an empty folder, rebuilt
route6 of release 1.2 from commit 4956fad (equal byte for byte to its
recorded DEF), applied the metal patch, and ended with SIGNOFF PASS (30
checks passed, frozen among them; antenna, rebuilt, levels and record had
nothing to judge) and every own check passing. Its record equals that of
signoff-8, committed at 87a9fde. The release run of 1.3, `make release` on a
clean checkout of the commit that holds this record and run record 011, ran at
commit c7a6b4b and ended with SIGNOFF PASS under the release bars (31 checks passed, the record check's 18 among them, frozen 15 of 15). The table gives the figures of signoff-9 and of the own checks beside
it (run record "011 Release 1.3: a metal revision on the base layers of 1.2").
The timing tables of the hand-off come from `make reports` on a build of the
working tree of commit 76bafbd whose DEF is equal byte for byte to that of
signoff-9. The BIST and shift power figures of `doc/power.rst` are those of
route6 (release 1.2), since the patch changes 15 nets of pclk and tck and no
clk path. SRAM power rests on the specification's estimates of 3.5 mW per
256x128 and 1.5 mW per 256x32 macro, because the kit's macros have a typical
view only.

| Target (from the requirements) | Measured on route6p (release 1.3) | Source | Met |
|---|---|---|---|
| clk 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, in func, shift and bist | +32.2 ps at func and bist SS, +381.9 ps at shift SS (sign-off slack, 63 items); +23.3 ps at func SS in `make reports` with the flow's extraction | sign-off slack, `make reports` | yes |
| hold at SS, TT and FF with 8 ps uncertainty | +9.2 ps at FF (an SRAM address pin, every mode), +24.2 ps at SS (sign-off slack); +9.9 ps at FF in `make reports` | sign-off slack, `make reports` | yes |
| PCLK 100 MHz and TCK 25 MHz, asynchronous | every crossing synchronized and bounded to one clk period | sign-off crossings and exceptions | yes |
| skew within clk at most 80 ps | 52.6 ps, port skew 20.9 ps (sign-off clocks); 54.7 ps at SS and 28.7 ps at FF over registers and SRAM clock pins (skew script) | sign-off clocks, skew script | yes |
| SRAM clock pins at most 30 ps ahead of their registers (specification) | 2.2 to 21.5 ps at SS, -0.2 to 8.9 ps at FF | skew script | yes |
| port budgets: stream 400 ps, AXI 550 ps, APB 4.5 ns, TAP 45%, scan 40%, in every mode | every port constrained and met in func, shift and bist | sign-off sdc (34 items), constrained and clocks | yes |
| modes: functional, scan shift at 100 MHz, BIST at 1.0 GHz | three modes timed at SS, TT and FF | sign-off slack and corners | yes |
| 8K60 throughput, 2.99 Gsamples/s | 3.914 Gsamples/s saturated over a 7680 x 64 frame, LANES = 4 | bench workload run, sign-off goal | yes |
| first stripe-buffer write within 6 cycles of a beat at an idle block | 5 edges in every wake | latency bench | yes |
| about 50,000 placed standard cells (an estimate), 11 SRAM macros | 75,276 placed cells (74,132 functional, 4 of them used spares, and 1,144 spare and tie cells; taps, end caps, fill and decap not counted), 11 macros | sign-off placement figures | size corrected in record 001 |
| outline 2:1 at 54% utilization | 315.36 x 157.68 um (49,726 um2), frozen; 55.8% after routing | floorplan check, die-area goal | yes |
| stream on west, AXI4 on east, APB and TAP on north | 85 pins west, 221 east, 123 north, on M4 and M5 | floorplan check, views check | yes |
| signals M1 to M7, M8 and M9 power | no signal wire above M7, no router violation | sign-off routing | yes |
| static IR drop 3% per rail at 1.25x full load, bumps at 50 um | full load VDD 1.47% (9.3 mV), VSS 1.54% (9.7 mV), so 1.84% and 1.92% at 1.25 times; BIST VDD 1.33%, VSS 1.29%; shift VDD 0.82%, VSS 0.79% (own solver) | sign-off ir, own solver | yes |
| idle standard-cell power at most 15% of full load | 0.622 mW against 19.713 mW, 3.2% | sign-off power, ratio script | yes |
| partial load (4K60, 8-bit out, grain on) at most 40% of full load | 6.272 mW, 31.8% | sign-off power, ratio script | yes |
| at least 92% of flops behind clock gates | 99.1% (15,477 of 15,612) | own check on the routed netlist | yes |
| no SRAM enable toggles while idle | no enable or clock of the 11 macros moves in 10,000 idle cycles | idle run on the routed netlist | yes |
| SLVT at most 32% of cells | 0% of 74,136 cells (the functional cells, the four used spares and the four tie cells that feed logic), and of the other 1,140 spare cells | own check on the routed DEF | yes |
| scan: 16 chains within one domain, longest at most 10% above the mean | 14 clk chains of 1,030 to 1,031 and 2 pclk chains of 552 flops, mean 970.6; 128 bits shift through each | scan chain check and shift bench | yes |
| BIST on all 11 macros through the test port | March C- passes on the final netlist; a stuck bit in the offset store reads as fail bit 13 alone | `make bist-tap`, sign-off gate simulation | yes |
| DRC and LVS | LVS passed; DRC passed on the 103 of 512 windows that the command draws | sign-off drc and lvs | yes, DRC sampled |

Full-load power is 87.52 mW at SS, of which 67.80 mW is the SRAM estimate.

Release 1.3 has targets of its own (run record 011). The `[frozen]` section of
`signoff/owr.toml` starts from route6 as `make base` rebuilds it, keeps base
layers, pins, pin order, outline, ports and clock tree, holds M5 to M9 and V5
to V8, and lists no `except`.

| Target of release 1.3 | 1.2 (signoff-6) | 1.3 (signoff-9) | Met |
|---|---|---|---|
| SIGNOFF PASS with `[frozen]`, every own check passing | SIGNOFF PASS, frozen not applicable | SIGNOFF PASS, frozen 15 of 15 items; own checks none failed | yes |
| no cell added, removed, moved or resized | | cells_added, cells_removed, cells_moved, cells_resized 0 (sign-off frozen) | yes |
| masks changed at most M1 to M4 and the vias below M5 | | wires of 15 nets on M1 to M4, vias V1 to V3; M5 to M9 and V5 to V8 unchanged (sign-off frozen), V4 unchanged (`scripts/def_diff.py`) | yes |
| clk setup and hold each within 5 ps of 1.2's, neither below zero; pclk, tck and shift met | +32.2 ps, +9.2 ps | +32.2 ps, +9.2 ps; shift +381.9 ps; every mode and corner met (slack 63 of 63) | yes |
| ID reads 0x4F575202 and IDCODE 0x20A7E001 on the routed netlist | 0x4F575201, 0x10A7E001 | read by `+test=apb` and `+test=tap` in the sign-off gate simulation of the routed netlist (24 of 24 runs), and by `make bist-tap` | yes |
| static IR, idle, partial and full-load power within 2% of 1.2's | VDD 1.47%, VSS 1.54%; full 87.517 mW, idle 0.622 mW, partial 6.272 mW | VDD 1.47%, VSS 1.54%; full 87.518 mW (+0.0003%), idle 0.622 mW, partial 6.272 mW | yes |

Release 1.2's targets are met again:

| Target of release 1.2 | 1.1 (signoff-5) | 1.2 (signoff-6) | 1.3 (signoff-9) | Met |
|---|---|---|---|---|
| spare gates and flops at least 1% of the functional standard cells | none | 984 of 74,128, 1.33% (82 clusters) | 980 free of 74,132, 1.32% (4 used) | yes |
| every functional cell within 30 um of a complete spare cluster | none | 18.9 um at worst | 25.1 um at worst, to the 79 clusters that are complete and unused; AO22 23.6 um, other kinds 17.2 to 18.6 um, to any free spare of the kind | yes |
| decap over at least half of the logic band's free row area | 0% | 96.0% (11,888 of 12,381 um2); channels 96.0% | 96.0%; channels 96.0% | yes |
| hold margin of 1.1 kept (+4.9 ps at FF, `lf_valid` into `u_clkrst`) | +4.9 ps | +9.2 ps at FF (an SRAM address pin); `lf_valid` into `u_clkrst.lf_seen` +11.4 ps (bist FF) | +9.2 ps at FF, the same pin | yes |
| outline 315.36 x 157.68 um at 54%, 56% after routing | 55.4% | 55.8% after routing | 55.8% | yes |
| setup and hold slack of clk each at most 10 ps below 1.1's, neither below zero | +37.1 ps, +4.9 ps | +32.2 ps (4.9 ps below), +9.2 ps | +32.2 ps, +9.2 ps | yes |
| idle standard-cell power below 0.735 mW, leakage of spares and decap counted | 0.630 mW | 0.623 mW (0.622 mW from the idle power run, spares in it, and 1.1 uW decap leakage at SS from `make decap-capacitance`) | 0.623 mW with the decap leakage | yes |
| static IR drop at full load at most 0.1 points above 1.1's on either rail | VDD 1.48%, VSS 1.54% | VDD 1.47%, VSS 1.54% | VDD 1.47%, VSS 1.54% | yes |
| no router violation, no DRC marker of a judged rule in the windows drawn | none; none in 103 of 512 windows | none; none in 103 of 512 windows | none; none in 103 of 512 windows | yes |

The decap cells hold an estimated 252.6 pF at SS (291.0 pF at TT), from
circuit simulation of the kit's decap netlists, against 220.5 pF that full
load switches per cycle (P / (V<sup>2</sup> f) at SS, SRAM estimate included)
and 49.7 pF for the standard cells alone (`doc/spares.rst`).

Release 1.1's targets against release 1.0 are met again:

| Target of release 1.1 | 1.0 (signoff-4) | 1.1 (signoff-5) | 1.2 (signoff-6) | 1.3 (signoff-9) | Met |
|---|---|---|---|---|---|
| at least 98% of flops behind a clock gate | 92.7% | 99.1% | 99.1% | 99.1% | yes |
| partial-load standard-cell power at most 34% of full load | 36.4% | 32.1% | 31.8% | 31.8% | yes |
| idle standard-cell power below 0.735 mW | 0.735 mW | 0.630 mW | 0.622 mW | 0.622 mW | yes |
| setup and hold slack of clk at most 20 ps below 1.0's | +34.7 ps, +6.0 ps | +37.1 ps, +4.9 ps | +32.2 ps, +9.2 ps | +32.2 ps, +9.2 ps | yes |

## Releases

Each release builds from its own commit: check it out, link `build/` to an
empty folder and run `make signoff`. A metal revision also builds its base
release's routed layout from that release's commit (`make base`), so its
clone needs the base commit in its history.

| Release | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 5ee0b53 (layout from the RTL of 95584a9) | run signoff-4, `make signoff` at eff4b04; release run `make release` at 5ee0b53, SIGNOFF PASS (run record 008) | first signed-off design |
| 1.1 | 72d26fa (layout route5 from the RTL of 8de50e8) | run signoff-5, `make signoff` at 8f8e786; release run `make release` at 72d26fa, SIGNOFF PASS (run record 009) | clock gates on the frame copy, on the SRAM wrappers' write data and on four pclk register groups; gate counters extended to them; no port behaves differently |
| 1.2 | 4956fad (layout route6 from the RTL of 8de50e8) | run signoff-6, `make signoff` at 5b70768; release runs `make release` at 051d670 and at 4956fad, SIGNOFF PASS (run record 010) | 82 spare cell clusters and decap in the free row space; hold of the port paths under 10 ps at FF raised by threshold-voltage swaps; no RTL change |
| 1.3 | c7a6b4b (layout route6p: route6 of 4956fad with the metal patch `flow/patch_1_3.tcl`) | run signoff-9, `make signoff` at 87a9fde; release run `make release` at c7a6b4b, SIGNOFF PASS (run record 011) | a metal revision on the base layers of 1.2: ID 0x4F575202 and IDCODE 0x20A7E001 through four spare cells, 15 nets rerouted on M1 to M4, no cell added, removed, moved or resized |

## Status

Closed: the whole sign-off run and every own check pass at commit 87a9fde
(signoff-9), and the release run passes at commit c7a6b4b. The pending list is
empty. Two earlier runs on the same layout passed the whole sign-off run with
the same figures but failed an own check each: in signoff-7 (commit 76bafbd)
the idle and partial power runs stopped on a race of two makes over the base
stamp, fixed in d1f5e0e, and in signoff-8 (commit d1f5e0e) the power ratio
script stopped on the frozen start's DEF among the report's inputs, fixed in
85aa68b. `make final` on a clean
checkout of 4956fad rebuilds route6 of release 1.2 (its DEF equal byte for
byte to the recorded one, 696a67c652af69e8...), as `make base` does inside
every build of release 1.3. Releases 1.0 and 1.1 were not rebuilt in release
1.3's runs.

Open, or checked only in part:

* DRC ran on the 103 of 512 windows that the sign-off command draws, not on
  the whole die, and 78,783 markers in 16 rules that stock blocks break too
  were not judged. The SRAMs are black boxes, since the kit draws no macro
  layout. Their timing views are typical only, so SRAM paths at SS and FF and
  every SRAM power figure are estimates. The worst hold path of release 1.2
  ends at an SRAM address pin (+9.2 ps at FF), so it is an estimate too.
* The rtl check's equivalence of the routed netlist with the RTL is not a
  full proof: 106 of 48,520 compare points rest on 20,000 random cycles in
  signoff-9 (106 in signoff-7, 106 in signoff-8, 564 in signoff-6), so the number proved varies
  from run to run. The equiv check proves route6p's netlist equal to the
  synthesized netlist of the new RTL in every run. `make equivalence`
  (placed netlist of this commit's own flow against the RTL) was not run on
  the patch, since the patch is not placed by that flow.
* Mutants: the sign-off mutant check catches 28 of 30 in its main draw
  (93.3%) and 19 of 20 in its control draw (95%), with the survivors of
  releases 1.0 and 1.1. The main draw's survivors are the back-end gate's
  `bist_active` term, which no port shows and which the monitor
  `make bist-gate` catches, and `u_scale_prep.present` stuck at 1, which
  changes no output because a lane reads a segment's slope only below the
  last scaling point. The control draw's survivor is the case match of plane
  2 in `u_scale_prep` stuck at 1. It also writes the luma and Cb slopes into
  the Cr table, but plane 2 comes last and rewrites all nine of its segments,
  and no superblock is taken until the slopes are done, so no output changes
  either.
* Two more mutants would survive by reasoning, though the sign-off draw does
  not hold them and they were not run: the pclk reset synchronizer's first
  stage without its reset, which releases the pclk reset one edge early, and a first-stage reset value of 1 in a clk-side
  synchronizer, which passes a one-cycle pulse after reset. The locked bench
  checks neither the release edge nor the first cycle after reset, so it
  lacks the tests that would catch them.
* The open-cycle counters of the root and branch gates and the check that
  BIST holds the root gate open are own monitors on the RTL
  (`make gate-counters`, `make bist-gate`), outside the locked bench, which
  has no assertion of either.
* Partial load keeps 2.2 points below release 1.1's target of 34% (31.8%).
* Shift power and the shift IR drop come from own runs, because the sign-off
  command takes activity only from a bench run, and the BIST power run uses
  a copy of the configuration with a fixed window (`doc/power.rst`).
* The full-load window is the paced 3840 x 64 frame (125 us). Its fill and
  drain are a larger share than in the 248 us window of route3.
* Still without a gate of their own: 26 flops on clk (the ungated wake group
  and clk-side synchronizers), 66 on pclk (38 in the register file: bus
  inputs, response, interrupt, command state, clear mask, interrupt enables
  and template address; 26 of the crossings' handshake and synchronizers; the
  reset synchronizer's 2) and 43 on tck. The shift-mode crossing from the
  command register into the frame copy keeps +381.9 ps (0.38 ns of its 1 ns
  bound), 28 ps less than on route5.
* Spare cells and decap: no dynamic drop analysis was run, so the decap
  figures give stored charge, not the droop that it holds. The decap
  capacitance (252.6 pF at SS) and leakage (about 1.1 uW) come from circuit
  simulation of the kit's netlists, since the Liberty has no decap view, and
  the leakage is not in the sign-off power figures. The spare flops have no
  scan input and join no chain. The spare map must be written again
  (`make spare-map`) whenever the layout is rebuilt.
* Clock skew within clk is 52.6 ps (sign-off clocks), as on route6. The rise
  from 39.1 ps on route5 is traced in run record 011 to the SRAM tap step,
  which hung the clock buffers of stripe banks 0 and 1 on a BUFx4 sized for
  one load. Its fix needs a larger buffer, so it waits for a base-layer
  release, and it was not tried on a built layout.
* The metal patch: the stage keeps every other net's wires by marking them
  `dont_touch` during the route, which the router respected here; the
  sign-off frozen check and `scripts/def_diff.py` confirm it after each run,
  and the stage fails if a wire or via from V4 up changed. The DRC windows
  that the sign-off command draws were not chosen to cover the 15 rerouted
  nets, which the router finished with no violation. The BIST and shift power
  runs and the shift IR of `doc/power.rst` were not repeated on route6p,
  whose clk logic and wires equal route6's. `make base` and `make cone-diff`
  need commit 4956fad in the clone's history, so a shallow clone fails them.
* The patch's four compare points were found by `make cone-diff`, whose
  other 39,255 points are equal in structure or proved equal by z3. The
  random vectors of that script alone did not find the ID read path, because
  it needs word address 0; z3 did.

## Using the repository

You need the installed tools that `tools/README.rst` lists, with their
versions and the step each one runs, the ASAP7 platform of the OpenROAD flow
scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. The test command is `make ci`, which `.ci/run` calls after installing
what it needs.

| Command | What it does |
|---|---|
| `make ci` | bench on the RTL, synthesis, layout through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan and scan check, the own checks' bad inputs, the four-state reset bench and the first-write latency bench |
| `make signoff` | every stage to GDS and the hand-off views, then the whole sign-off run with `--record`, and beside it the idle and partial power runs and the own checks (skew, scan chains, scan shift, four-state reset on the netlist, gated flops, SLVT share, SRAM enables at idle, gate monitors, BIST and TAP on the netlist, power ratio); it passes only on SIGNOFF PASS with every own check passing. |
| `make release` | the release run: the whole sign-off run again with the release bars, against the committed record; it writes no record |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and the SDC of each mode, in `build/layout/views`, checked against each other |
| `make reports` | timing of func, shift and bist at SS, TT and FF with the tables of `doc/handoff.rst` and the worst paths |
| `make power-bist power-shift power-report ir-report power-doc` | power and IR drop by mode, class and unit for `doc/power.rst` |
| `make spare-map`, `make decap-capacitance`, `make cell-kinds` | the spare map and its picture from the routed DEF, the decap cells' capacitance and leakage by circuit simulation, for `doc/spares.rst`, and the routed DEF's cells by kind with utilization with and without spares and decap |
| `make bist-tap`, `make power`, `make sram-idle`, `make skew`, `make scan-shift`, `make gate-counters`, `make bist-gate` | one of the own checks (see `tests/README.rst`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds` | one stage and those before it; a stage is redone only when the content of its inputs changes. In release 1.3, `make final` is the metal patch of release 1.2's routed layout, and `make final BASE_COMMIT=` finishes the layout from this commit's own routing instead |
| `make base` | release 1.2's routed layout (route6), rebuilt by `make final` in an export of commit 4956fad under `build/base/src` and held to its recorded DEF SHA-256; the clone needs that commit in its history |
| `make cone-diff`, `make patch-cases`, `make patch-picture` | the compare points whose cones differ between 1.2's netlist and this one, the patch stage stopping on three bad edits, and the pictures of the patch in `doc/patch_1_3*.png` |

Build outputs go to `build/`, which you may link to a folder elsewhere. The
documents are in `doc/`: the specification, the interface (ports, registers
and the outcome wherever two requests meet), the design review, the
integration notes, the hand-off timing, the power and IR report, and the
spare cells and decap (`doc/spares.rst`). `runs/`
holds the table of layout runs and a record of each run that decided
something.
