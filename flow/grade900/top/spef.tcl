# Counter cache top parasitics of one corner, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $level_corners 0]

# Extract the final layout and write its parasitics
read_db $level_dir/final.odb
set_level_routing
run_hook extraction
write_spef $level_dir/final_$corner.spef
puts "spef: wrote the $corner parasitics"
