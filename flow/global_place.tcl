# Global placement

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_source.tcl

read_db $::env(LAYOUT_DIR)/3_power.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

# Place for timing, with a virtual clock tree
global_placement -timing_driven -density $place_density

# Stitch the chains, buffer the ports and repair slew, load and fan-out
source flow/stitch.tcl
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# Report timing before legalization
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(LAYOUT_DIR)/4_global.odb
write_def $::env(LAYOUT_DIR)/4_global.def
