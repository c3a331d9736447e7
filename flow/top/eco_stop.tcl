# Counter cache top functional ECO on a routed release

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Read the routed top of the earlier release
foreach name {TOP_ECO_START TOP_ECO_EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_stop: $name is not set"
  }
}
puts "eco_stop: starting from $::env(TOP_ECO_START)"
read_db $::env(TOP_ECO_START)
read_sdc $design_sdc
set_dont_use $dont_use_cells
set_level_routing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the start on its extracted routes
run_hook extraction
report_stage eco_stop_start
puts [format "eco_stop_start: worst hold slack %.1f ps" [worst_slack -min]]

# Register inputs that get a delay cell
# TOP_ECO_DELAY_PINS names them as REGISTER/PIN, the register as the RTL
# names it, with * allowed. With TOP_ECO_DELAY_BELOW (ps), only those whose
# hold slack at the fast corner lies below it are taken.
set delay_cell HB1xp67_ASAP7_75t_R
if {[info exists ::env(TOP_ECO_DELAY_CELL)] && $::env(TOP_ECO_DELAY_CELL) ne ""} {
  set delay_cell $::env(TOP_ECO_DELAY_CELL)
}
set delay_patterns {}
if {[info exists ::env(TOP_ECO_DELAY_PINS)]} {
  set delay_patterns $::env(TOP_ECO_DELAY_PINS)
}
set delay_below ""
if {[info exists ::env(TOP_ECO_DELAY_BELOW)]} {
  set delay_below $::env(TOP_ECO_DELAY_BELOW)
}

proc hold_slack {iterm} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [sta::db_to_sta_pin $iterm]] 0]
  sta::time_sta_ui [$path slack]
}

proc setup_slack {iterm} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [sta::db_to_sta_pin $iterm]] 0]
  sta::time_sta_ui [$path slack]
}

# Match register names without the mapper's suffix and the database's escapes
set delay_pins {}
foreach pattern $delay_patterns {
  set register_pattern [string map {[ \\[ ] \\]} [file dirname $pattern]]
  set pin [file tail $pattern]
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]]
    if {![string match $register_pattern $name] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    incr matched
    set iterm [$inst findITerm $pin]
    set slack [hold_slack $iterm]
    if {$delay_below eq "" || $slack < $delay_below} {
      lappend delay_pins $iterm
      set delay_start([$inst getName]) [list $slack [setup_slack $iterm]]
    }
  }
  if {!$matched} {
    error "eco_stop: no register input matches $pattern"
  }
}
puts "eco_stop: [llength $delay_pins] register inputs get a delay cell"

# Record every cell of the start
array set start_cell {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco_stop: [array size start_cell] cells in the start, fillers aside"

# Route with the room that the revision's route stage left the global router
if {[info exists ::env(TOP_ROUTE_ADJUSTMENT)] && $::env(TOP_ROUTE_ADJUSTMENT) ne ""} {
  set route_adjustment $::env(TOP_ROUTE_ADJUSTMENT)
}
puts "eco_stop: global routing adjustment $route_adjustment"
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
remove_fillers
global_route -start_incremental

# Edit the netlist
# Each changed register's D input is joined to a copy of its cone in the new
# netlist. The copy reads the database's own nets wherever the new netlist
# has the same structure over the same registers, ports and macro pins.
set new_cells {}
set changed_registers {}
set touched_nets {}
set dropped_nets {}

proc middle_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_source {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      return [eco_net [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_stop: the database has no $inst_name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco_stop: $inst_name/$pin drives no net"
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $args 0]] getNet]
    }
    constant {
      set value [lindex $args 0]
      set net [$block findNet eco_tie_$value]
      if {$net eq "NULL"} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        eco_cell eco_tie_$value $master constant
        set net [eco_net eco_tie_$value]
        [[[ord::get_db_block] findInst eco_tie_$value] findITerm [expr {$value ? "H" : "L"}]] connect $net
      }
      return $net
    }
  }
  error "eco_stop: unknown source $kind"
}

proc eco_cell {name master source} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco_stop: the database already has $name"
  }
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco_stop: no cell $master"
  }
  odb::dbInst_create $block $cell_master $name
  lappend ::new_cells $name
  set ::cell_source($name) $source
}

proc eco_pin {name pin kind args} {
  set net [eco_source $kind {*}$args]
  [[[ord::get_db_block] findInst $name] findITerm $pin] connect $net
  lappend ::touched_nets [$net getName]
}

