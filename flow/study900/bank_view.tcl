# Cache bank timing view of one corner from placement, 900 MHz trial

source [file join [file dirname [info script]] bank_setup.tcl]
set corner [lindex $level_corners 0]

# Read the placed bank with its ports undriven
# A model counts the clock port's driver into every arc, so the drive is
# taken off the inputs, as the place stage does for the slow view.
read_db $level_dir/place.odb
read_sdc $design_sdc
set_level_routing
estimate_parasitics -placement
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name ${design}_$corner $level_dir/${design}_$corner.lib
puts "views: wrote the $corner view of the placed bank"
