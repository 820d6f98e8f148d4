# Output writer constraints, memory BIST

set clk_period 1000
source constraints/owr_clocks.sdc

# Hold scan off during BIST
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the BIST select register at 1, so that only BIST paths reach the SRAMs. Its flop has QN alone, so QN is held at 0.
set_case_analysis 0 [get_pins u_mbist.bist_sel*/QN]

source constraints/owr_ports.sdc
