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
to `doc/layout.png`), shows the routed layout of run route3 (see
`runs/index.rst`): the ten 256x128 macros stand along the south edge, stripe
banks S0 to S5 and template banks T0 to T3 from west to east, and the 256x32
offset store sits above the joint of S5 and T0.

## Targets and results

Unless a row names another run, the figures come from run route3: the RTL of
commit 7641ef7 (unchanged since) taken to GDS by the flow of commit 44a91d1,
and the whole sign-off run on it at commit b07a3b8
(`signoff run -j 12 signoff/owr.toml -D layout=build/backend/route3/final
--record`, record "006 Third routed pass and the whole sign-off run"). The
idle and partial power runs were made at commit ef862bd on the same layout,
whose inputs b07a3b8 leaves unchanged. The bench figures are from the same
run, and the first cell counts from synthesis and placement
at commit d2cc3a3 (records 001 and 002). SRAM power rests on the
specification's estimates of 3.5 mW per 256x128 and 1.5 mW per 256x32 macro,
because the kit's macros have a typical view only.

| Target (from the requirements) | Measured | Source | Met |
|---|---|---|---|
| clk 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | +35.6 ps worst slack in func, shift and bist | sign-off slack | yes |
| hold at FF with 8 ps uncertainty | +6.9 ps worst slack | sign-off slack | yes |
| skew within clk at most 80 ps | 25.9 ps (sign-off); 38.1 ps at SS and 21.7 ps at FF over registers and SRAM clock pins (own script) | sign-off clocks, skew script | yes |
| SRAM clock pins at most 30 ps ahead of their registers | 14.3 to 21.7 ps at SS, 6.2 to 12.8 ps at FF | skew script | yes |
| port budgets: stream 400 ps, AXI 550 ps, APB 4.5 ns, TAP 45% | met in every mode, port skew 10.7 ps; scan, stream and AXI ports carry delays in modes where the locked limits give none | sign-off clocks and sdc | yes, sdc items listed |
| 8K60 throughput, 2.99 Gsamples/s | 3.914 Gsamples/s saturated, LANES = 4 | bench workload run | yes |
| first stripe-buffer write within 6 cycles of a beat at an idle block | 5 edges in every wake | latency bench | yes |
| about 50,000 placed cells, 11 SRAM macros | 75,963 placed cells (taps and end caps included, fill not), 11 macros | sign-off placement | size corrected, see record 001 |
| outline 2:1 at 54% utilization | 315.36 x 157.68 um, 55.8% after routing | sign-off placement | yes (2:1), 2 points over after repair |
| signals M1 to M7, M8 and M9 power | no signal wire above M7, no router violation | sign-off routing | yes |
| static IR drop 2.4% per rail at full load (3% at 1.25x) | VDD 1.55% (9.8 mV), VSS 1.57% (9.9 mV) at the 36 bump points of each rail | sign-off ir | yes |
| idle standard-cell power at most 15% of full load | 0.75 mW against 22.70 mW, 3.3% | sign-off power on three runs, ratio script | yes |
| partial load at most 40% of full load | 8.77 mW against 22.70 mW, 38.7% | sign-off power on three runs, ratio script | yes |
| at least 92% of flops behind clock gates | 92.7% (14,479 of 15,612) | own check on the routed netlist | yes |
| no SRAM enable toggles while idle | no enable or clock of the 11 macros moves in 10,000 idle cycles | idle run on the routed netlist | yes |
| SLVT at most 32% of cells | 0% of 75,963 cells, no SLVT flop or clock cell | own check on the routed DEF | yes |
| scan: 16 chains, 14 on clk and 2 on pclk, within 10% | 16 whole chains of 552 to 1,031 flops; 128 bits shift through each on the routed netlist | scan chain check and shift bench | within 10%: no, listed |
| BIST on all 11 macros through the test port | March C- passes; a stuck bit sets only its macro's fail bit | bench bist run on RTL, synthesized and routed netlists | yes |
| DRC and LVS | LVS 7 of 7 items; DRC 3 of 3 items on 103 of 512 windows, 80,105 markers in 14 rules that stock blocks break too | sign-off drc and lvs | yes |

## Status

The design is **not signed off**: the whole sign-off run on route3 passes
every check but one, which is listed. Its verdict line:

```
SIGNOFF OPEN owr (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Closed in that run: timing in func, shift and bist at SS, TT and FF; clocks
and port skew; electrical; exceptions and constraints; placement, grid,
macros, routing, power and IR; DRC and LVS; the bench, coverage, mutants and
gate simulation of every bench run on the synthesized and routed netlists;
equivalence, structure and crossings; and every own check but the chain
balance. The record check was not applicable because the run wrote its 16
main figures to `runs/signoff.csv` (`--record`); the file is committed, so
that later runs are held within 2% of them. The same run at commit ef862bd,
before the file existed, stopped its record check with an error. Open:

* sdc (open, listed in `signoff/pending`): the locked limits give the scan
  ports a budget in shift mode only, and the stream and AXI ports in func and
  bist only, while the constrained check needs a delay on every port in every
  mode. The constraints keep a delay on every port in every mode, and the six
  items stand until the limits give those ports budgets in every mode.
* Scan chain balance (own check, listed as scan_chain_balance): 14,442 clk
  flops on 14 chains and 1,104 pclk flops on 2 give chains of 552 to 1,031
  flops, outside the plan's 10%.
* Four mutants of the full draw survive the bench (the mutants check passes at
  26 of 30): `u_clkrst.bist_active` stuck at 0 in the back-end gate's enable,
  the pclk reset synchronizer's first stage never reset, a bit of the reset
  value of a clk-side synchronizer's first stage inverted, and
  `u_scale_prep.present` stuck at 1. The bench lacks the tests that would
  catch them: BIST with the back end idle and its gate observed, the release
  latency of each reset synchronizer counted in edges, and film grain
  parameters with non-zero entries beyond the last scaling point. None has
  been written yet.
* DRC ran on 103 of the die's 512 windows of 10 um, the sample that the
  sign-off command draws; the other 409 windows were not checked. The SRAMs
  are black boxes, since the kit draws no macro layout.
* The partial-load share (38.7% against 40%) has little margin, and the
  branch gates' open-cycle counters that the design review asks for are not
  in the bench.

## Using the repository

You need the installed tools that `tools/README.rst` lists, with their
versions and the step each one runs, the ASAP7 platform of the OpenROAD flow
scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. The test command is `make ci`, which `.ci/run` calls after installing
what it needs.

| Command | What it does |
|---|---|
| `make ci` | bench on the RTL, synthesis, layout through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan and scan check, the own checks' bad inputs, the four-state reset bench and the first-write latency bench |
| `make signoff` | every stage to GDS and the hand-off views, then the whole sign-off run and the project's own checks: skew, scan chains, scan shift, four-state reset on the netlist, gated flops, SLVT share, SRAM enables at idle, and idle and partial power |
| `make power`, `make sram-idle`, `make skew`, `make scan-shift` | one of those own checks on the routed layout (see `tests/README.rst`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds`, `make views` | one stage and those before it; a stage is redone only when the content of its inputs changes |

Build outputs go to `build/`, which you may link to a folder elsewhere. The
documents are in `doc/`: the specification, the interface (ports, registers
and the outcome wherever two requests meet), the design review and the
integration notes. `runs/` holds the table of layout runs and a record of each
run that decided something.
