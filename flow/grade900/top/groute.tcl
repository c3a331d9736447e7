# Counter cache top global route, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]

# Read the placed layout, or the one with the clock tree
set from $::env(GROUTE_FROM)
if {$from eq "cts"} {
  set ::clock_tree_built 1
}
open_stage $from
if {$from eq "cts"} {
  set_propagated_clock [all_clocks]
}
set name [expr {$from eq "cts" ? "cts_groute" : "groute"}]

# Hold the planned buses to their layers, then route, keeping the result
# where it overflows so that the channel can be judged
plan_bus_routes $name
set congestion_file $level_dir/reports/${name}_congestion.rpt
file delete $congestion_file
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $congestion_file -verbose

# Judge the timing, the channel and its mouth on the routes
estimate_parasitics -global_routing
report_stage $name
report_hold $name
report_vt_share $name
report_port_slacks $name
mouth_overflow $name $congestion_file
off_way_buffers $name 100
channel_slack $name
hit_path_slacks $name
save_stage $name