# Swap the new register for its scan twin, as the floorplan did
proc eco_register {name master outputs} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    error "eco_stop: $name is a $master, which has no scan twin"
  }
  eco_cell $name SDFHx${size}_ASAP7_75t_$vt register
  dict for {pin net_name} $outputs {
    eco_pin $name $pin net $net_name
  }
}

# List the gates that fed a register input, three deep, nearest first
proc old_cone {net} {
  set gates {}
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF|TIE)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        lappend gates [concat [list [$inst getName]] [middle_of [$inst getBBox]]]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $gates
}

proc eco_input {name pin kind args} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set ::old_cone($name) [old_cone $old]
    $iterm disconnect
    lappend ::dropped_nets [$old getName]
  }
  eco_pin $name $pin $kind {*}$args
  lappend ::changed_registers $name
}

puts "eco_stop: applying $::env(TOP_ECO_EDITS)"
source $::env(TOP_ECO_EDITS)
puts "eco_stop: [llength $new_cells] cells added by the edits"

# Sweep the dead gates
# A gate whose outputs reach nothing goes, and the nets behind it are looked
# at again. Registers, macros, ties in use and clock cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER)} [$master getName]]
      || [regexp {^(clkbuf|clkload|clone)} [$inst getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [has_loads $net]} {
      return 0
    }
  }
  return $outputs
}

set removed_cells {}
set dead_nets {}
set queue [lsort -unique $dropped_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![sweepable $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets $input
    } else {
      lappend inputs [$input getName]
    }
  }
  lappend removed_cells [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
  odb::dbInst_destroy $driver
  foreach dead $dead_nets {
    odb::dbNet_destroy $dead
  }
  set dead_nets {}
  lappend touched_nets {*}$inputs
  lappend queue {*}$inputs
}
puts "eco_stop: [llength $removed_cells] dead cells swept"

# Place each new cell where the cells that it joins are
# A few rounds let chains of new cells settle between their ends.
proc place_near_pins {names rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      set inst [$block findInst $name]
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[$other_inst getName] eq $name || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
          }
          lassign [middle_of [$other_inst getBBox]] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [middle_of [$bterm getBBox]] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {$count} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $names {
    if {[[$block findInst $name] getPlacementStatus] in {NONE UNPLACED}} {
      error "eco_stop: $name joins nothing that is placed"
    }
  }
}

proc distance {first second} {
  lassign [middle_of [$first getBBox]] x1 y1
  lassign [middle_of [$second getBBox]] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Find the placed cell nearest to an instance among those a test accepts
proc nearest {inst test} {
  set candidates {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[$other getName] ne [$inst getName] && [$other getPlacementStatus] ni {NONE UNPLACED}} {
      lappend candidates [list [distance $inst $other] $other]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[{*}$test [lindex $candidate 1]]} {
      return [lindex $candidate 1]
    }
  }
  return ""
}

