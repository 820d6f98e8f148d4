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
to `doc/layout.png`), shows the routed layout of run route4 on the frozen
outline of 315.36 x 157.68 um: the ten 256x128 macros stand along the south
edge, stripe banks S0 to S5 and template banks T0 to T3 from west to east, and
the 256x32 offset store sits above the joint of S5 and T0.

## Targets and results

The figures come from the route4 release build: a clean checkout of commit
ab6e0a9 (the RTL of commit 95584a9), built to GDS and the hand-off views, with
the own checks of `make signoff` and the power runs beside its whole sign-off
run (run signoff-3 in run record "007 Closure, partial-load gate and
release"). That whole run failed its gate simulation check and was stopped
before its power, IR, goals, faults and record checks, so the sign-off figures
that only those give are named open below and the design is not signed off.
The timing tables come from `make reports` on that build; the
BIST power and the shift power and IR drop come from the power targets on the
build of commit 2e2d04d, whose netlist, DEF and database are equal byte for
byte. SRAM power rests on the specification's estimates of 3.5 mW per 256x128
and 1.5 mW per 256x32 macro, because the kit's macros have a typical view
only.

| Target (from the requirements) | Measured on route4 | Source | Met |
|---|---|---|---|
| clk 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, in func, shift and bist | +28.2 ps at func SS in `make reports` (flow extraction, one mode and corner a session); the sign-off slack check passed in every mode and corner in runs signoff-2 and signoff-3 | `make reports`, sign-off slack | yes |
| hold at SS, TT and FF with 8 ps uncertainty | +7.8 ps at FF in `make reports`; the sign-off slack check passed (signoff-2, signoff-3) | `make reports`, sign-off slack | yes |
| PCLK 100 MHz and TCK 25 MHz, asynchronous | every crossing synchronized and bounded to one clk period | sign-off crossings and exceptions | yes |
| skew within clk at most 80 ps | 34.5 ps at SS and 28.6 ps at FF over registers and SRAM clock pins (own script, signoff-3); the sign-off clocks check passed (signoff-2, signoff-3) | sign-off clocks, skew script | yes |
| SRAM clock pins at most 30 ps ahead of their registers (specification) | 13.6 to 23.3 ps at SS, 3.5 to 14.9 ps at FF | skew script | yes |
| port budgets: stream 400 ps, AXI 550 ps, APB 4.5 ns, TAP 45%, scan 40%, in every mode | every port constrained and met in func, shift and bist in `make reports`; the sign-off sdc, constrained and clocks checks passed (signoff-2, signoff-3) | `make reports`, sign-off sdc, constrained and clocks | yes |
| modes: functional, scan shift at 100 MHz, BIST at 1.0 GHz | three modes timed at SS, TT and FF, slack check passed (signoff-2, signoff-3) | sign-off slack | yes |
| 8K60 throughput, 2.99 Gsamples/s | 3.914 Gsamples/s saturated, LANES = 4 | bench workload run | yes |
| first stripe-buffer write within 6 cycles of a beat at an idle block | 5 edges in every wake | latency bench | yes |
| about 50,000 placed standard cells (an estimate), 11 SRAM macros | 74,378 placed cells (taps and end caps included, fill not), 11 macros | own SLVT check on the routed DEF | size corrected in record 001 |
| outline 2:1 at 54% utilization | 315.36 x 157.68 um (49,726 um2), frozen; 53.8% at placement, 56% after routing | floorplan check, die-area goal | yes |
| stream on west, AXI4 on east, APB and TAP on north | 85 pins west, 221 east, 123 north, on M4 and M5 | floorplan check, views check | yes |
| signals M1 to M7, M8 and M9 power | no signal wire above M7, no router violation | sign-off routing (signoff-3) | yes |
| static IR drop 3% per rail at 1.25x full load, bumps at 50 um | not yet measured on route4 by the sign-off ir check (route3: VDD 1.55%, VSS 1.57%); route4 BIST VDD 1.36%, VSS 1.37% (`make power-bist`); shift VDD 0.81%, VSS 0.79% (own solver run) | sign-off ir, own solver | open |
| idle standard-cell power at most 15% of full load | 0.735 mW at idle (sign-off power check, signoff-3); the full-load figure of route4 is not yet measured, so the ratio is open (route3: 3.3%) | sign-off power, ratio script | open |
| partial load (4K60, 8-bit out, grain on) at most 40% of full load | not yet measured on route4 (route3: 8.77 mW, 38.7%) | sign-off power, ratio script | open |
| at least 92% of flops behind clock gates | 92.7% (14,479 of 15,612) | own check on the routed netlist | yes |
| no SRAM enable toggles while idle | no enable or clock of the 11 macros moves in 10,000 idle cycles | idle run on the routed netlist | yes |
| SLVT at most 32% of cells | 0% of 74,378 cells | own check on the routed DEF | yes |
| scan: 16 chains within one domain, longest at most 10% above the mean | 14 clk chains of 1,030 to 1,031 and 2 pclk chains of 552 flops, mean 970.6; 128 bits shift through each | scan chain check and shift bench | yes |
| BIST on all 11 macros through the test port | March C- passes on the final netlist; a stuck bit in the offset store reads as fail bit 13 alone | `make bist-tap`, bench bist run | yes |
| DRC and LVS | LVS passed; DRC passed on the 103 of 512 windows that the command draws (signoff-3) | sign-off drc and lvs | yes, DRC sampled |

## Status

**Not signed off.** No whole sign-off run of route4 has ended at this
commit. Three were started from clean builds in this pass (run record 007),
and each failed the gate simulation of the routed netlist:

* signoff-1, `make signoff` at commit 2e2d04d, shared the machine with a
  release run and CI and was stopped after gatesim failed: the workload and
  partial runs on the routed netlist gave no verdict within 20 minutes.
* signoff-2, `make signoff` at commit ab6e0a9 (`patience = 2`), shared the
  machine with a release run and was stopped after gatesim failed on the
  routed netlist's workload run alone.
* signoff-3, `make signoff` at commit ab6e0a9 with no other whole run
  beside it (an own IR run and CI shared the machine for part of it). Its
  gatesim check failed again: the routed netlist's workload run passed from
  one of its four starts and gave no verdict within 20 minutes from the other
  three, and the command then skipped the other runs on that netlist. The
  time-out still read 20 minutes with `patience = 2`. The bench's workload
  run is far longer than the 40 seconds that the command asks for, and a
  shorter frame for gate simulation is the fix still to make. The run was
  stopped before power, IR, levels, goals, faults and the record, to leave the
  machine to CI.

signoff-3's checks up to that point:

```
PASS  lock         2 of 2 items passed, 0 s
N/A   frozen       the configuration freezes nothing
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 68 s
PASS  design       14 of 14 items passed, 100 s
PASS  structure    7 of 7 items passed, 104 s
N/A   antenna      the kit has no antenna rules
PASS  bench        17 of 17 items passed, 211 s
PASS  coverage     3 of 3 items passed, 314 s
PASS  crossings    11 of 11 items passed, 356 s
PASS  equiv        6 of 6 items passed, 461 s
PASS  grid         7 of 7 items passed, 552 s
PASS  placement    4 of 4 items passed, 902 s
PASS  lvs          7 of 7 items passed, 1008 s
PASS  rtl          7 of 7 items passed, 3318 s
PASS  electrical   19 of 19 items passed, 3615 s
PASS  parasitics   3 of 3 items passed, 3617 s
PASS  slack        63 of 63 items passed, 3629 s
PASS  corners      14 of 14 items passed, 3629 s
PASS  macros       11 of 11 items passed, 4509 s
PASS  routing      6 of 6 items passed, 5531 s
PASS  exceptions   3 of 3 items passed, 5791 s
PASS  clocks       33 of 33 items passed, 5794 s
PASS  constrained  26 of 26 items passed, 5797 s
PASS  sdc          34 of 34 items passed, 5797 s
FAIL  gatesim      15 of 24 items passed, 5829 s
PASS  drc          3 of 3 items passed, 5999 s
PASS  mutants      2 of 2 items passed, 6103 s
```

Every own check passed beside signoff-3: skew, scan chains and shift,
four-state reset on the netlist, gated flops, SLVT share, SRAM enables at
idle, the gate monitors, and BIST and TAP on the netlist. The power ratio
check waits for the full-load figure of a whole run. `signoff/pending` lists
the gate simulation of the routed netlist.

Open and not checked:

* Release 1.0 is not made. `make release`, the release run against the
  record, has not been run to its end on route4 (two were started beside
  whole runs and stopped to leave those the machine), so no
  commit is tagged v1.0 yet.
* Mutants: the sign-off mutant check on the RTL and bench of this commit (run
  by `make bench` in CI at commit 0eaefb6, and the same in signoff-3) catches 28 of 30 in its main draw
  (93.3%, at least 85% needed) and 19 of 20 in its control draw (95%). The
  main draw's survivors are the back-end gate's `bist_active` term, which no
  port shows and which the monitor `make bist-gate` catches, and
  `u_scale_prep.present` stuck at 1, which changes no output because a lane
  reads a segment's slope only below the last scaling point. The control
  draw's survivor is the case match of plane 2 in `u_scale_prep` stuck at 1,
  so that a luma slope goes to the Cr table and the luma table keeps its old
  slopes; no bench run shows it yet, and a test for it is still to be
  written. Of the route3
  draw's four survivors, the resets run now catches two.
* DRC ran on the 103 of 512 windows that the sign-off command draws
  (signoff-3), not on the whole die, and the SRAMs are black boxes, since the kit draws
  no macro layout. Their timing views are typical only, so SRAM paths at SS
  and FF and every SRAM power figure are estimates.
* Shift power and the shift IR drop come from own runs, because the sign-off
  command takes activity only from a bench run, and the BIST power run uses
  a copy of the configuration with a fixed window (`doc/power.rst`).
* Partial-load power on route4 is not yet set against a full-load figure
  of route4 (route3 had 1.3 points of margin). The frame copy
  (207 flops), the template banks' write-data registers (512 flops) and the
  pclk register file still clock without a gate of their own, for about
  0.9 mW at partial load (`doc/power.rst`).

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
| `make bist-tap`, `make power`, `make sram-idle`, `make skew`, `make scan-shift`, `make gate-counters`, `make bist-gate` | one of the own checks (see `tests/README.rst`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds` | one stage and those before it; a stage is redone only when the content of its inputs changes |

Build outputs go to `build/`, which you may link to a folder elsewhere. The
documents are in `doc/`: the specification, the interface (ports, registers
and the outcome wherever two requests meet), the design review, the
integration notes, the hand-off timing and the power and IR report. `runs/`
holds the table of layout runs and a record of each run that decided
something.
