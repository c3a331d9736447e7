# Cache bank global placement, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

# Place
global_placement -timing_driven -density $place_density

# Release the hold-buffer strips
# They only thin out global placement, and the taps at the row ends lie
# under them, which legal placement refuses.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch two chains, one in each half of the bank
set flops [lsort -integer -index 0 [lmap inst [scan_flops clk] {
  list [lindex [$inst getLocation] 0] $inst
}]]
set flops [lmap pair $flops { lindex $pair 1 }]
set chain 0
foreach half [split_evenly $flops $scan_chains] {
  stitch_chain $chain [flop_links [order_by_location $half]]
  incr chain
}

# Check the constraints
check_constraints
check_constraint_matches $design_sdc

# Buffer every port
# A port must meet a buffer before any logic, so that its load and drive stay
# the same whatever the logic behind it becomes.
buffer_ports -inputs -outputs

# Repair and legalize
# Setup is repaired past the period by the margin, which covers what
# release 1.2's bank lost from placement to sign-off.
estimate_parasitics -placement
repair_design_free
detailed_placement
estimate_parasitics -placement
report_vt_share place_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
report_stage place
report_vt_share place
save_stage place