# Start the gates of each changed register where its old gates stood
# A gate that serves one register takes the site of one of that register's
# swept gates, nearest to the register first, so the new gates spread as the
# old ones did and keep the channel mouth no fuller than it was. A gate
# shared by several registers starts in the middle of their old gates.
proc middle_of_points {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

array set served {}
array set order {}
foreach name $changed_registers {
  set order($name) {}
  set nets [list [[[$block findInst $name] findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![$iterm isOutputSignal] || ![info exists cell_source($cell)]
          || $cell_source($cell) eq "register" || [info exists seen($cell,$name)]} {
        continue
      }
      set seen($cell,$name) 1
      lappend served($cell) $name
      lappend order($name) $cell
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
array set start_point {}
foreach name $changed_registers {
  if {![info exists old_cone($name)] || ![llength $old_cone($name)]} {
    continue
  }
  set sites [lmap gate $old_cone($name) {
    expr {[$block findInst [lindex $gate 0]] eq "NULL" ? [lrange $gate 1 2] : [continue]}
  }]
  set middle [middle_of_points [lmap gate $old_cone($name) { lrange $gate 1 2 }]]
  foreach cell $order($name) {
    if {[llength $served($cell)] > 1} {
      lappend start_point($cell) $middle
    } elseif {[llength $sites]} {
      set sites [lassign $sites site]
      lappend start_point($cell) $site
    } else {
      lappend start_point($cell) $middle
    }
  }
}

set free_cells {}
foreach name $new_cells {
  if {![info exists start_point($name)]} {
    lappend free_cells $name
    continue
  }
  lassign [middle_of_points $start_point($name)] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco_stop: [expr {[llength $new_cells] - [llength $free_cells]}] cells start at their registers' old gates"
place_near_pins $free_cells 4

# Clock each new register as a leaf of a neighbour in its module
# The neighbour's leaf net and scan enable net are taken, so the tree and
# the enable's buffer tree are left as they are.
proc in_module {module inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && [string match $module.* [$inst getName]]
        && [info exists ::start_cell([$inst getName])]}
}

proc on_core_chain {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && [info exists ::start_cell([$inst getName])]
        && [clock_source $inst] eq "clk"}
}

set new_registers [lmap name $new_cells {
  expr {$cell_source($name) eq "register" ? $name : [continue]}
}]
foreach name $new_registers {
  set inst [$block findInst $name]
  set module [lindex [split $name .] 0]
  set neighbour [nearest $inst [list in_module $module]]
  if {$neighbour eq ""} {
    error "eco_stop: no register of $module to clock $name from"
  }
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
  puts "eco_stop: $name clocked from [[[$neighbour findITerm CLK] getNet] getName], beside [$neighbour getName]"

  # Join the nearest core chain just ahead of its nearest flop
  set next [nearest $inst on_core_chain]
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $net
  $scan_in connect [[$inst findITerm QN] getNet]
  lappend touched_nets [$net getName] [[[$inst findITerm QN] getNet] getName]
  puts "eco_stop: $name shifts into [$next getName] from [$net getName]"
}

# Delay the capture of the named register inputs
# Each pin gets a delay cell of its own, placed beside the register.
set index 0
foreach iterm $delay_pins {
  set target [$iterm getInst]
  set old_net [[$iterm getNet] getName]
  lassign [$target getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [sta::db_to_sta_pin $iterm] \
    -buffer_name eco_delay$index -net_name eco_delay_net$index \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set delay [$term getInst]
    }
  }
  lappend new_cells [$delay getName]
  set cell_source([$delay getName]) "delay for [$target getName]/[[$iterm getMTerm] getName]"
  lappend touched_nets $old_net [[$iterm getNet] getName]
  incr index
}
puts "eco_stop: $index delay cells ($delay_cell) in front of their registers"

# Legalize the new cells with every other cell locked
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::start_cell([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# Hold every cell and net that the change leaves alone
# Repair may then size and buffer only the new cells and the nets that they
# join, and the flags are cleared before the database is saved.
set held_cells {}
proc hold_unchanged {value} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::touched_nets] {
    set free($name) 1
  }
  foreach inst [$block getInsts] {
    if {![info exists ::start_cell([$inst getName])]} {
      continue
    }
    $inst setDoNotTouch $value
    if {$value && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held_cells $inst
    }
  }
  if {!$value} {
    foreach inst $::held_cells {
      $inst setPlacementStatus PLACED
    }
    set ::held_cells {}
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![info exists free([$net getName])] || [$net getSigType] eq "CLOCK")} {
      $net setDoNotTouch $value
    }
  }
}

# Add the cells that repair put in to the change, and their nets
proc collect_new_cells {{source repair}} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::start_cell($name)] && ![info exists ::cell_source($name)]
        && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend ::new_cells $name
      set ::cell_source($name) $source
    }
  }
  set ::new_cells [lmap name $::new_cells {
    expr {[[ord::get_db_block] findInst $name] ne "NULL" ? $name : [continue]}
  }]
  foreach name $::new_cells {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend ::touched_nets [$net getName]
      }
    }
  }
}

# Repair the new logic on placement estimates
# The cones come as synthesis mapped them, without the sizing, buffering and
# rebuilt logic that the start's own repairs gave the paths they replace.
if {![info exists ::env(TOP_ECO_SETUP_MARGIN)] || $::env(TOP_ECO_SETUP_MARGIN) eq ""} {
  error "eco_stop: TOP_ECO_SETUP_MARGIN is not set"
}
set route_setup_margin $::env(TOP_ECO_SETUP_MARGIN)
collect_new_cells
hold_unchanged 1
estimate_parasitics -placement
report_stage eco_stop_placed
repair_design_free
repair_timing -setup -setup_margin $route_setup_margin
collect_new_cells
hold_unchanged 0
legalize
estimate_parasitics -placement
report_stage eco_stop_repaired

