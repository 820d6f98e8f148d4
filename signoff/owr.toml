# Output writer sign-off

include = "signoff/owr.limits.toml"
design = "design.json"
# Every tool's time-out four times over. With 12 jobs and the own checks beside it, the routed netlist of 74,378
# cells simulates at 180 to 230 ns a second, so the workload run's 430 us take 31 to 40 minutes, at or past the
# doubled 40-minute time-out.
patience = 4

# The routed layout by default; -D layout=build/layout/5_place judges the placed one where no routing is needed
[vars]
layout = "build/layout/final"
# The bench run whose activity gives power: test=workload (full load), test=partial or test=idle, each over the window it prints
power_run = "test=workload"

[files]
synth = "build/synth/owr.v"
def = "$layout.def"
gds = "$layout.gds"

# Functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/owr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/owr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/owr_bist.sdc"]

# The macros are timed by the kit's typical Liberty and simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

# Resets assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins, each into an owr_rst_sync of its own clock"

# clk to pclk and tck: acknowledges, reset flags, status and BIST results, each level into an owr_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clk_ack_ok", "u_cdc.clk_ack_refused", "u_cdc.clk_reset_flag", "u_cdc.u_clk_sync.q[1]",
        "u_frame.busy", "u_frame.sticky", "u_frame.tmpl_valid",
        "u_mbist.bist_ack", "u_mbist.bist_sel", "u_mbist.busy", "u_mbist.done", "u_mbist.fail"]
reason = "four-phase handshake and status levels, held until the other side has seen them"

# pclk to clk: the command request and the pclk reset flag, echoed back through u_pclk_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.pclk_req", "u_cdc.pclk_reset_flag", "u_cdc.u_pclk_sync.q[1]"]
to = ["u_cdc.u_clk_sync.meta"]
gated_by = ["u_clkrst.rst_int_n"]
reason = "four-phase request, held until acknowledged, and the reset flag held until echoed; the clk domain's own synchronous reset clears the stages"

# tck to clk: the BIST request and the TAP's released reset
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req", "u_tap.u_rst_sync.rst_n"]
to = ["u_cdc.u_tap_sync.meta", "u_mbist.u_request_sync.meta"]
gated_by = ["u_clkrst.rst_int_n"]
reason = "BIST request held until the run ends, and ignored until the TAP's reset is seen released; the clk domain's own synchronous reset clears the stages"

# pclk data that the clk side takes only when a synchronized request says it is held
[[crossing]]
scheme = "qualified"
from = ["u_regs.tmpl_word", "u_regs.tmpl_bank", "u_regs.tmpl_addr"]
reason = "template word staged in pclk and written by the clk side on the synchronized write request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.frame_p", "u_regs.grain_p"]
reason = "frame parameters captured by the clk side when it sees the synchronized start request; writes while busy are refused"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_mask", "u_regs.cmd_kind"]
reason = "command kind and clear mask held with the request until it is acknowledged"

# Fixed fields of the AXI write address, as the interface document's AXI table gives them
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot"]
reason = "every burst has ID 0, 16-byte beats, INCR, cache 4'b0011 and protection 3'b000 (Interface, AXI manager port)"

# Input bits that the interface defines as ignored
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "lf_data[10]", "lf_data[11]", "lf_data[12]", "lf_data[13]", "lf_data[14]", "lf_data[15]",
         "lf_data[26]", "lf_data[27]", "lf_data[28]", "lf_data[29]", "lf_data[30]", "lf_data[31]",
         "lf_data[42]", "lf_data[43]", "lf_data[44]", "lf_data[45]", "lf_data[46]", "lf_data[47]",
         "lf_data[58]", "lf_data[59]", "lf_data[60]", "lf_data[61]", "lf_data[62]", "lf_data[63]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored; a beat's samples hold 10-bit values in the low bits of each 16, and bits [15:10] of each are ignored (Interface, APB port and Beats)"

