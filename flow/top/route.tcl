# Counter cache top routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# Route globally, stopping on any overflow
# A revision with more logic in the west region may leave the global router
# more room, so that detailed routing converges at the channel mouth.
if {[info exists ::env(TOP_ROUTE_ADJUSTMENT)] && $::env(TOP_ROUTE_ADJUSTMENT) ne ""} {
  set route_adjustment $::env(TOP_ROUTE_ADJUSTMENT)
}
puts "route: global routing adjustment $route_adjustment"
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $level_dir/reports/route_congestion.rpt -verbose

# Repair on the global routes at both corners
# Hold is held to a smaller margin here than after the tree, so that ends a
# few ps under that margin are not padded again. Slew keeps 10% of its limit
# in hand for what detailed routing adds.
estimate_parasitics -global_routing
report_stage groute
global_route -start_incremental
repair_design_free -slew_margin $route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage grepair
save_stage groute

# Repair antennas
# The technology LEF has no antenna rules, so this is expected to find none.
repair_antennas -ratio_margin 10
check_antennas -report_file $level_dir/reports/antenna.rpt

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $level_dir/reports/route_drc.rpt -verbose 1

# Repair setup and hold on the extracted routes
# The far banks' response paths cross the whole channel behind their hold
# buffers, and the estimate at global route leaves them a few ps short at
# sign-off, so the routed layout is repaired to a setup margin.
set route_setup_margin 20
run_hook route_repair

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
puts "route: [llength [[ord::get_db_block] getNets]] nets"
save_stage route
