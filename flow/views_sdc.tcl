# Constraints of one mode, resolved on the final layout

source flow/settings.tcl
set view_corners slow
source flow/corners.tcl

read_db $::env(LAYOUT_DIR)/final.odb

# Read the mode against the built tree
# The port budgets are taken from the mean clock arrival of the layout, so they are resolved here to a
# reference pin, and the written file no longer needs the sign-off command's helper.
set ::clock_tree_built 1
read_sdc constraints/owr_$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(LAYOUT_DIR)/owr_$::env(MODE).sdc
