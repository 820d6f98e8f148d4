# Output writer constraints for the layout flow

# Leave scan_en and scan_mode free, so that shift paths are timed and repaired for hold with the rest.
set clk_period 1000
source constraints/owr_clocks.sdc
source constraints/owr_ports.sdc
