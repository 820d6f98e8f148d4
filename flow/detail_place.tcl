# Detailed placement

source flow/settings.tcl
source flow/platform.tcl

read_db $::env(LAYOUT_DIR)/4_spares.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

# Legalize, repair setup at the slow corner and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report slack, paths and area at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LAYOUT_DIR)/5_place_paths.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/5_place.odb
write_def $::env(LAYOUT_DIR)/5_place.def
write_verilog $::env(LAYOUT_DIR)/5_place.v
