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
to `doc/layout.png`), shows route8, the routed layout of release 1.5 (its DEF
equal byte for byte to that of run signoff-15), on the frozen outline of
315.36 x 157.68 um: the ten 256x128 macros stand along the south edge, stripe
banks S0 to S5 and template banks T0 to T3 from west to east, and the 256x32
offset store sits above the joint of S5 and T0. Decap cells fill the free row
space, and 85 clusters of spare cells stand among the logic, as
`doc/spares.png` shows (`make spare-map`, with the map in `doc/spare_map.csv`
and the description in `doc/spares.rst`).

## Targets and results

**Signed off, release 1.5.** Run signoff-15, `make signoff` on a clean
checkout of commit d8dac15 with `build/` linked to an empty folder, built
route8 from synthesis to GDS and the views and ended with SIGNOFF PASS (29
checks passed; frozen, antenna, rebuilt, levels and record had nothing to
judge) and every own check passing, in 44 minutes. Its record is committed in
`runs/signoff.csv`. The release run of 1.5, `make release` on a clean
checkout of commit c695d66, which holds that record and run record 013,
ended with SIGNOFF PASS under the release bars (30 checks passed, the record
check's 18 among them) in 39 minutes. The table gives the figures of
signoff-15 and of the own checks beside it (run record "013 Release 1.5: BIST
over a partly stored superblock"). The timing tables of the hand-off come
from `make reports` on a working-tree build whose DEF, netlist and SPEF are
equal byte for byte to those of signoff-15, and `doc/power.rst` from the
power folders of signoff-15. SRAM power rests on the specification's
estimates of 3.5 mW per 256x128 and 1.5 mW per 256x32 macro, because the
kit's macros have a typical view only.

| Target (from the requirements) | Measured on route8 (release 1.5) | Source | Met |
|---|---|---|---|
| clk 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, in func, shift and bist | +47.5 ps at func and bist SS, +334.3 ps at shift SS (sign-off slack, 63 items); +38.0 ps at func SS in `make reports` with the flow's extraction | sign-off slack, `make reports` | yes |
| hold at SS, TT and FF with 8 ps uncertainty | +9.3 ps at FF (a scan hop in the AXI manager, every mode), +29.5 ps at SS (sign-off slack); +9.5 ps at FF in `make reports` | sign-off slack, `make reports` | yes |
| PCLK 100 MHz and TCK 25 MHz, asynchronous | every crossing synchronized and bounded to one clk period | sign-off crossings and exceptions | yes |
| skew within clk at most 80 ps | 42.4 ps, port skew 11.6 ps (sign-off clocks); 55.5 ps at SS and 33.4 ps at FF over registers and SRAM clock pins (skew script) | sign-off clocks, skew script | yes |
| SRAM clock pins at most 30 ps ahead of their registers (specification) | 8.6 to 27.4 ps at SS, 1.7 to 12.8 ps at FF | skew script | yes |
| port budgets: stream 400 ps, AXI 550 ps, APB 4.5 ns, TAP 45% in every mode; scan 40% (the project's own budget) | every port constrained and met in func, shift and bist, except `scan_en` and `scan_mode`, which every mode holds by case analysis: they are static in each timed mode and not timed, and must switch only while clk and pclk are stopped | sign-off sdc (34 items), constrained and clocks | yes; the scan controls' budget is not timed |
| modes: functional, scan shift at 100 MHz, BIST at 1.0 GHz | three modes timed at SS, TT and FF | sign-off slack and corners | yes |
| 8K60 throughput, 2.99 Gsamples/s | 3.913 Gsamples/s saturated over a 7680 x 64 frame, LANES = 4 | bench workload run, sign-off goal | yes |
| first stripe-buffer write within 6 cycles of a beat at an idle block | 5 edges in every wake | latency bench | yes |
| about 50,000 placed standard cells (an estimate), 11 SRAM macros | 75,657 placed cells (74,467 functional and 1,190 spare and tie cells; taps, end caps, fill and decap not counted), 11 macros | sign-off placement figures | size corrected in record 001 |
| outline 2:1 at 54% utilization | 315.36 x 157.68 um (49,726 um2), frozen; 55.9% after routing | floorplan check, die-area goal | yes |
| stream on west, AXI4 on east, APB and TAP on north | 85 pins west, 221 east, 123 north, on M4 and M5 | floorplan check, views check | yes |
| signals M1 to M7, M8 and M9 power | no signal wire above M7, no router violation | sign-off routing | yes |
| static IR drop 3% per rail at 1.25x full load, bumps at 50 um | full load VDD 1.49% (9.4 mV), VSS 1.48% (9.3 mV), so 1.86% and 1.85% at 1.25 times; BIST VDD 1.37%, VSS 1.29%; shift VDD 0.81%, VSS 0.79% (own solver) | sign-off ir, own solver | yes |
| idle standard-cell power at most 15% of full load | 0.624 mW against 20.031 mW, 3.1% | sign-off power, ratio script | yes |
| partial load (4K60, 8-bit out, grain on) at most 40% of full load | 6.522 mW, 32.6% | sign-off power, ratio script | yes |
| at least 92% of flops behind clock gates | 99.1% (15,526 of 15,661) | own check on the routed netlist | yes |
| no SRAM enable toggles while idle | no enable or clock of the 11 macros moves in 10,000 idle cycles | idle run on the routed netlist | yes |
| SLVT at most 32% of cells | 0% of the 74,467 functional cells, and of the 1,190 spare and tie cells | own check on the routed DEF | yes |
| scan: 16 chains within one domain, longest at most 10% above the mean | 14 clk chains of 1,033 to 1,034 and 2 pclk chains of 552 flops, mean 973.7; 128 bits shift through each | scan chain check and shift bench | yes |
| BIST on all 11 macros through the test port | March C- passes on the final netlist; a stuck bit in the offset store reads as fail bit 13 alone | `make bist-tap`, sign-off gate simulation | yes |
| DRC and LVS | LVS passed; DRC passed on the 103 of 512 windows that the command draws | sign-off drc and lvs | yes, DRC sampled |

Full-load power is 87.71 mW at SS, of which 67.68 mW is the SRAM estimate.

Release 1.5 mends one fault of 1.4 in the RTL (design review DR26). Its
target is the rule of the specification's frame sequence that 1.4 broke, with
the first-write latency and the throughput of 1.4 kept:

| Target of release 1.5 | 1.4 | 1.5 (signoff-15) | Met |
|---|---|---|---|
| a BIST request waits while the stripe buffer holds any part of a superblock, before or after START, with or without a request pending when the previous frame ends, and no streamed data is lost | the run starts over the stored beats and the frame's first rows are written as BIST background (four cases of `+test=bist` fail) | the four cases pass on the RTL and in the gate simulation of the synthesized and routed netlists; 15 BIST runs read 0x0006 | yes |
| first stripe-buffer write at an idle block | 5 edges | 5 edges in every wake | yes |
| saturated throughput over the 7680 x 64 frame | 3.913 Gsamples/s | 3.913 Gsamples/s | yes |
| SIGNOFF PASS with every own check passing | SIGNOFF PASS (signoff-14) | SIGNOFF PASS, 29 checks; own checks none failed | yes |

The targets of release 1.4 against 1.3 hold on route8:

| Target of release 1.4 | 1.3 | 1.5 (signoff-15) | Met in 1.5 |
|---|---|---|---|
| a superblock abandoned part-way (missing or second `lf_first`, either slot, before or after START) is discarded, and the frame runs in full with `STREAM_LOST` and `DONE` | the frame hangs; three superblocks wide, the offset queue overflows | the stream cases of `+test=frames` pass on the RTL and in the gate simulation of the synthesized and routed netlists (24 of 24 runs) | yes |
| a frame whose stream is lost ends once the superblocks it took are written, with `DONE` and `STREAM_LOST` | BUSY stays high until `rst_n` | the broken 192x128 and 128x64 frames end with the lost superblock unwritten, and the next frame runs in full | yes |
| `tap_tdo_en` low after `rst_n` with TCK stopped | keeps its power-up value | 0 in every sample of the four-state reset bench with `+tck_stopped`, on the RTL and on the routed netlist, and at every clk edge of `+test=frames` | yes |
| the port budget of `scan_en` and `scan_mode` timed, or listed as not timed | claimed in every mode, timed in none | listed as not timed in the integration notes and above; the flow's exception gives the same reason | listed, not timed |

Release 1.2's targets against release 1.1 were checked again on the new base
layers:

| Target of release 1.2 | 1.1 (signoff-5) | 1.2 (signoff-6) | 1.5 (signoff-15) | Met in 1.5 |
|---|---|---|---|---|
| spare gates and flops at least 1% of the functional standard cells | none | 984 of 74,128, 1.33% (82 clusters) | 1,020 of 74,467, 1.37% (85 clusters, none used) | yes |
| every functional cell within 30 um of a complete spare cluster | none | 18.9 um at worst | 18.9 um at worst; 17.1 to 18.8 um to a spare of each kind | yes |
| decap over at least half of the logic band's free row area | 0% | 96.0% (11,888 of 12,381 um2); channels 96.0% | 96.0% (11,889 of 12,384 um2); channels 95.9% | yes |
| hold margin of 1.1 kept (+4.9 ps at FF, `lf_valid` into `u_clkrst`) | +4.9 ps | +9.2 ps at FF (an SRAM address pin) | +9.3 ps at FF (a scan hop); no port hold path under 10 ps at FF, so no cell was swapped | yes |
| outline 315.36 x 157.68 um at 54%, 56% after routing | 55.4% | 55.8% after routing | 55.9% | yes |
| setup and hold slack of clk each at most 10 ps below 1.1's, neither below zero | +37.1 ps, +4.9 ps | +32.2 ps (4.9 ps below), +9.2 ps | +47.5 ps (10.4 ps above), +9.3 ps | yes |
| idle standard-cell power below 0.735 mW, leakage of spares and decap counted | 0.630 mW | 0.623 mW | 0.625 mW (0.624 mW from the idle power run, spares in it, and 1.1 uW decap leakage) | yes |
| static IR drop at full load at most 0.1 points above 1.1's on either rail | VDD 1.48%, VSS 1.54% | VDD 1.47%, VSS 1.54% | VDD 1.49%, VSS 1.48% | yes |
| no router violation, no DRC marker of a judged rule in the windows drawn | none; none in 103 of 512 windows | none; none in 103 of 512 windows | none; none in 103 of 512 windows | yes |

The decap cells hold an estimated 251.9 pF at SS (290.3 pF at TT), from
circuit simulation of the kit's decap netlists, against 221.0 pF that full
load switches per cycle (P / (V<sup>2</sup> f) at SS, SRAM estimate included)
and 50.5 pF for the standard cells alone (`doc/spares.rst`).

Release 1.1's targets against release 1.0 are met again:

| Target of release 1.1 | 1.0 (signoff-4) | 1.1 (signoff-5) | 1.2 (signoff-6) | 1.5 (signoff-15) | Met |
|---|---|---|---|---|---|
| at least 98% of flops behind a clock gate | 92.7% | 99.1% | 99.1% | 99.1% | yes |
| partial-load standard-cell power at most 34% of full load | 36.4% | 32.1% | 31.8% | 32.6% | yes |
| idle standard-cell power below 0.735 mW | 0.735 mW | 0.630 mW | 0.622 mW | 0.624 mW | yes |
| setup and hold slack of clk at most 20 ps below 1.0's | +34.7 ps, +6.0 ps | +37.1 ps, +4.9 ps | +32.2 ps, +9.2 ps | +47.5 ps, +9.3 ps | yes |

## Releases

Each release builds from its own commit: check it out, link `build/` to an
empty folder and run `make signoff`. Release 1.3, a metal revision, also
builds the routed layout of 1.2 from commit 4956fad (`make base`), so its
clone needs that commit in its history.

| Release | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 5ee0b53 (layout from the RTL of 95584a9) | run signoff-4, `make signoff` at eff4b04; release run `make release` at 5ee0b53, SIGNOFF PASS (run record 008) | first signed-off design |
| 1.1 | 72d26fa (layout route5 from the RTL of 8de50e8) | run signoff-5, `make signoff` at 8f8e786; release run `make release` at 72d26fa, SIGNOFF PASS (run record 009) | clock gates on the frame copy, on the SRAM wrappers' write data and on four pclk register groups; gate counters extended to them; no port behaves differently |
| 1.2 | 4956fad (layout route6 from the RTL of 8de50e8) | run signoff-6, `make signoff` at 5b70768; release runs `make release` at 051d670 and at 4956fad, SIGNOFF PASS (run record 010) | 82 spare cell clusters and decap in the free row space; hold of the port paths under 10 ps at FF raised by threshold-voltage swaps; no RTL change |
| 1.3 | c7a6b4b, with its last documents at f0868e0 (layout route6p: route6 of 4956fad with the metal patch `flow/patch_1_3.tcl`) | run signoff-9, `make signoff` at 87a9fde; release run `make release` at c7a6b4b, SIGNOFF PASS (run record 011) | a metal revision on the base layers of 1.2: ID 0x4F575202 and IDCODE 0x20A7E001 through four spare cells, 15 nets rerouted on M1 to M4, no cell added, removed, moved or resized |
| 1.4 | dfe4847 (layout route7 from the RTL of a1e9791) | run signoff-14, `make signoff` at 446074f; release run `make release` at dfe4847, SIGNOFF PASS (run record 012) | new base layers: a superblock is announced to the offset unit once stored, a frame whose stream breaks ends once its superblocks are written, TDO and its enable are held low while the TAP's reset is asserted; the scan controls' budget is listed as not timed; ID and IDCODE as in 1.3 |
| 1.5 | c695d66 (layout route8 from the RTL of c6c8bec) | run signoff-15, `make signoff` at d8dac15; release run `make release` at c695d66, SIGNOFF PASS (run record 013) | new base layers: the stager counts a partly stored superblock as held data, so a BIST request waits for it and the root gate stays open while it is stored; ID and IDCODE as in 1.3 |

The metal patch of release 1.3 and its tools (`flow/metal_patch.tcl`,
`flow/eco_edits.tcl`, `flow/patch_1_3.tcl`, `scripts/def_diff.py`,
`scripts/cone_diff.py`, `scripts/patch_picture.py` and their cases in
`tests/cases`) stay in the tree but are outside the build and CI of 1.5,
which needs no metal change. They run at commit f0868e0, where `make final`,
`make base`, `make cone-diff`, `make patch-cases` and `make patch-picture`
call them.

## Status

Closed: the whole sign-off run and every own check pass at commit d8dac15
(signoff-15), and the release run passes at commit c695d66. CI (`.ci/run`
with an empty HOME) passed 9 of 9 steps on a clean clone of c695d66 in 22
minutes beside the release run. CI at d8dac15 failed one of its nine steps, because three
bad-input patches of the gate monitors no longer applied to the new clock
control; commit 036a6ab writes them again, and `make check-cases` passes. The
pending list is empty. Releases 1.0 to 1.4 were not rebuilt in release 1.5's
runs.

Open, or checked only in part:

* `scan_en` and `scan_mode` are not timed in any mode (design review DR25).
  Every mode holds them by case analysis, so the integration notes require
  that they switch only while clk and pclk are stopped. Timing `scan_en` in
  shift mode needs an input budget against each chain's clock, because with
  one against clk its paths into the pclk chains fall under the 1 ns bound of
  the clk-to-pclk crossings. That was reasoned from the constraints and not
  run.
* Releases 1.4 and 1.5 read the same ID (0x4F575202) and IDCODE (0x20A7E001)
  as 1.3, so software and the test floor cannot tell the three apart.
* While a BIST request waits outside a frame, `lf_ready` is low, so a
  superblock that the source has begun can be completed only after a START.
  A source that stops for good inside a superblock holds BIST off until a
  START or a clk-domain reset. The interface specification states this; no
  case of the bench waits for it without end.
* DRC ran on the 103 of 512 windows that the sign-off command draws, not on
  the whole die, and 78,060 markers in 16 rules that stock blocks break too
  were not judged. The SRAMs are black boxes, since the kit draws no macro
  layout. Their timing views are typical only, so SRAM paths at SS and FF and
  every SRAM power figure are estimates.
* The rtl check's equivalence of the routed netlist with the RTL is not a
  full proof: 108 of 48,667 compare points rest on 20,000 random cycles in
  signoff-15 (106 in signoff-14). The equiv check proves the routed netlist
  equal to the synthesized netlist in every run, and `make equivalence`
  (placed netlist against the RTL, in CI) ends with EQUIVALENT.
* Mutants: the sign-off mutant check catches 29 of 30 in its main draw
  (96.7%) and 18 of 20 in its control draw (90%). The main draw's survivor is
  the back-end gate's `bist_active` term, which no port shows and which the
  monitor `make bist-gate` catches. The control draw's survivors are the case
  match of plane 2 in `u_scale_prep` stuck at 1, which also writes the luma
  and Cb slopes into the Cr table, but plane 2 comes last and rewrites all
  nine of its segments, and no superblock is taken until the slopes are
  done, so no output changes; and the stager's capture of a superblock's
  position and slot on every edge instead of on its last beat
  (`u_stager.sb_start_x`), which is equivalent by reasoning: the offset queue
  takes the captured values on the edge after the last beat, before a later
  capture can reach them.
* The bench's verdict line does not count a failed assertion inside the RTL.
  On a stager mutant of release 1.4 the offset queue's assertion fired and
  the simulator exited 1, but the unchanged bench printed BENCH PASS. The
  project's own make targets also require exit 0, but the cases of the
  frames run that fail on 1.3 only through that assertion (three superblocks
  wide) pass the bench's own checks.
* Two more mutants would survive by reasoning, though the sign-off draw does
  not hold them and they were not run: the pclk reset synchronizer's first
  stage without its reset, which releases the pclk reset one edge early, and
  a first-stage reset value of 1 in a clk-side synchronizer, which passes a
  one-cycle pulse after reset. The locked bench checks neither the release
  edge nor the first cycle after reset, so it lacks the tests that would
  catch them.
* The open-cycle counters of the root and branch gates and the check that
  BIST holds the root gate open are own monitors on the RTL
  (`make gate-counters`, `make bist-gate`), outside the locked bench, which
  has no assertion of either. In signoff-15 the gate counters still took the
  stager gate's work from the stager's idle, which now also counts a partly
  stored superblock; commit 0a07baf takes the gate's own enable term, and
  that monitor passed on the same RTL in the working tree, outside a
  sign-off run.
* Partial load keeps 1.4 points below release 1.1's target of 34% (32.6%),
  0.9 points higher than in release 1.4, because the root gate again stays
  open while a superblock is partly stored.
* Shift power and the shift IR drop come from own runs, because the sign-off
  command takes activity only from a bench run, and the BIST power run uses
  a copy of the configuration with a fixed window (`doc/power.rst`). Both
  ran on a working-tree build of route8, not inside a sign-off run.
* The full-load window is the paced 3840 x 64 frame (125 us). Its fill and
  drain are a larger share than in the 248 us window of route3.
* Still without a gate of their own: 26 flops on clk (the ungated wake group
  and clk-side synchronizers), 66 on pclk (38 in the register file: bus
  inputs, response, interrupt, command state, clear mask, interrupt enables
  and template address; 26 of the crossings' handshake and synchronizers; the
  reset synchronizer's 2) and 43 on tck. The shift-mode crossing from the
  command register into the frame copy keeps +334.3 ps (0.33 ns of its 1 ns
  bound).
* Spare cells and decap: no dynamic drop analysis was run, so the decap
  figures give stored charge, not the droop that it holds. The decap
  capacitance (251.9 pF at SS) and leakage (about 1.1 uW) come from circuit
  simulation of the kit's netlists, since the Liberty has no decap view, and
  the leakage is not in the sign-off power figures. The spare flops have no
  scan input and join no chain. The spare map is written again for route8
  (`make spare-map`).
* Clock skew: the sign-off clocks check reads 42.4 ps and the skew script
  55.5 ps at SS, which counts the SRAM clock pins that lead their registers by
  design, by up to 27.4 ps on route8 against the specification's 30 ps. The
  SRAM tap step's fix that run record 011 proposes (design review DR20) was
  not built, since release 1.5 takes the one mend alone, and it was not
  checked whether route8's tree has the loaded BUFx4 of route6.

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
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds` | one stage and those before it; a stage is redone only when the content of its inputs changes |

Build outputs go to `build/`, which you may link to a folder elsewhere. The
documents are in `doc/`: the specification, the interface (ports, registers
and the outcome wherever two requests meet), the design review, the
integration notes, the hand-off timing, the power and IR report, and the
spare cells and decap (`doc/spares.rst`). `runs/`
holds the table of layout runs and a record of each run that decided
something.
