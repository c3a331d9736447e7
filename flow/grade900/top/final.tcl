# Counter cache top final database, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# Time the extracted layout at both corners
run_hook extraction
report_clock_latency -scenes slow > $level_dir/reports/final_latency.rpt
report_clock_skew -scenes slow > $level_dir/reports/final_skew.rpt
report_stage final
report_hold final
report_limits final
report_vt_share final
report_port_slacks final
hit_path_slacks final
set port_map [port_register_map]
report_port_clock final $port_map
report_port_distances final $port_map

# Write each port's registers, for the flat timing of the port paths
set file [open $level_dir/port_registers.txt w]
dict for {group ports} $port_map {
  dict for {port registers} $ports {
    puts $file [list $group $port $registers]
  }
}
close $file

# Count cells and area
set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fill
  } elseif {![string match TAPCELL* $master]} {
    incr cells
  }
}
puts "final: $cells cells, $fill fillers"

# Write the database and the netlist
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/final.v
