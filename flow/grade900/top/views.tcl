# Counter cache top views of one corner, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $level_corners 0]

# Read the final layout with the view's constraints
# The view's SDC has no set_driving_cell, because a model counts the clock
# port's driver into every arc.
set ::clock_tree_built 1
read_db $level_dir/final.odb
read_sdc $level_dir/${design}_views.sdc
set_propagated_clock [all_clocks]
set_level_routing
run_hook extraction

# Write the model
write_timing_model -scene $corner -library_name ${design}_$corner $level_dir/${design}_$corner.lib
puts "views: wrote the $corner view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  puts "views: wrote the abstract"
}
