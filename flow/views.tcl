# Timing view of one corner

source flow/settings.tcl
set view_corners [list $::env(CORNER)]
source flow/corners.tcl

read_db $::env(LAYOUT_DIR)/final.odb

# Copy the functional constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc.
set ports_sdc $::env(LAYOUT_DIR)/views_ports.sdc
set source [open constraints/owr_ports.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell}]
close $source
set copy [open $ports_sdc w]
puts $copy [join $lines \n]
close $copy
set func_sdc $::env(LAYOUT_DIR)/views_func.sdc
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
read_spef $::env(LAYOUT_DIR)/final.spef
write_timing_model -library_name owr_$::env(CORNER) $::env(LAYOUT_DIR)/owr_$::env(CORNER).lib
