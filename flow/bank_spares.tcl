# Cache bank spare cells

source [file join [file dirname [info script]] bank setup.tcl]
source $root/flow/spares.tcl

# Hold the session to make's thread count, which the common settings raise
if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

# Open the signed-off routed bank
set ::clock_tree_built 1
read_db $::env(SPARES_FROM)
read_sdc $design_sdc
set_dont_use $dont_use_cells
set_level_routing
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Spread 21 groups over the logic
# Three groups stand up each column of logic between the data SRAMs, and four
# across by three up fill the band below them, around the tag SRAMs. 21 groups
# of 11 cells make 231 spares, 1% of the bank's 23,003 synthesized cells, and
# no cell of the bank lies more than 26 um from a group.
set spots {
  29.5 66   69.8 66   110.0 66
  29.5 90   69.8 90   110.0 90
  29.5 115  69.8 115  110.0 115
  32 8      57 8      82 8      107 8
  32 26     57 26     82 26     107 26
  32 44     57 44     82 44     107 44
}
insert_spares $spots

# Count what is left
run_hook route_check
puts "spares: [llength [[ord::get_db_block] getNets]] nets"

# Save as the routed database, which the bank's final stage reads
save_stage route
