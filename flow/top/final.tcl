# Counter cache top final database

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# The last layout stage: route, or the ECO where a revision has one
set last_stage route
if {[info exists ::env(TOP_FINAL_FROM)] && $::env(TOP_FINAL_FROM) ne ""} {
  set last_stage $::env(TOP_FINAL_FROM)
}
puts "final: from the $last_stage stage"
open_stage $last_stage
set_propagated_clock [all_clocks]

# Time the extracted layout at both corners
run_hook extraction
report_clock_latency -scenes slow > $level_dir/reports/final_latency.rpt
report_clock_skew -scenes slow > $level_dir/reports/final_skew.rpt
report_stage final
report_limits final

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
