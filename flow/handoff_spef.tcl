# Handoff parasitics of one corner

source $::env(LEVEL_SETUP)
set corner [lindex $level_corners 0]
set spef $::env(HANDOFF_SPEF)

# Extract the final layout with the flow's rules
# The rules file holds one model, number 0, so every corner's SPEF carries the
# same parasitics. Coupling capacitance is kept, unlike the flow's own
# extraction for timing.
read_db $level_dir/final.odb
set_level_routing
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the SPEF
write_spef $spef
puts "handoff: wrote the $corner parasitics of $design to $spef"
