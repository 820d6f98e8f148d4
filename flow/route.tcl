# Routing

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(LAYOUT_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc flow/backend.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7

# Route on the grid, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $::env(LAYOUT_DIR)/7_congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(LAYOUT_DIR)/7_global_route.odb

# Stop before the detailed route while setup or hold misses by more than 20 ps
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -20 || $hold_slack < -20} {
  error [format "global route leaves setup at %.1f ps and hold at %.1f ps" $setup_slack $hold_slack]
}

# Fill the free row space with decap cells, largest first, so that the router sees their shapes
# The placer fills a gap exactly, and no mix of decap widths makes every gap, so filler cells close each one and are
# taken out again. Gaps of up to three sites stay for the fill after routing.
# The placer matches each gap's threshold voltage flavor, so every flavor's cells are offered.
filler_placement -prefix DECAP_ [lmap master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  string cat $master _ASAP7_75t_*
}]
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      incr decaps
    }
  }
}
puts "route: $decaps decap cells placed"
global_connect
check_placement

# Route in detail
detailed_route -output_drc $::env(LAYOUT_DIR)/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check antennas
check_antennas -report_file $::env(LAYOUT_DIR)/7_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(LAYOUT_DIR)/7_route.odb
write_def $::env(LAYOUT_DIR)/7_route.def

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/7_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LAYOUT_DIR)/7_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(LAYOUT_DIR)/7_route_paths.rpt
report_design_area
