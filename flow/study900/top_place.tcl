# Counter cache top global placement, 900 MHz trial

source [file join [file dirname [info script]] top_setup.tcl]
open_stage pdn

# Place
global_placement -timing_driven -density $place_density

# Stitch sixteen chains through the banks and one for the register domain
# Each core chain takes an even share of the top's core flops, in location
# order, then one bank chain.
set block [ord::get_db_block]
set core_flops [order_by_location [scan_flops clk]]
set chain 0
foreach share [split_evenly $core_flops [expr {$scan_chains - 1}]] {
  set bank [$block findInst u_bank[expr {$chain / $bank_chains}]]
  set pin [expr {$chain % $bank_chains}]
  stitch_chain $chain [concat [flop_links $share] [list [list $bank "scan_in\[$pin\]" "scan_out\[$pin\]"]]]
  incr chain
}
stitch_chain $chain [flop_links [order_by_location [scan_flops reg_clk]]]

# Repair and legalize
check_constraints
check_constraint_matches $design_sdc

# Buffer every port
# A port must meet a buffer before any logic, so that its load and drive stay
# the same whatever the logic behind it becomes.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design_free
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
report_stage place
save_stage place
