# Metal-only patch of the base layers

source flow/settings.tcl
source flow/corners.tcl

# Read the base release's routed layout
# Its parasitics are not read, since the edits would leave them stale; the base's own finish reports give its timing.
read_db $::env(BASE_LAYOUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc flow/backend.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Make the edits of the patch script
source flow/eco_edits.tcl
eco_read_map $::env(SPARE_MAP)

# Keep the new routes on M2 to M4, so that the masks from M5 up stay those of the base
set_routing_layers -signal M2-M4 -clock M4-M7
global_route -start_incremental
puts "patch: applying $::env(PATCH)"
source $::env(PATCH)
if {[llength [$block getInsts]] != $cells_before} {
  error "patch: the cell count went from $cells_before to [llength [$block getInsts]]"
}
puts "patch: [llength $::eco_spares] spares used, [llength $::eco_touched] nets with changed pins: $::eco_touched"

# Hold every other net's wires
# The router may move the wires of an untouched neighbour to make way, and leaves a net under dont_touch alone.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $::eco_touched [$net getName]] >= 0} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
puts "patch: [llength $held] nets held"

# Route the changed nets again from their pins
foreach name $::eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_DIR)/patch_drc.rpt -bottom_routing_layer M2 -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

# Check placement, supplies and antennas
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $::env(LAYOUT_DIR)/final_antenna.rpt

# Write the netlist without filler cells, the layout and its abstract
write_verilog -remove_cells [lmap master {FILLER FILLERxp5} { string cat $master _ASAP7_75t_R }] \
  $::env(LAYOUT_DIR)/final.v
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_DIR)/final.lef

# Extract, and write the parasitics and constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/final.spef
write_sdc -no_timestamp $::env(LAYOUT_DIR)/final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
}

# Report both corners on the extracted wires
puts "patch: patched layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LAYOUT_DIR)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(LAYOUT_DIR)/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
