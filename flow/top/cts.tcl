# Counter cache top clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage place

set block [ord::get_db_block]

# Build the trees
# The banks count with their own latency from their timing views, so the
# top's registers come out level with the banks' registers, and the bank
# clock pins level with each other that much earlier. The root and every
# level above the leaves are x12f, the fastest repeater at the slow corner on
# the 730 um from the port to the far columns. On stages of 100 to 150 um the
# x16 and x24 buffers lose more in their own delay than their drive saves,
# and x8 is too weak.
set clock_buffers [lmap size $clock_buffer_sizes { string cat $size _ASAP7_75t_SL }]
set tree_buffer ${clock_tree_buffer}_ASAP7_75t_SL
set clock_tree_options [list -root_buf $tree_buffer -tree_buf $tree_buffer -buf_list $clock_buffers]
run_hook clock_tree

# Find the trunk, the clock nets from the port to the bank clock pins
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icc_bank"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set levels 0
  while {![llength [$net getBTerms]]} {
    if {[$net getName] ni $trunk} {
      lappend trunk [$net getName]
    }
    set net [[[driver_of $net] findITerm A] getNet]
    incr levels
  }
  lappend trunk [$net getName]
  puts "cts: [$inst getName] is $levels buffers from the clock port"
}
set trunk [lsort -unique $trunk]

# Route the trunk on M6 and M7 at double spacing
# M6 runs along the channel and M7 up the west region, both with about two
# thirds of M5's resistance. The router keeps wide rules on these layers
# only as taper, so the rule widens the spacing alone.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_layers M6-M7
run_hook trunk_routing
puts "cts: [llength $trunk] trunk nets on M6 and M7"

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners, and legalize
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -scenes slow > $level_dir/reports/cts_latency.rpt
report_clock_skew -scenes slow > $level_dir/reports/cts_skew.rpt
report_stage cts
save_stage cts
