# Adare-OWR output writer: sign-off limits from the specification

kind = "block"
kit = "asap7"

# Estimated size: about 50,000 placed standard cells; the ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power; static drop scales with current, so 2.4% at full load
ir_drop_pct = 2.4

[timing]
# Crossings between clk, pclk and tck are bounded by one clk period
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Loop-filter stream, adjacent block; the outside delay is the same in every mode
[[timing.port]]
name = "lf_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4 write manager, far side of the fabric; the outside delay is the same in every mode
[[timing.port]]
name = "axi_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB control port and its interrupt
[[timing.port]]
name = "apb_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Test port, 45% of TCK
[[timing.port]]
name = "tap_*"
modes = ["func", "bist", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports, 40% of the clock of their chain in every mode
[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Remaining ports, clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at the sign-off corner; SRAM power for IR is an estimate, accessed every cycle
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 1.5

# 8K60 4:2:0 10-bit
[[goal]]
figure = "bench_gsamples_per_s"
min = 2.99

# Outline: 2:1 at 54% utilization, 315.36 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 49730
