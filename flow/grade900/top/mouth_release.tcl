# Channel mouth figures of a released routed top at the grade's period

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] mouth.tcl]

# Read the released database with the grade's constraints
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_sdc $design_sdc
set_propagated_clock [all_clocks]
set_level_routing
run_hook extraction
puts [format "mouth: release %s at 1.111 ns, worst setup slack %.1f ps" $::env(RELEASE_DB) [worst_slack -max]]

# Count the same figures as the grade's stages
off_way_buffers release 100
bank_wires release
channel_slack release
hit_path_slacks release
mouth_markers release $::env(RELEASE_MARKERS)
