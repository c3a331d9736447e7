# Counter cache top settings

set design icc_top
set root [file normalize [file join [file dirname [info script]] .. ..]]
set netlist $::env(LEVEL_DIR)/$design.v
set design_sdc $root/constraints/icc_top.sdc
set bank_dir [file join [file dirname $::env(LEVEL_DIR)] icc_bank]
set bank_lef $bank_dir/icc_bank.lef

# Floorplan
set aspect 2.2
set edge_margin 4.0
set channel_height 12.0
set column_gap 6.0
set core_margin 1.08
set bank_halo 0.54
set clock_pin_x 5.0

# Routing
set min_layer M2
set max_layer M7
set route_adjustment 0.25

# Scan
set scan_chains 17
set bank_chains 2

# Placement
set place_density 0.60

# Clock tree
set clock_max_skew 20
set clock_buffer_sizes {BUFx8 BUFx12f BUFx16f BUFx24}
set clock_tree_buffer BUFx12f

# Repair
set hold_margin 10
set route_hold_margin 5
set route_slew_margin 10

source $root/flow/common.tcl
source $root/flow/scan.tcl

# Time the banks by the routed bank's view of each corner
foreach corner $level_corners {
  read_liberty -corner $corner $bank_dir/icc_bank_$corner.lib
}
