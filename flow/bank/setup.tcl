# Cache bank settings

set design icc_bank
set root [file normalize [file join [file dirname [info script]] .. ..]]
set netlist $::env(LEVEL_DIR)/$design.v
set design_sdc $root/constraints/icc_bank.sdc

# Floorplan
set utilization 0.52
set core_margin 1.08
set port_span 48.0
set macro_halo 1.08
set hold_strip 4.0
set hold_strip_density 30

# Routing
set min_layer M2
set max_layer M6
set route_adjustment 0.25

# Scan
set scan_chains 2

# Placement
set place_density 0.60

# Clock tree
set clock_max_skew 30
set clock_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f}

# Repair
set hold_margin 10
set route_hold_margin 5
set route_slew_margin 10

source $root/flow/common.tcl
source $root/flow/scan.tcl
