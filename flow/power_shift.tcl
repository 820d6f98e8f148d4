# Scan shift power from a dump

set platform $::env(PLATFORM_DIR)
set layout $::env(POWER_LAYOUT)
set out $::env(POWER_OUT)

# Read the routed layout, its parasitics and the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $layout.def
read_spef $layout.spef
puts "power: read $layout"

# Apply the shift mode and the dump's activity
read_sdc constraints/owr_shift.sdc
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power

# Write every instance's power in the sign-off table's columns
file mkdir $out/power
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
close $table
puts "power: $count instances in $out/power/instances.tsv"

# Count the pins by where their activity came from
array set origins {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {![info exists origins($origin)]} { set origins($origin) 0 }
    incr origins($origin)
  }
}
foreach origin [lsort [array names origins]] {
  puts "power: activity origin $origin on $origins($origin) pins"
}
