# Cache bank routing, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# Count the gcell edges over their adjusted capacity in a congestion report
# The router stops on its own where an edge has no free track left, and goes
# on past edges that only use part of the kept-back share, which this counts.
proc report_overflow {name report} {
  set file [open $report]
  set count [regexp -all -line {^violation type: } [read $file]]
  close $file
  puts "$name: $count gcell edges over their adjusted capacity"
  return $count
}

# Route globally, stopping on any overflow
# Over the data SRAMs only M6 runs east to west, and the read data of all
# four SRAMs crosses them to the update logic in the middle column. M6 has no
# pins to reach, so it keeps a smaller share of its tracks back.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set_global_routing_layer_adjustment $max_layer $route_top_adjustment
global_route -congestion_report_file $level_dir/reports/route_congestion.rpt -verbose
report_overflow groute $level_dir/reports/route_congestion.rpt

# Repair on the global routes at both corners
# Hold is held to a smaller margin here than after the tree, so that ends a
# few ps under that margin are not padded again. Slew keeps 10% of its limit
# in hand for what detailed routing adds.
estimate_parasitics -global_routing
report_stage groute
global_route -start_incremental
repair_design_free -slew_margin $route_slew_margin
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage grepair
report_vt_share grepair
save_stage groute

# Stop before detailed routing while setup is still far from met
report_overflow grepair $level_dir/reports/route_congestion_repair.rpt
if {[worst_slack -max] < $route_start_slack} {
  error [format "grepair: worst setup slack %.1f ps is under %.1f ps, so detailed routing is not started" \
    [worst_slack -max] $route_start_slack]
}

# Repair antennas
# The technology LEF has no antenna rules, so this is expected to find none.
repair_antennas -ratio_margin 10
check_antennas -report_file $level_dir/reports/antenna.rpt

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $level_dir/reports/route_drc.rpt -verbose 1

# Fill the rows
# Only plain fillers go in after routing: decaps could break spacing to wires.
# Each threshold voltage's rows take its own fillers.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# Count what is left
run_hook route_check
run_hook extraction
report_stage route
report_limits route
report_vt_share route
puts "route: [llength [[ord::get_db_block] getNets]] nets"
save_stage route
