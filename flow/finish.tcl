# Finishing

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(LAYOUT_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc flow/backend.sdc
set_propagated_clock [all_clocks]

# Slow the thinnest hold paths from the ports by swapping their LVT data cells for RVT twins, which need no new wires
# A port buffer keeps its dont_touch, which only bars repair from it. The detailed route delays the capture clock of the stream inputs by up to 10 ps against the global route, more than
# the repair before it allows for. A port's setup keeps hundreds of ps of its budget.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/7_route.spef
}
set swapped {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 10 -group_path_count 50 -endpoint_path_count 1] {
  set start [get_property [$path startpoint] full_name]
  if {[llength [get_ports -quiet $start]] == 0} {
    continue
  }
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [get_property $cell is_sequential] || [lsearch $swapped [get_name $cell]] >= 0} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master]} {
      set twin [string range $master 0 end-1]R
      if {[llength [get_lib_cells -quiet $twin]] > 0} {
        set inst [[ord::get_db_block] findInst [get_name $cell]]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $cell $twin
        $inst setDoNotTouch $held
        lappend swapped [get_name $cell]
        puts "finish: $start path, [get_name $cell] from $master to $twin"
      }
    }
  }
}
puts "finish: [llength $swapped] cells swapped to RVT for hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the netlist without filler cells
write_verilog $::env(LAYOUT_DIR)/final.v

# Fill the gaps that the decap cells left with filler cells
# Decap cells go in before routing, since their M1 shapes could break spacing to wires routed without them.
filler_placement [lmap master {FILLER FILLERxp5} { string cat $master _ASAP7_75t_* }]
global_connect

# Check placement, supplies and antennas
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $::env(LAYOUT_DIR)/final_antenna.rpt

# Write the layout and abstract before extraction, which drops the router's patches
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LAYOUT_DIR)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(LAYOUT_DIR)/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
