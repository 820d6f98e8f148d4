# Floorplan

source flow/settings.tcl
source flow/platform.tcl

read_verilog $::env(NETLIST)
link_design owr
read_sdc $::env(SDC)

# Take the frozen outline and report the utilization it gives
# The core height is a multiple of 2.16 um, which keeps rows and the SRAM pins' M4 tracks in step.
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / 2.16 - round($core_height / 2.16)) > 1e-6} {
  error "core height [format %.2f $core_height] um is not a multiple of 2.16 um"
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_size [expr {($die_width - 2 * $core_margin) * $core_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f $cell_area] um2 of cells and macros, [format %.1f [expr {100.0 * $cell_area / $core_size}]]% of the core before scan"

# Make the die, core rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Find the banks by master, in bank order
proc banks {pattern} {
  set found {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" $pattern] {
    set name [get_full_name $cell]
    regexp {(\d+)\D*$} $name -> index
    lappend found [list $index $name]
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
set row [concat [banks $stripe_pattern] [banks $template_pattern]]
if {[llength $row] != 10} {
  error "expected six stripe and four template banks, found [llength $row]"
}

# Place the row along the south edge
# Each pair is mirrored so that both banks face their shared channel, and pairs meet back to back.
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set x [lindex $core_box 0]
set y [lindex $core_box 1]
foreach {west east} $row {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $bank_width + $macro_channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $bank_width}]
  if {$east eq [lindex $row 5]} {
    set joint $x
  }
}
set free [expr {[lindex $core_box 2] - $x}]
if {$free < $east_free} {
  error "the macro row leaves [format %.1f $free] um free in the east, less than $east_free"
}

# Stand the offset store on the joint of S5 and T0
set store [get_full_name [get_cells -filter "ref_name == fakeram7_256x32" *]]
set store_master [$db findMaster fakeram7_256x32]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
# Lift it two rows (0.54 um) off T0, because its rd_out[0] pin lies 48 nm above its own bottom edge and
# breaks M4 spacing to T0's obstruction when the two abut.
set store_lift 0.54
place_macro -macro_name $store -location [list [expr {$joint - $store_width / 2}] [expr {$y + $bank_height + $store_lift}]] \
  -orientation $offset_store_orient

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place pins by interface, all above the macro row
set band [expr {$y + $bank_height + $macro_halo}]
set top $die_height
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set_io_pin_constraint -region left:$band-$top -pin_names [port_names {clk rst_n lf_*}]
set_io_pin_constraint -region right:$band-$top -pin_names [port_names {axi_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {pclk presetn apb_* irq tck tap_* scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:* -exclude left:0-$band -exclude right:0-$band

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
