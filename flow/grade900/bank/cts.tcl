# Cache bank clock tree, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
open_stage spares

set block [ord::get_db_block]

# Build one tree for registers and SRAMs
# The SRAM clock pins stay on the clock while the tree is built. This tree
# builder gives each SRAM a leaf buffer under the registers' own branches,
# at their depth, where an SRAM hung on the nearest ungated leaf afterwards
# was 100 um from one and came 30 ps late. SLVT buffers keep insertion about
# 30 ps below LVT's.
set clock_buffers [lmap size $clock_buffer_sizes { string cat $size _ASAP7_75t_SL }]
set clock_tree_options [list -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers]
run_hook clock_tree

# Check that each SRAM hangs on the register tree
# Walking up from its pin, its branch must join branches that clock
# registers below the root, and no clock gate may lie above it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DF* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [clocks_registers [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set levels 0
  set joined ""
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      error "cts: [$inst getName] is clocked behind the gate [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
    incr levels
    if {$joined eq "" && [clocks_registers $net]} {
      set joined [$net getName]
      set joined_level $levels
    }
  }
  if {$joined eq "" || [llength [$net getBTerms]] && $joined eq [$net getName]} {
    error "cts: [$inst getName] has a tree of its own from the clock port"
  }
  puts "cts: [$inst getName] joins the register tree at $joined, $joined_level of $levels levels up"
}

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Repair setup and hold together at both corners, and legalize
# Hold buffers on the tag SRAM inputs, which need 50 ps of hold, took 23 ps
# of setup when hold was repaired after setup, so both are repaired at once.
estimate_parasitics -placement
report_stage cts_tree
repair_timing -setup_margin $cts_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow > $level_dir/reports/cts_latency.rpt
# The skew report names no clock, because OpenROAD's fails on -clocks, and
# the bank has one clock.
report_clock_skew -scenes slow > $level_dir/reports/cts_skew.rpt
report_stage cts
report_vt_share cts
save_stage cts
