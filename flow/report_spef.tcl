# Parasitics of one corner

read_db $::env(LAYOUT_DIR)/final.odb

# Extract with the platform's rules
# ASAP7 ships one rule set with one model, so every corner gets the same wires and differs only in its cells.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write through a temporary file, so that a failed session leaves no SPEF behind
set spef $::env(LAYOUT_DIR)/final_$::env(CORNER).spef
write_spef $spef.new
file rename -force $spef.new $spef
puts "spef: wrote $spef"
