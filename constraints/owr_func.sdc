# Output writer constraints, functional mode

set clk_period 1000
source constraints/owr_clocks.sdc

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/owr_ports.sdc