# Route the nets whose pins changed
# The router's incremental session takes the wires off the nets whose pins
# changed in it, and a net that only gained loads keeps its wire and grows
# from it to the new pins. Destroying the wires of every such net by hand as
# well sent over 1,000 more nets through the channel mouth, and the detailed
# route there did not close.
set touched_nets [lsort -unique $touched_nets]
puts "eco_stop: [llength $touched_nets] nets with changed pins"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $level_dir/reports/eco_stop_drc.rpt -verbose 1

# Time the change on its extracted routes
run_hook extraction
report_stage eco_stop_routed
puts [format "eco_stop_routed: worst hold slack %.1f ps" [worst_slack -min]]

# Repair setup and hold through the change only, where the margins miss
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]
set routed_limits [report_limits eco_stop_routed]
if {$routed_setup < $route_setup_margin || $routed_hold < $route_hold_margin || $routed_limits} {
  collect_new_cells
  hold_unchanged 1
  run_hook route_repair
  collect_new_cells
  hold_unchanged 0
} else {
  puts "eco_stop: the routed change meets the margins of $route_setup_margin ps setup and $route_hold_margin ps hold, no repair"
}

# Spread spare groups over the top's own logic, and fill the rows
# Twenty groups stand in the west region, four across by five up, and four
# in the channel east of its mouth, where the rows have room. 24 groups of
# 11 cells make 264 spares, 1% of the top's 25,263 synthesized cells.
source $root/flow/spares.tcl
set spots {
  12 30    30 30    48 30    66 30
  12 90    30 90    48 90    66 90
  12 150   30 150   48 150   66 150
  12 210   30 210   48 210   66 210
  12 270   30 270   48 270   66 270
  190 149  335 149  480 149  625 149
}
insert_spares $spots
collect_new_cells spare
global_connect
check_placement

# Count what is left
run_hook route_check
set violations 0
set check [open $level_dir/reports/route_check.rpt]
while {[gets $check line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $check
puts "eco_stop: $violations routing violations left"
run_hook extraction
report_stage eco_stop
puts [format "eco_stop: worst hold slack %.1f ps" [worst_slack -min]]
report_limits eco_stop

# Report the delayed captures
set report [open $level_dir/reports/eco_stop_delays.rpt w]
puts $report "# register input, hold slack at the fast corner and setup slack at the slow corner, in ps, before and after"
set least ""
foreach iterm $delay_pins {
  set name [[$iterm getInst] getName]
  lassign $delay_start($name) hold_before setup_before
  set hold_after [hold_slack $iterm]
  set setup_after [setup_slack $iterm]
  puts $report [format "%-60s %7.1f %7.1f %7.1f %7.1f" $name/[[$iterm getMTerm] getName] \
    $hold_before $hold_after $setup_before $setup_after]
  if {$least eq "" || $hold_after < $least} {
    set least $hold_after
  }
}
close $report
if {[llength $delay_pins]} {
  puts [format "eco_stop: least hold slack of the delayed captures %.1f ps at the fast corner" $least]
}

# Compare every cell with the start
set moved {}
set resized {}
set removed {}
foreach name [array names start_cell] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $start_cell($name) master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set added [lmap name $new_cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]

# Write the record of the change
set record [open $level_dir/reports/eco_stop_changes.rpt w]
puts $record "# cells and nets of the ECO, start $::env(TOP_ECO_START)"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "added   %-40s %-24s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cell_source($name)]
}
foreach entry $removed_cells {
  lassign $entry name master location
  puts $record [format "removed %-40s %-24s %9.3f %9.3f" $name $master \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
foreach name $resized {
  puts $record "resized $name [lindex $start_cell($name) 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $record "moved   $name [lindex $start_cell($name) 1] [[$block findInst $name] getLocation]"
}
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $record "routed  $name"
  }
}
close $record
puts "eco_stop: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $moved]} {
  error "eco_stop: [llength $moved] cells of the start moved, first [lindex $moved 0]"
}
save_stage eco_stop

# Time the shift mode as well, which the flow does not repair
set ::SIGNOFF_MODE shift
read_sdc $design_sdc
set_propagated_clock [all_clocks]
report_stage eco_stop_shift
puts [format "eco_stop_shift: worst hold slack %.1f ps" [worst_slack -min]]

# Stop a stage whose route did not close, once its database is saved for study
if {$violations} {
  error "eco_stop: the route leaves $violations violations, listed in $level_dir/reports/route_check.rpt"
}