# Supply at the bumps: one 50 um array with VDD and VSS alternating on its sites, fed along the whole 4 um M9 strap
# of each bump's net under its 16 um pad. The sites are those of a die up to 325 x 175 um.
[power]
workload = "$power_run"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [
  ["M9", 22.5, 19.0], ["M9", 22.5, 23.0], ["M9", 22.5, 27.0], ["M9", 22.5, 31.0],
  ["M9", 22.5, 119.0], ["M9", 22.5, 123.0], ["M9", 22.5, 127.0], ["M9", 22.5, 131.0],
  ["M9", 72.5, 69.0], ["M9", 72.5, 73.0], ["M9", 72.5, 77.0], ["M9", 72.5, 81.0],
  ["M9", 122.5, 19.0], ["M9", 122.5, 23.0], ["M9", 122.5, 27.0], ["M9", 122.5, 31.0],
  ["M9", 122.5, 119.0], ["M9", 122.5, 123.0], ["M9", 122.5, 127.0], ["M9", 122.5, 131.0],
  ["M9", 172.5, 69.0], ["M9", 172.5, 73.0], ["M9", 172.5, 77.0], ["M9", 172.5, 81.0],
  ["M9", 222.5, 19.0], ["M9", 222.5, 23.0], ["M9", 222.5, 27.0], ["M9", 222.5, 31.0],
  ["M9", 222.5, 119.0], ["M9", 222.5, 123.0], ["M9", 222.5, 127.0], ["M9", 222.5, 131.0],
  ["M9", 272.5, 69.0], ["M9", 272.5, 73.0], ["M9", 272.5, 77.0], ["M9", 272.5, 81.0]
]
sources.VSS = [
  ["M9", 27.5, 69.0], ["M9", 27.5, 73.0], ["M9", 27.5, 77.0], ["M9", 27.5, 81.0],
  ["M9", 77.5, 19.0], ["M9", 77.5, 23.0], ["M9", 77.5, 27.0], ["M9", 77.5, 31.0],
  ["M9", 77.5, 119.0], ["M9", 77.5, 123.0], ["M9", 77.5, 127.0], ["M9", 77.5, 131.0],
  ["M9", 127.5, 69.0], ["M9", 127.5, 73.0], ["M9", 127.5, 77.0], ["M9", 127.5, 81.0],
  ["M9", 177.5, 19.0], ["M9", 177.5, 23.0], ["M9", 177.5, 27.0], ["M9", 177.5, 31.0],
  ["M9", 177.5, 119.0], ["M9", 177.5, 123.0], ["M9", 177.5, 127.0], ["M9", 177.5, 131.0],
  ["M9", 227.5, 69.0], ["M9", 227.5, 73.0], ["M9", 227.5, 77.0], ["M9", 227.5, 81.0],
  ["M9", 277.5, 19.0], ["M9", 277.5, 23.0], ["M9", 277.5, 27.0], ["M9", 277.5, 31.0],
  ["M9", 277.5, 119.0], ["M9", 277.5, 123.0], ["M9", 277.5, 127.0], ["M9", 277.5, 131.0]
]

# The own checks of the final netlist and DEF, each shown failing on its bad input planted over the built file
[[fault]]
name = "unbalanced_scan_chains"
build = "cp tests/cases/scan_chain_long.v build/layout/final.v"
command = "python3 scripts/scan_chains.py build/layout/final.v"
says = "scan_chains: FAIL"
needs = ["build/layout/final.v"]

[[fault]]
name = "ungated_flops"
build = "cp tests/cases/gating_ungated.v build/layout/final.v"
command = "python3 scripts/check_gating.py build/layout/final.v"
says = "check_gating: FAIL"
needs = ["build/layout/final.v"]

# The first cluster stands alone at the foot of the westmost channel, so that its cells have no other within 30 um.
[[fault]]
name = "missing_spare_cluster"
build = "sed -i '/^ *- spare_c000_/d' build/layout/final.def"
command = "python3 scripts/check_spares.py build/layout/final.def"
says = "check_spares: FAIL"
needs = ["build/layout/final.def"]

[[fault]]
name = "slvt_heavy"
build = "cp tests/cases/vt_slvt_heavy.def build/layout/final.def"
command = "python3 scripts/check_vt.py build/layout/final.def"
says = "check_vt: FAIL"
needs = ["build/layout/final.def"]
