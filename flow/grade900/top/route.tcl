# Counter cache top routing, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# Route globally, stopping on any overflow
plan_bus_routes route
puts "route: global routing adjustment $route_adjustment"
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $level_dir/reports/route_congestion.rpt -verbose

# Repair on the global routes at both corners, aiming past the period
# The estimate from placement gave the channel's nets about two thirds of
# the capacitance that their global routes have, so the weak gather cells
# and repeaters are mended here. Slew keeps 10% of its limit in hand for
# what detailed routing adds.
set groute_setup_margin 20
mouth_overflow groute $level_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute
report_hold groute
global_route -start_incremental
repair_design_free -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage grepair
report_hold grepair
report_vt_share grepair
report_port_slacks grepair
mouth_overflow grepair $level_dir/reports/route_congestion_repair.rpt
channel_slack grepair
hit_path_slacks grepair
save_stage grepair

# Stop before detailed routing where setup is far from met
# Detailed routing and the repair after it gained 20 to 45 ps over the
# global routes on this kit, so a worse miss is judged and mended first.
# The final revision starts at -31 ps, all of it on reenc_req_ready into the
# load enable of reenc_req_data, which the grade's RTL replaces with a skid
# register.
set route_start_limit 40
set worst [worst_slack -max]
if {$worst < -$route_start_limit} {
  error [format "route: worst setup slack %.1f ps on the global routes, more than %.0f ps short, so detailed routing is not started" \
    $worst $route_start_limit]
}

# Repair antennas
# The technology LEF has no antenna rules, so this is expected to find none.
repair_antennas -ratio_margin 10
check_antennas -report_file $level_dir/reports/antenna.rpt

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $level_dir/reports/route_drc.rpt -verbose 1

# Repair setup and hold on the extracted routes
set route_setup_margin 20
run_hook route_repair

# Fill the rows
# Only plain fillers go in after routing: decaps could break spacing to wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# Count what is left
run_hook route_check
run_hook extraction
report_stage route
report_hold route
report_limits route
report_vt_share route
report_port_slacks route
mouth_markers route $level_dir/reports/route_check.rpt
off_way_buffers route 100
bank_wires route
channel_slack route
hit_path_slacks route
puts "route: [llength [[ord::get_db_block] getNets]] nets"
save_stage route
