# Timing view of one corner

source flow/settings.tcl
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Read the slow or fast corner as the layout does
if {$corner ne "typical"} {
  set view_corners [list $corner]
  source flow/corners.tcl
}

# Read the typical corner, which the layout never loads
# The parasitics come from the corner's own SPEF, so no wire values are set.
if {$corner eq "typical"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  foreach vt $::env(VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

read_db $::env(LAYOUT_DIR)/final.odb

# Copy the functional constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc.
set ports_sdc $::env(LAYOUT_DIR)/views_ports_$corner.sdc
set source [open constraints/owr_ports.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell}]
close $source
set copy [open $ports_sdc w]
puts $copy [join $lines \n]
close $copy
set func_sdc $::env(LAYOUT_DIR)/views_func_$corner.sdc
set source [open constraints/owr_func.sdc]
set text [string map [list constraints/owr_ports.sdc $ports_sdc] [read $source]]
close $source
set copy [open $func_sdc w]
puts $copy $text
close $copy

# Time the routed layout against the tree and write the model
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/final_$corner_tag.spef
write_timing_model -library_name owr_$corner $::env(LAYOUT_DIR)/owr_$corner.lib
