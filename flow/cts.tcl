# Clock tree

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_tree.tcl

read_db $::env(LAYOUT_DIR)/5_place.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$db getDbuPerMicron]

# Find the net behind the scan_en port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Collect the clock gates whose test enable is tied low or left open
set tied_gates {}
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend tied_gates $inst
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend tied_gates $inst
      lappend tie_cells [$iterm getInst]
    }
  }
}
puts "cts: [llength $tied_gates] clock gates have a tied test enable"

# Drive their test enables from scan_en, one buffer for each square of the die that holds gates
set scan_square 30.0
set clusters [dict create]
foreach gate $tied_gates {
  lassign [$gate getLocation] x y
  set key [expr {int($x / ($scan_square * $dbu))}],[expr {int($y / ($scan_square * $dbu))}]
  dict lappend clusters $key $gate
}
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set index 0
dict for {key gates} $clusters {
  set net [odb::dbNet_create $block scan_en_gates_$index]
  set buffer [odb::dbInst_create $block $buffer_master scan_en_gates_buffer_$index]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    set pin [$gate findITerm SE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index buffers take scan_en to the clock gates"

# Remove the tie cells that no longer drive anything
set removed 0
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: removed $removed tie cells"
global_connect

# Put a buffer between every data port and its logic, and keep it
# Timing repair in placement took out the buffer of tap_tdi, so the port buffers are now held with dont_touch.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in {clk pclk tck} || $net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[$port getIoType] eq "OUTPUT"} {
    foreach iterm $iterms {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    continue
  }
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    $first setDoNotTouch 1
    continue
  }
  set name [string map {\[ _ \] ""} [$port getName]]
  set inner [odb::dbNet_create $block ${name}_port]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "cts: buffered input [$port getName]"
}

# Buffer the scan_en tree and legalize before the clock tree
estimate_parasitics -placement
repair_design
detailed_placement

# Take the SRAM clock pins off the gated clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the registers that feed them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Build the tree with clock wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40 \
  -no_inverters -no_gate_clones
set_propagated_clock [all_clocks]

# Give each SRAM a buffer of its own, tapped one or two levels above its nearest register leaf
# The SRAM clock pin is 25 fF at the macro's top corner, so on a shared leaf it comes well after its registers.
# Behind its own buffer, one or two levels up, it lands a little ahead of them; tap and size are chosen by timing below.
set sram_taps [dict create]
foreach {pin gated_net} $sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set leaf [nearest_leaf $block [$block findNet $gated_net] [$box xMin] [$box yMin]]
  set sources [list $leaf [leaf_source $leaf] [leaf_source [leaf_source $leaf]]]
  set name [string map {. _ \\ "" [ "" ] ""} [$sram getName]]
  set net [odb::dbNet_create $block ${name}_clock]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ${name}_clock_buffer]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $sources 2]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [$box xMin] [[$sram getBBox] yMax]
  $buffer setPlacementStatus PLACED
  dict set sram_taps [$sram getName] [dict create buffer [$buffer getName] sources $sources]
}

# Legalize the tree, time it with propagated clocks, and set each SRAM's tap and buffer for a lead of about 18 ps
detailed_placement
estimate_parasitics -placement
tune_sram_taps $block $sram_taps 18.0
report_clock_groups "after the tree"

# Move the ungated wake group to the gated registers' mean latency
balance_free_group $block clk

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc flow/backend.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_clock_groups "after repair"
report_sram_leads $block
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LAYOUT_DIR)/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(LAYOUT_DIR)/6_cts_paths.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/6_cts.odb
write_def $::env(LAYOUT_DIR)/6_cts.def
write_verilog $::env(LAYOUT_DIR)/6_cts.v
