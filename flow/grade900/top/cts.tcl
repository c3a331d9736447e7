# Counter cache top clock tree, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the trees as released
# The root and every level above the leaves are x12f, and the banks count
# with their own latency from their timing views.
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
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_layers M6-M7
run_hook trunk_routing
puts "cts: [llength $trunk] trunk nets on M6 and M7"

# Hold the planned buses to their layers again, behind the new buffers
plan_bus_routes cts

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Internal clock latency of the bank's view at a slew, as {min max} in ps
# The view gives the bank's earliest and latest register clock behind its
# pin as tables over the pin's slew.
proc bank_internal_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set result {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "cts: $lib_file has no ${kind}_clock_tree_path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "cts: $lib_file has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 0} {$i < [llength $slews] - 1} {incr i} {
      set low [lindex $slews $i]
      set high [lindex $slews [expr {$i + 1}]]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $delays $i] + $share * ([lindex $delays [expr {$i + 1}]] - [lindex $delays $i])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Clock arrival of a pin at a corner, midway between early and late, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "cts: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Balance the banks' registers with the top's
# The tree levels the top's registers with the latest register behind each
# bank's pin, so the banks' registers run earlier than the top's, and the
# flat reference, which the banks' registers set, comes before every top
# port register. Each bank's pin is delayed until the middle of its view's
# internal latency meets the top's reference arrival at the slow corner.
proc balance_banks {} {
  global bank_dir bank_clock_delay_cell bank_balance_step
  set block [ord::get_db_block]
  set delays 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icc_bank"} {
      continue
    }
    set name [$inst getName]
    for {set step 0} {$step < 6} {incr step} {
      set reference [lindex [at_mean_arrival clk] end]
      set target [dict get [::clock_arrival::sinks clk] slow $reference]
      set pin [get_pins $name/clk]
      lassign [bank_internal_latency $bank_dir/icc_bank_slow.lib [get_property $pin slew_max_rise]] early late
      set arrival [expr {[pin_arrival $pin slow] + ($early + $late) / 2}]
      set gap [expr {$target - $arrival}]
      if {$gap < $bank_balance_step} {
        break
      }
      set index [incr delays]
      insert_buffer -buffer_cell $bank_clock_delay_cell -load_pins $pin \
        -buffer_name bank_clock_delay_$index -net_name bank_clknet_delay_$index
      estimate_parasitics -placement
    }
    puts [format "cts: %s registers at %.1f ps against the top's %.1f ps at the slow corner, %d delay buffers" \
      $name $arrival $target $step]
  }
  return $delays
}
balance_banks

set port_map [port_register_map]
report_port_clock cts_tree $port_map

# Give each port group's registers leaf nets of their own
# Where a leaf buffer drives other sinks too, a copy of it on the same input
# takes the group's clock pins, so that their arrival stays where the tree
# put it. Behind a clock gate the group's pins get a buffer of their own.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc centre_of {iterms} {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set owners [register_owners $port_map]
set leaf_groups {}
dict for {register group} $owners {
  set inst [$block findInst $register]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict lappend leaf_groups [[$clock_pin getNet] getName] $group $clock_pin
}
set copies 0
set gated 0
set own 0
set group_leaves {}
dict for {net_name entries} $leaf_groups {
  set net [$block findNet $net_name]
  set by_group {}
  foreach {group iterm} $entries {
    dict lappend by_group $group $iterm
  }
  set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {[dict size $by_group] == 1 && $sinks == [llength [lindex [dict values $by_group] 0]]} {
    dict lappend group_leaves [lindex [dict keys $by_group] 0] $net_name
    incr own
    continue
  }
  set driver [net_driver $net]
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  dict for {group pins} $by_group {
    set index [incr copies]
    if {[string match BUF* [$master getName]]} {
      set copy [odb::dbInst_create $block $master port_clock_${group}_$index]
      set input_net [[$driver_inst findITerm A] getNet]
      [$copy findITerm A] connect $input_net
      set new_net [odb::dbNet_create $block port_clknet_${group}_$index]
      $new_net setSigType CLOCK
      [$copy findITerm Y] connect $new_net
      foreach pin $pins {
        $pin disconnect
        $pin connect $new_net
      }
      lassign [centre_of $pins] x y
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      dict lappend group_leaves $group [$new_net getName]
    } else {
      incr gated
      set names [lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
      set buffer [insert_buffer -buffer_cell $gated_leaf_buffer -load_pins [get_pins $names] \
        -buffer_name port_clock_${group}_$index -net_name port_clknet_${group}_$index]
      dict lappend group_leaves $group [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
    }
  }
}
puts "cts: port registers on [expr {$own + $copies}] leaf nets of their own, $copies new, $gated of them behind clock gates"
global_connect
detailed_placement
estimate_parasitics -placement
report_port_clock cts_leaves $port_map

# Bring each port group's leaf nets within the window of the reference
# A leaf whose registers come early gets a copy of its own driver in front
# of them, one tree stage of delay. No leaf came late enough to need a
# higher branch.
proc leaf_offset {net_name reference_arrival arrivals} {
  set net [[ord::get_db_block] findNet $net_name]
  set values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [dict exists $arrivals $pin]} {
      lappend values [expr {[dict get $arrivals $pin] - $reference_arrival}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set delayed 0
set late 0
for {set round 0} {$round < 3} {incr round} {
  set moves 0
  dict for {group leaves} $group_leaves {
    set clock [group_clock $group]
    set reference [lindex [at_mean_arrival $clock] end]
    set arrivals [register_arrivals $clock slow]
    set reference_arrival [dict get $arrivals $reference]
    set next_leaves {}
    foreach net_name $leaves {
      set offset [leaf_offset $net_name $reference_arrival $arrivals]
      if {$offset eq "" || $offset >= -$port_clock_window} {
        if {$offset ne "" && $offset > $port_clock_window && $round == 0} {
          incr late
          puts [format "cts: %s leaf %s at %+.1f ps of the reference, late" $group $net_name $offset]
        }
        lappend next_leaves $net_name
        continue
      }
      set net [$block findNet $net_name]
      set master [[[net_driver $net] getInst] getMaster]
      set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ?
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
      set index [incr delayed]
      set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $pins] \
        -buffer_name port_clock_delay_$index -net_name port_clknet_delay_$index]
      lappend next_leaves [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
      incr moves
      puts [format "cts: %s leaf %s at %+.1f ps of the reference, delayed" $group $net_name $offset]
    }
    dict set group_leaves $group $next_leaves
  }
  if {!$moves} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delayed port leaves delayed, $late late, window $port_clock_window ps"
set port_clock [report_port_clock cts_aligned $port_map]

# Write the port groups' leaf nets for the later stages
set file [open $level_dir/port_leaves.txt w]
dict for {group leaves} $group_leaves {
  foreach net_name $leaves {
    puts $file [list $group $net_name]
  }
}
close $file

# Repair setup, then hold at both corners, and legalize
# The constraints are read again first, so that the port budgets count from
# the reference that the moved leaves leave.
read_sdc $design_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -scenes slow > $level_dir/reports/cts_latency.rpt
report_clock_skew -scenes slow > $level_dir/reports/cts_skew.rpt
report_stage cts
report_hold cts
report_vt_share cts
report_port_slacks cts
report_port_clock cts $port_map
save_stage cts
