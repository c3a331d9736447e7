# Handoff constraints of one mode

source $::env(LEVEL_SETUP)
set mode $::env(SIGNOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# Read the final layout with its extracted clock tree
# The port budgets refer to the register nearest the mean clock arrival, so
# the constraints are read once the tree's wires are extracted.
set ::clock_tree_built 1
read_db $level_dir/final.odb
set_level_routing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $design_sdc

# Write the resolved constraints
write_sdc -digits 4 $sdc

# Drop the library from each set_driving_cell
# write_sdc names the first corner's library, which a session of another
# corner does not hold.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "handoff: wrote the $mode constraints of $design to $sdc"
