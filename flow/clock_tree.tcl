# Clock tree queries

# Return the register clock pins that a clock net reaches through buffers, and through clock gates if gates is 1
proc clock_registers {net gates} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$gates && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Return the nets below a clock net, through buffers alone, that drive register clock pins
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# Return the late rising arrival at a pin, in ps
proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Return the leaf net whose driver lies nearest to a point
proc nearest_leaf {block net x y} {
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Return the net that drives a leaf's buffer
proc leaf_source {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "clock leaf [$leaf getName] has no driver"
}

# Find the ungated registers of a clock port, the root gate and the registers behind it
proc clock_groups {block port} {
  set net [[$block findBTerm $port] getNet]
  set free [clock_registers $net 0]
  set all [clock_registers $net 1]
  set gated [lmap iterm $all { expr {[lsearch -exact $free $iterm] < 0 ? $iterm : [continue]} }]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst findITerm clk]
    }
  }
  return [list $free $gated $gates $macros]
}

# Print the latency of each group of clock pins
proc report_clock_groups {title} {
  set block [ord::get_db_block]
  lassign [clock_groups $block clk] free gated gates macros
  puts "clock groups $title"
  foreach name {free gated gates macros} {
    set times [lsort -real [lmap iterm [set $name] { pin_arrival $iterm }]]
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-7s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $name [llength $times] \
      [lindex $times 0] $mean [lindex $times end]]
  }
}

# Delay the ungated registers with one buffer a round until their mean reaches that of the gated registers
# Only the root gate's own clock pin is then early, and its enable path loses that latency.
proc balance_free_group {block port} {
  set db [ord::get_db]
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  lassign [clock_groups $block $port] free gated
  set target [mean_arrival $gated]
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_arrival $free]
    puts [format "cts: ungated group at %.1f ps, gated mean %.1f ps" $mean $target]
    if {$mean > $target - 12.0} {
      return
    }
    set leaves [lsort -unique [lmap iterm $free { [$iterm getNet] getName }]]
    # Move the registers alone, since a leaf may also feed the root gate or more of the tree.
    foreach name $leaves {
      set leaf [$block findNet $name]
      set net [odb::dbNet_create $block ${name}_free_$round]
      set buffer [odb::dbInst_create $block $master ${name}_free_buffer_$round]
      set loads [lmap iterm $free { expr {[[$iterm getNet] getName] eq $name ? $iterm : [continue]} }]
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Return the clock pins of the clk registers that feed an SRAM's inputs
proc sram_feeders {sram register_pins} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set feeders {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      lappend feeders $pin
    }
  }
  return $feeders
}

# Return how far an SRAM's clock pin comes ahead of the mean of its feeding registers, in ps
proc sram_lead {sram feeders} {
  set sum 0.0
  foreach pin $feeders {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $feeders]}]
  return [expr {$mean - [pin_arrival [$sram findITerm clk]]}]
}

# Choose for each SRAM clock buffer its tap, one or two levels above its nearest leaf, and its size,
# so that its lead over the SRAM's registers comes nearest to the target.
# A level of the tree moves the lead by 25 to 60 ps, and the buffer's size moves it in smaller steps.
proc tune_sram_taps {block taps target} {
  set db [ord::get_db]
  set register_pins [dict create]
  foreach iterm [clock_registers [[$block findBTerm clk] getNet] 1] {
    dict set register_pins [get_full_name [sta::db_to_sta_pin $iterm]] 1
  }
  set feeders [dict create]
  dict for {name candidates} $taps {
    set found [sram_feeders [$block findInst $name] $register_pins]
    if {![llength $found]} {
      error "cts: no clk register feeds $name"
    }
    dict set feeders $name $found
  }

  # Time every SRAM at each choice, all moved together, since the taps hardly load each other
  set choices {}
  foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    lappend choices [list 2 ${size}_ASAP7_75t_L]
  }
  foreach size {BUFx12f BUFx6f} {
    lappend choices [list 1 ${size}_ASAP7_75t_L]
  }
  set leads [dict create]
  foreach choice $choices {
    lassign $choice level master
    dict for {name candidates} $taps {
      set buffer [$block findInst [dict get $candidates buffer]]
      $buffer swapMaster [$db findMaster $master]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex [dict get $candidates sources] $level]
    }
    estimate_parasitics -placement
    dict for {name candidates} $taps {
      dict set leads $name $choice [sram_lead [$block findInst $name] [dict get $feeders $name]]
    }
  }

  # Keep the choice nearest the target for each, and report it
  dict for {name candidates} $taps {
    set best [lindex $choices 0]
    foreach choice $choices {
      if {abs([dict get $leads $name $choice] - $target) < abs([dict get $leads $name $best] - $target)} {
        set best $choice
      }
    }
    lassign $best level master
    set buffer [$block findInst [dict get $candidates buffer]]
    $buffer swapMaster [$db findMaster $master]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $candidates sources] $level]
    puts [format "cts: %-40s lead %5.1f ps with %s %d levels above its leaf" $name \
      [dict get $leads $name $best] $master $level]
    puts "  choices: [join [lmap choice $choices {
      format "%s/%d %.1f" [string map {_ASAP7_75t_L ""} [lindex $choice 1]] [lindex $choice 0] [dict get $leads $name $choice]
    }] {, }]"
  }
  estimate_parasitics -placement
}

# Print each SRAM's clock lead over its feeding registers
proc report_sram_leads {block} {
  set register_pins [dict create]
  foreach iterm [clock_registers [[$block findBTerm clk] getNet] 1] {
    dict set register_pins [get_full_name [sta::db_to_sta_pin $iterm]] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts [format "cts: %-40s lead %5.1f ps" [$inst getName] [sram_lead $inst [sram_feeders $inst $register_pins]]]
    }
  }
}
