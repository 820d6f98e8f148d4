# Clock skew and insertion delay of clk

set skew_limit 80.0
set sram_lead_limit 30.0
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
puts "clock_skew: $::env(DEF) with $::env(SPEF) at $corner"

# Read the views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt $::env(VTS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the layout, its parasitics and the functional constraints
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc constraints/owr_func.sdc
set_propagated_clock [all_clocks]

# Collect the register and SRAM clock pins of clk, with their late arrival
# Clock gates are no sinks, so the root gate's own early pin is left out.
set arrival [dict create]
set kinds [dict create register 0 sram 0]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind register
  } else {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} {
    puts "clock_skew: [get_full_name $pin] has no clock arrival"
    continue
  }
  dict set arrival [get_full_name $pin] [list $kind $time]
  dict incr kinds $kind
}
puts "clock_skew: [dict get $kinds register] register and [dict get $kinds sram] SRAM clock pins"

set failures {}
if {[dict get $kinds register] == 0 || [dict get $kinds sram] != 11} {
  lappend failures "expected registers and 11 SRAM clock pins on clk"
}

# Report insertion delay and skew
proc spread {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end]]
}
set all_times {}
foreach kind {register sram} {
  set times [lmap {name entry} $arrival { expr {[lindex $entry 0] eq $kind ? [lindex $entry 1] : [continue]} }]
  if {![llength $times]} {
    continue
  }
  lassign [spread $times] low mean high
  puts [format "clock_skew: %-8s %6d pins  insertion min %6.1f  mean %6.1f  max %6.1f ps" $kind [llength $times] $low $mean $high]
  lappend all_times {*}$times
}
if {[llength $all_times]} {
  lassign [spread $all_times] low mean high
  set skew [expr {$high - $low}]
  puts [format "clock_skew: skew within clk %.1f ps (limit %.0f)" $skew $skew_limit]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
  }
}

# Compare each SRAM clock pin with the registers that feed the SRAM
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $cell]
  if {![dict exists $arrival $name/clk]} {
    lappend failures "$name/clk is not clocked by clk"
    continue
  }
  set sram_time [lindex [dict get $arrival $name/clk] 1]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set feeding {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set pin_name [get_full_name $pin]
    if {$pin_name ne "$name/clk" && [dict exists $arrival $pin_name]} {
      lappend feeding [lindex [dict get $arrival $pin_name] 1]
    }
  }
  if {![llength $feeding]} {
    lappend failures "no clk register feeds $name"
    continue
  }
  lassign [spread $feeding] low mean high
  set lead [expr {$mean - $sram_time}]
  puts [format "clock_skew: %-40s clock %6.1f  feeding %4d registers mean %6.1f  lead %6.1f ps" $name $sram_time [llength $feeding] $mean $lead]
  if {$lead > $sram_lead_limit} {
    lappend failures [format "$name is clocked %.1f ps ahead of its registers, more than %.0f" $lead $sram_lead_limit]
  }
}

# Judge
foreach failure $failures {
  puts "clock_skew: $failure"
}
if {[llength $failures]} {
  puts "clock_skew: FAIL at $corner"
  exit 1
}
puts "clock_skew: PASS at $corner"
