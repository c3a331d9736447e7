# Counter cache top ECO on the routed layout, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Repair the routed layout again where it misses the ECO's margins, in ps
# The route stage's repair aims at the same margins, so this round takes the
# ends that it left, on routes that detailed routing has settled.
set eco_setup_margin 10
set eco_hold_margin 5
run_hook extraction
set setup [worst_slack -max]
set hold [worst_slack -min]
set over [report_limits eco_start]
puts [format "eco: routed layout at %.1f ps setup and %.1f ps hold, margins %s and %s ps" \
  $setup $hold $eco_setup_margin $eco_hold_margin]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $over} {
  remove_fillers
  set route_setup_margin $eco_setup_margin
  set route_hold_margin $eco_hold_margin
  run_hook route_repair
  filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
  global_connect
  check_placement
} else {
  puts "eco: the routed layout meets the margins, no repair"
}

# Count what is left
run_hook route_check
run_hook extraction
report_stage eco
report_hold eco
report_limits eco
report_vt_share eco
report_port_slacks eco
mouth_markers eco $level_dir/reports/route_check.rpt
off_way_buffers eco 100
channel_slack eco
save_stage eco
