# Floorplan and scan check

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)

# Read the views and the placed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(LAYOUT_DIR)/5_place.def

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set failures 0

# Read the misses that signoff/pending lists under the project's own keys, which have no colon
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] \n] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend listed $key
    }
  }
  close $pending
}

# Count a failure, unless its key stands in the pending list, where it is reported as a listed miss
proc fail {text {key ""}} {
  if {$key ne "" && $key in $::listed} {
    puts "check: LISTED $key: $text"
    return
  }
  puts "check: FAIL $text"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the frozen outline, and report the utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 || [$die xMin] != 0 || [$die yMin] != 0} {
  fail "die is [format %.3f $width] x [format %.3f $height] um, not the frozen $die_width x $die_height um"
}
if {$width * $height > 49730.0} {
  fail "die area [format %.1f [expr {$width * $height}]] um2 is over 49,730 um2"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts "check: die [format %.2f $width] x [format %.2f $height] um ([format %.1f [expr {$width * $height}]] um2), utilization [format %.1f $utilization]%"

# Check the macro row, its order, orientation and channels
set banks {}
set store ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend banks [list [um [[$inst getBBox] xMin]] $inst]
  } elseif {$master eq "fakeram7_256x32"} {
    set store $inst
  }
}
set banks [lmap entry [lsort -real -index 0 $banks] { lindex $entry 1 }]
set expected {}
foreach pattern [list $stripe_pattern $template_pattern] count {6 4} {
  set names {}
  foreach inst $banks {
    if {[string match $pattern [$inst getName]]} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend names [list $index [$inst getName]]
    }
  }
  if {[llength $names] != $count} {
    fail "found [llength $names] banks named $pattern, not $count"
  }
  lappend expected {*}[lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}
if {[lmap inst $banks { $inst getName }] ne $expected} {
  fail "banks stand west to east as [lmap inst $banks { $inst getName }]"
}
set position 0
set previous ""
foreach inst $banks {
  set box [$inst getBBox]
  set orient [expr {$position % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] stands [$inst getOrient], not $orient"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "[$inst getName] is not on the south edge of the core"
  }
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set wanted [expr {$position % 2 ? $macro_channel : 0.0}]
    if {abs($gap - $wanted) > 0.06} {
      fail "[$previous getName] and [$inst getName] stand [format %.2f $gap] um apart, not $wanted"
    }
  }
  set previous $inst
  incr position
}
set east [um [expr {[$core xMax] - [[$previous getBBox] xMax]}]]
if {$east < $east_free} {
  fail "the row leaves [format %.1f $east] um in the east, less than $east_free"
}
set joint [[[lindex $banks 5] getBBox] xMax]
set store_box [$store getBBox]
set store_lift [um [expr {[$store_box yMin] - [[[lindex $banks 5] getBBox] yMax]}]]
if {$store_lift < 0 || $store_lift > 1.08 || [$store_box xMin] >= $joint || [$store_box xMax] <= $joint} {
  fail "the offset store does not stand on the joint of S5 and T0"
}
if {[$store getOrient] ne $offset_store_orient} {
  fail "the offset store stands [$store getOrient], not $offset_store_orient"
}
puts "check: macro row of [llength $banks] banks, [format %.1f $east] um free in the east"

# Check macros against the core and each other, and the keep-out round them
proc corners {inst {margin 0}} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}
set macros [concat $banks [list $store]]
foreach inst $macros {
  lassign [corners $inst] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $inst] [corners $other]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts [lmap macro $macros { corners $macro $halo }]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [corners $inst]
  foreach keepout $keepouts {
    if {[overlap $keepout $box]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand inside the $macro_halo um keep-out of a macro"
}

# Check that every pin is on its side and above the macro row
set row_top [[[lindex $banks 0] getBBox] yMax]
set sides {
  west {clk rst_n lf_*}
  east {axi_*}
  north {pclk presetn apb_* irq tck tap_* scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted || [$box yMin] < $row_top} {
    lappend misplaced $name
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name is above M7"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their side or below the logic band, such as [lrange $misplaced 0 4]"
}
puts "check: [llength [$block getBTerms]] pins on their sides"

# Check the routing layers of the flow
if {![regexp {^M\d+-M7$} $signal_layers]} {
  fail "signals are set to $signal_layers, not up to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getRoutingLevel }] {
      if {$layer > 7} {
        fail "net [$net getName] is routed above M7"
        break
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail "the power grid has no $layer"
  }
}

# Follow each chain from its scan_in port to scan_out, through the buffers and inverter pairs that repair adds
proc readers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|INV)} $master -> kind] && $pin eq "A"} {
      lappend found {*}[readers [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}
source flow/clock_source.tcl
set chained 0
set lengths {}
for {set port 0} {$port < $clk_chains + $pclk_chains} {incr port} {
  set domain [expr {$port < $clk_chains ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set found [readers $net]
    set next [lsearch -all -inline -index 0 $found flop]
    set out [lsearch -all -inline -index 0 $found port]
    set after [expr {$last eq "" ? "its port" : [$last getName]}]
    if {[llength $next] + [llength $out] != 1} {
      fail "chain $port forks or breaks after $after"
      break
    }
    if {[lindex $found 0 2]} {
      fail "chain $port gains an inversion after $after"
    }
    if {[llength $out]} {
      if {[lindex $out 0 1] ne "scan_out\[$port\]"} {
        fail "chain $port ends at [lindex $out 0 1]"
      }
      break
    }
    set last [lindex $next 0 1]
    if {[clock_source $last] ne $domain} {
      fail "chain $port leaves $domain at [$last getName]"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $port ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double($chained) / [llength $lengths]}]
puts "check: [llength $lengths] chains of $shortest to $longest flops, [format %.1f $mean] on average"
if {$longest > 1.1 * $mean} {
  fail "the longest chain of $longest flops is more than 10% above the mean of [format %.1f $mean]" scan_chain_balance
}

# Check that every clk and pclk flop but the excluded ones is on a chain
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master] && [clock_source $inst] in {clk pclk}} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
if {$scan_flops != $chained} {
  fail "$scan_flops scan flops, $chained of them on chains"
}
if {[llength $plain]} {
  fail "[llength $plain] clk or pclk flops are not scanned, such as [lrange $plain 0 2]"
}

puts "check: $failures failures"
if {$failures} {
  exit 1
}
