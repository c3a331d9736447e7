# Cache bank final database, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Time the extracted layout at both corners
run_hook extraction
report_clock_latency -clocks clk -scenes slow > $level_dir/reports/final_latency.rpt
# The skew report names no clock, because OpenROAD's fails on -clocks, and
# the bank has one clock.
report_clock_skew -scenes slow > $level_dir/reports/final_skew.rpt
report_stage final
report_limits final
report_vt_share final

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

# Write the database, the netlist and the abstract
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/final.v
write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
