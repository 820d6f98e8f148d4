# Output writer constraints, scan shift

# Shift runs clk at 100 MHz
set clk_period 10000
source constraints/owr_clocks.sdc

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/owr_ports.sdc
