# Adare-OWR output writer

Adare-OWR takes reconstructed AV1 samples from a decoder core's loop filter in
superblock order, tile by tile, adds film grain bit exact to the AV1
specification (section 7.18.3), crops each frame to its conformance window and
writes it to memory in raster order as 8-bit, P010 or packed 10-bit over a
128-bit AXI4 write manager. It is one flat block, `owr`, on ASAP7 at 1.0 GHz,
with four grain lanes, eleven SRAM macros, an APB register file, a memory BIST
and an IEEE 1149.1 test port.

![Placed and routed layout](doc/layout.png)

The picture shows the routed layout of run route2 (see `runs/index.rst`): the
ten 256x128 macros stand in mirrored pairs along the south edge, stripe banks
S0 to S5 and template banks T0 to T3 from west to east, and the 256x32 offset
store sits above the joint of S5 and T0.

## Targets and results

Figures come from two routed passes (`runs/index.rst`): route1, the RTL of
commit c93f59f with the first grid, on which the sign-off command ran its
timing and layout groups (record "003 First routed pass"), and route2, the RTL
of commit 7641ef7 with the flow of commit 093310f (record "005 Second routed
pass"). The bench figures are from the current commit, and the cell counts
from synthesis and placement at commit d2cc3a3 (records 001 and 002). SRAM
power rests on the specification's estimates of 3.5 mW per 256x128 and 1.5 mW
per 256x32 macro, because the kit's macros have a typical view only.

| Target (from the requirements) | Measured | Source | Met |
|---|---|---|---|
| clk 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | +37.7 ps worst slack in func, shift and bist (route1: +28.6 ps) | sign-off timing, route2 | yes |
| hold at FF with 8 ps uncertainty | +6.9 ps worst slack (route1: +7.8 ps) | sign-off timing, route2 | yes |
| skew within clk at most 80 ps | route2: 25.5 ps (sign-off), 45.7 ps at SS over registers and SRAM clock pins (own script) | sign-off timing and skew script, route2 | yes |
| port budgets: stream 400 ps, AXI 550 ps, APB 4.5 ns, TAP 45% | met in every mode, port skew 10.5 ps; scan, stream and AXI ports carry delays in modes where the locked limits give none | sign-off timing, route2 | yes, sdc items listed |
| 8K60 throughput, 2.99 Gsamples/s | 3.914 Gsamples/s saturated, LANES = 4 | bench workload run | yes |
| first stripe-buffer write within 6 cycles of a beat at an idle block | 5 edges in every wake | latency bench | yes |
| about 50,000 placed cells, 11 SRAM macros | 76,153 placed standard cells (taps, end caps and fill not counted), 11 macros | route1 | size corrected, see record 001 |
| outline 2:1 at 54% utilization | 315.36 x 157.68 um, 56.0% after routing | route1 | yes (2:1), 2 points over after repair |
| signals M1 to M7, M8 and M9 power | no signal wire above M7, no router violation | sign-off routing, route2 | yes |
| static IR drop 2.4% per rail at full load (3% at 1.25x) | VDD 1.37%, VSS 1.38% with the current grid on route1's routing (route1 as built: 3.47% and 3.34%) | sign-off ir, record 004 | yes on the patched copy; whole run pending |
| idle standard-cell power at most 15% of full load | not measured yet | | open |
| partial load at most 40% of full load | not measured yet | | open |
| at least 92% of flops behind clock gates | 92.8% (14,495 of 15,628) | own check on route1's netlist | yes |
| no SRAM enable toggles while idle | not measured on the routed netlist yet | | open |
| SLVT at most 32% of cells | 0% (RVT 60,048, LVT 16,105), no SLVT flop or clock cell | own check on route1's DEF | yes |
| scan: 16 chains, 14 on clk and 2 on pclk, within 10% | 16 whole chains of 552 to 1,031 flops; 128 bits shift through each on route2's netlist | scan chain check and shift bench | within 10%: no, listed |
| BIST on all 11 macros through the test port | March C- passes; a stuck bit sets only its macro's fail bit | bench bist run (RTL) | yes on RTL; final netlist not run |
| DRC and LVS | not run | | open |

## Status

The design is **not signed off**. The RTL passes all twelve bench runs, the
placed design of the current commit is proved equal to the RTL, and the first
routed pass met setup and hold in every mode. Open, and listed in
`signoff/pending` or above:

* IR drop: the grid was widened for the single checkerboard bump array and
  reads 1.37% and 1.38% on a patched copy of route1 (record 004), but has not
  been through a routed run of its own.
* Three stripe banks of route2 are clocked 31 to 33 ps ahead of their
  registers against the specification's 30 ps (listed as sram_clock_lead).
* Port delays in modes where the locked limits give a port no budget, which
  the sign-off command's sdc check fails and its constrained check requires.
* Scan chain balance, which the flop counts of the two clock domains rule out
  with 16 ports.
* Idle and partial-load power, SRAM enables at idle, DRC, LVS, gate-level simulation and the BIST and TAP runs
  on the final netlist have not been run yet.
* A whole `signoff run` at one commit has not been made yet. route1 predates
  the stager fix of commit 7641ef7, and route2 has had only the router's own
  checks, the sign-off timing and routing groups, the skew script and the
  scan and four-state benches.

## Using the repository

You need the installed tools that `tools/README.rst` lists, with their
versions and the step each one runs, the ASAP7 platform of the OpenROAD flow
scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. The test command is `make ci`, which `.ci/run` calls after installing
what it needs.

| Command | What it does |
|---|---|
| `make ci` | bench on the RTL, synthesis, layout through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off checks, the floorplan and scan check, the own checks' bad inputs, the four-state reset bench and the first-write latency bench |
| `make signoff` | every stage to GDS and the hand-off views, then the whole sign-off run and the project's own checks |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds`, `make views` | one stage and those before it; a stage is redone only when the content of its inputs changes |

Build outputs go to `build/`, which you may link to a folder elsewhere. The
documents are in `doc/`: the specification, the interface (ports, registers
and the outcome wherever two requests meet), the design review and the
integration notes. `runs/` holds the table of layout runs and a record of each
run that decided something.
