# Timing report of one mode and corner

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the corner's cells, RVT first
# The fast corner ships two SIMPLE RVT libraries, and the older one has the date of the other corners' libraries.
foreach vt $::env(VTS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}

# Read the SRAMs' typical view, which stands in at every corner and is derated by the SDC
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $layout/final.odb

# Read the wires before the constraints
# The port budgets are set against the mean clock arrival at the port registers, which needs the extracted tree.
read_spef $layout/final_$corner.spef

# Constrain the mode on the built tree
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc constraints/owr_$mode.sdc
set_propagated_clock [all_clocks]
puts "report: $mode at $corner, [llength [all_registers]] registers"

# Write the full reports
set base $::env(REPORT_DIR)/${mode}_$corner
report_tns -digits 2 > $base.rpt
report_wns -digits 2 >> $base.rpt
report_worst_slack -max -digits 2 >> $base.rpt
report_worst_slack -min -digits 2 >> $base.rpt
report_check_types -recovery -removal -max_slew -max_capacitance -max_fanout -min_pulse_width -min_period \
  -digits 2 >> $base.rpt
report_check_types -violators -digits 2 >> $base.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 2 >> $base.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 2 >> $base.rpt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 -format full_clock_expanded \
  -digits 2 >> $base.rpt
report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 5 -format full_clock_expanded \
  -digits 2 >> $base.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format full_clock_expanded -digits 2 >> $base.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format full_clock_expanded -digits 2 >> $base.rpt
puts "report: wrote $base.rpt"

# Escape a name for JSON
proc json_text {text} {
  string map {\\ \\\\ \" \\\"} $text
}

# Describe a path as JSON, with its cells' places on the die
proc path_json {path_end} {
  set block [ord::get_db_block]
  set scale [expr {1.0 / [$block getDefUnits]}]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set cells {}
  set seen 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin eq $start} {
      set seen 1
    }
    if {!$seen || [get_property $pin is_port]} {
      continue
    }
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    if {[lsearch -exact -index 0 $cells $name] < 0} {
      set box [[sta::sta_to_db_inst $instance] getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2.0) * $scale}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2.0) * $scale}]
      lappend cells [list $name [get_property $instance ref_name] $x $y]
    }
  }
  set items {}
  foreach cell $cells {
    lassign $cell name master x y
    lappend items [format {{"name": "%s", "cell": "%s", "x": %.2f, "y": %.2f}} [json_text $name] $master $x $y]
  }
  set clock [get_property $path_end endpoint_clock]
  set clock_name [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
  format {{"start": "%s", "end": "%s", "clock": "%s", "slack": %.2f, "cells": [%s]}} \
    [json_text [get_full_name $start]] [json_text [get_full_name $end]] $clock_name \
    [get_property $path_end slack] [join $items ", "]
}

# Find the worst slack of a set of paths, or null where there is none
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return null
  }
  format %.2f [tcl::mathfunc::min {*}[lmap path_end $ends { get_property $path_end slack }]]
}

# Gather the figures
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures [dict create \
  setup_wns [format %.2f [worst_slack -max]] \
  setup_tns [format %.2f [total_negative_slack -max]] \
  hold_wns [format %.2f [worst_slack -min]] \
  hold_tns [format %.2f [total_negative_slack -min]] \
  recovery [worst -path_delay max -path_group asynchronous] \
  removal [worst -path_delay min -path_group asynchronous] \
  input_setup [worst -path_delay max -from $inputs] \
  input_hold [worst -path_delay min -from $inputs] \
  output_setup [worst -path_delay max -to $outputs] \
  output_hold [worst -path_delay min -to $outputs] \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count] \
  fanout_violations [sta::max_fanout_violation_count]]

# Stop on a figure that the timer could not give
# Removal alone may be missing, because every asynchronous reset pin is driven from the reset ports, which have no
# hold check.
dict for {name value} $figures {
  if {$value eq "null" && $name ne "removal"} {
    error "report: no paths for $name in $mode at $corner"
  }
  if {$value ne "null" && (![string is double -strict $value] || abs($value) > 1e9)} {
    error "report: $name is $value in $mode at $corner"
  }
}

# Write the summary and the worst paths
set setup_paths [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack]
set hold_paths [find_timing_paths -path_delay min -group_path_count 5 -sort_by_slack]
set summary [open $base.json.new w]
puts $summary "{"
puts $summary "  \"mode\": \"$mode\",\n  \"corner\": \"$corner\",\n  \"database\": \"[json_text $layout]\","
puts $summary "  \"spef\": \"[json_text $layout/final_$corner.spef]\",\n  \"unit\": \"ps\","
dict for {name value} $figures {
  puts $summary "  \"$name\": $value,"
}
puts $summary "  \"setup_paths\": \[\n    [join [lmap path_end $setup_paths { path_json $path_end }] ",\n    "]\n  \],"
puts $summary "  \"hold_paths\": \[\n    [join [lmap path_end $hold_paths { path_json $path_end }] ",\n    "]\n  \]"
puts $summary "}"
close $summary
file rename -force $base.json.new $base.json
puts "report: $mode $corner setup [dict get $figures setup_wns] ps, hold [dict get $figures hold_wns] ps"
puts "report: wrote $base.json"
