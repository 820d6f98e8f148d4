# Scan flop swap

source flow/settings.tcl
source flow/platform.tcl
source flow/clock_source.tcl

read_db $::env(LAYOUT_DIR)/1_floorplan.odb
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every clk and pclk flop for its scan twin, keeping its name
# The scan flop has QN alone, like the flop it replaces, so the chains invert at every stage.
set swapped [dict create clk 0 pclk 0]
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set domain [clock_source $inst]
  set excluded [expr {$domain ni {clk pclk}}]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $domain
}
puts "scan: swapped [dict get $swapped clk] clk and [dict get $swapped pclk] pclk flops, kept $kept plain"

write_db $::env(LAYOUT_DIR)/2_scan.odb
write_def $::env(LAYOUT_DIR)/2_scan.def
