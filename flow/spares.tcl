# Spare cell clusters

source flow/settings.tcl
source flow/platform.tcl

read_db $::env(LAYOUT_DIR)/4_global.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Collect the macros and the logic cells
set macros {}
set bins [dict create]
set bin 6.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$master isBlock]} {
    lappend macros [list $x0 $y0 $x1 $y1]
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set key [list [expr {int(($x0 + $x1) / 2 / $bin)}] [expr {int(($y0 + $y1) / 2 / $bin)}]]
    dict incr bins $key
  }
}
puts "spares: [llength $macros] macros, [dict size $bins] occupied bins of $bin um"

proc in_macro {x y margin} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Count the logic cells around a point, by bins
proc cells_near {x y radius} {
  set count 0
  set reach [expr {int(ceil($radius / $::bin))}]
  set bx [expr {int($x / $::bin)}]
  set by [expr {int($y / $::bin)}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![dict exists $::bins [list $i $j]]} {
        continue
      }
      set dx [expr {($i + 0.5) * $::bin - $x}]
      set dy [expr {($j + 0.5) * $::bin - $y}]
      if {hypot($dx, $dy) <= $radius} {
        incr count [dict get $::bins [list $i $j]]
      }
    }
  }
  return $count
}

# Run a column of sites up each channel between and beside the south row of macros
lassign $core_box core_x0 core_y0 core_x1 core_y1
set sites {}
set south_row [lmap box $macros { if {[lindex $box 1] < $core_y0 + 1.0} { set box } else continue }]
set edges [list $core_x0]
foreach box [lsort -real -index 0 $south_row] {
  lassign $box x0 y0 x1 y1
  lappend edges $x0 $x1
}
lappend edges $core_x1
set macro_top [tcl::mathfunc::max {*}[lmap box $south_row { lindex $box 3 }]]
foreach {left right} $edges {
  if {$right - $left < 4.0} {
    continue
  }
  set x [expr {($left + $right) / 2}]
  for {set y [expr {$core_y0 + $spare_pitch_y / 2}]} {$y < $macro_top} {set y [expr {$y + $spare_pitch_y}]} {
    if {![in_macro $x $y 1.0]} {
      lappend sites [list $x $y channel]
    }
  }
}

# Lay the base grid over the core, off the macros and clear of the channel columns
for {set y [expr {$core_y0 + $spare_pitch_y / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch_y}]} {
  for {set x [expr {$core_x0 + $spare_pitch_x / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch_x}]} {
    set near 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $spare_pitch_y / 2} {
        set near 1
      }
    }
    if {!$near && ![in_macro $x $y 1.0]} {
      lappend sites [list $x $y base]
    }
  }
}

# Keep the sites that have logic to serve
set kept {}
foreach site $sites {
  lassign $site x y kind
  if {[cells_near $x $y $spare_reach] >= $spare_min_cells} {
    lappend kept $site
  }
}

# Add a site between four grid points wherever the logic is dense
set base_count [llength $kept]
set total_cells 0
dict for {key count} $bins {
  incr total_cells $count
}
set mean_density [expr {double($total_cells) / ([dict size $bins] * $bin * $bin)}]
for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $spare_pitch_y}]} {
  for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $spare_pitch_x}]} {
    if {[in_macro $x $y 1.0] || $x < $core_x0 + 2 || $y < $core_y0 + 2} {
      continue
    }
    set radius [expr {$spare_pitch_x / 2}]
    set density [expr {[cells_near $x $y $radius] / (3.14159 * $radius * $radius)}]
    set near 0
    foreach site $kept {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $spare_pitch_y / 2} {
        set near 1
      }
    }
    if {!$near && $density >= $spare_dense_ratio * $mean_density} {
      lappend kept [list $x $y dense]
    }
  }
}
puts [format "spares: %d sites on the grid and channels, %d more where the logic is dense (mean %.2f cells/um2)" \
  $base_count [expr {[llength $kept] - $base_count}] $mean_density]

# Place one cluster at each site, its cells in rows around the site
# Every input is tied in the cluster, and outputs stay open for a metal-only change to pick up.
set cluster_cells {
  inv0 INVx1 inv1 INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1
  xor2 XOR2x1 xnor2 XNOR2x1 dff0 DFFHQNx1 dff1 DFFHQNx1
}
set db [ord::get_db]
set row_height 0.27
set site_width 0.054
set number 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $kept]] {
  lassign $site x y kind
  set prefix [format "spare_c%03d" $number]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set placed {}
  foreach {role cell} [concat tielo TIELOx1 tiehi TIEHIx1 $cluster_cells] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_R"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    lappend placed $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {$role eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
  }

  # Lay the cells left to right in three rows, and let legalization settle them
  set row 0
  set cursor 0.0
  set origin_x [expr {round(($x - 2.0) / $site_width) * $site_width}]
  set origin_y [expr {round(($y - $row_height) / $row_height) * $row_height}]
  foreach inst $placed {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > 4.5} {
      incr row
      set cursor 0.0
    }
    $inst setLocation [expr {round(($origin_x + $cursor) * $dbu)}] [expr {round(($origin_y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }

  # Keep repair off the gates and the tie nets; the flops stay free for the tree builder
  foreach inst $placed {
    if {![string match *_dff* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr number
}
global_connect
puts "spares: $number clusters of [expr {[llength $cluster_cells] / 2}] cells and two tie cells"

write_db $::env(LAYOUT_DIR)/4_spares.odb
write_def $::env(LAYOUT_DIR)/4_spares.def
