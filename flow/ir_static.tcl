# Static IR drop from bump sources

set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
set net_name $::env(IR_NET)
set supply 0.63

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(IR_DEF)
puts "ir: $net_name of $::env(IR_DEF)"

# Take wire and via resistance from the platform's values, with M8 and M9 from the flow's platform script
# Both give kilohms per micron of a minimum-width wire and kilohms per cut, and the grid solver wants ohms per
# square and ohms per cut.
proc read_layer_rc {path} {
  set tech [ord::get_db_tech]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
      $layer setResistance [expr {1e3 * $kilohms * $width}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      [$tech findLayer $name] setResistance [expr {1e3 * $kilohms}]
    }
  }
  close $file
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
read_layer_rc $platform/setRC.tcl
read_layer_rc flow/platform.tcl

# Give a layer that neither file sets the value of the layer below it of the same kind
set below {}
foreach layer [$tech getLayers] {
  set kind [$layer getType]
  if {$kind ni {ROUTING CUT}} continue
  if {[$layer getResistance] <= 0.0 && [dict exists $below $kind]} {
    $layer setResistance [dict get $below $kind]
    puts "ir: [$layer getName] takes [dict get $below $kind] from the layer below"
  }
  if {[$layer getResistance] > 0.0} { dict set below $kind [$layer getResistance] }
  puts "ir: [$layer getName] [format %.4f [$layer getResistance]] ohm"
}

# Set every instance's power from the power run's table
set table [open $::env(IR_POWER)]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] 5] ne "total_w"} {
  error "ir: $::env(IR_POWER) has the header '$header'"
}
array set added {}
foreach entry [split $::env(IR_MACRO_MW) " "] {
  lassign [split $entry =] cell milliwatts
  set added($cell) [expr {1e-3 * $milliwatts}]
}

# Match the table's names, which carry no escapes, to the layout's
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set total 0.0
set count 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "ir: cannot read '$line'" }
  lassign $fields name cell internal switching leakage watts
  if {[info exists added($cell)]} { set watts [expr {$watts + $added($cell)}] }
  if {$watts <= 0.0} continue
  if {![info exists by_name($name)]} { error "ir: no instance $name in the layout" }
  set_pdnsim_inst_power -inst [$by_name($name) getName] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
puts "ir: [format %.3f [expr {1e3 * $total}]] mW over $count instances"

foreach supply_net [$block getNets] {
  if {[$supply_net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
  if {[$supply_net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
}

# Feed the net at the bumps alone
# The grid's block pins cover every M9 strap, so they become plain wires, and one pin holds a 4 um box at each bump.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set units [$block getDbUnitsPerMicron]
set sources 0
foreach {layer x y} $::env(IR_SOURCES) {
  set box [list [expr {round(($x - 2.0) * $units)}] [expr {round(($y - 2.0) * $units)}] \
             [expr {round(($x + 2.0) * $units)}] [expr {round(($y + 2.0) * $units)}]]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
  incr sources
}
$pin setPlacementStatus FIRM
puts "ir: $sources sources on $net_name"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
