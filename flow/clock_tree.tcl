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
