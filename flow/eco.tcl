# Engineering change on the routed layout

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc flow/backend.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# Note the cells and their places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Make the change: the edits given, else a repair of setup and hold
# Taking out the fill takes out the decap cells too, which go back in before the detailed route.
remove_fillers
global_route -start_incremental
if {$::env(ECO_EDITS) ne ""} {
  puts "eco: applying $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
} else {
  puts "eco: repairing setup and hold"
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5
}

# Legalize the new and resized cells alone
# Cells that did not change are locked, so that their wires stay valid.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $touched] nets to route again"

# Put decap cells back into the free row space, as the routing stage does, ahead of the detailed route
global_route -end_incremental
filler_placement -prefix DECAP_ [lmap master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  string cat $master _ASAP7_75t_*
}]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_connect

# Route the change, fill and connect the supplies
detailed_route -output_drc $::env(LAYOUT_DIR)/eco/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(LAYOUT_DIR)/eco/eco_antenna.rpt
write_verilog $::env(LAYOUT_DIR)/eco/final.v
filler_placement [lmap master {FILLER FILLERxp5} { string cat $master _ASAP7_75t_* }]
global_connect
check_placement -verbose

# Write the changed layout before extraction, and report it
write_db $::env(LAYOUT_DIR)/eco/final.odb
write_def $::env(LAYOUT_DIR)/eco/final.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/eco/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/eco/final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
