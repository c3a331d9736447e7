# Top metal-only ECO, edit and finish sessions

# A net that an edited pin leaves, and a new net, is routed again on M2-M4.
# A joined net that reaches above M4 or carries a clock keeps its wiring and
# is tapped; any other joined net is routed again. Every other net keeps its
# wiring. ECO_METAL_MODE selects the session: edit applies TOP_ECO_EDITS to
# TOP_ECO_START and writes the patched DEF, finish reads the spliced DEF.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Layers that a changed net's wiring may use, before and after
set eco_metal_layers {M1 M2 M3 M4 V1 V2 V3}
set eco_metal_top M4

proc eco_metal_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_metal: $name is not set"
  }
  return $::env($name)
}

set mode [eco_metal_env ECO_METAL_MODE]
set patched_def $level_dir/eco_metal_patched.def
set nets_file $level_dir/eco_metal_nets.txt
set spliced_def $level_dir/eco_metal_spliced.def
set attributes_file $level_dir/eco_metal_attributes.txt

# Layers of a wire's shapes, a via giving its cut and both metals
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set layers [$layer getName] 1
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
          }
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set layers [$layer getName] 1
        }
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# Routed length of a net per routing layer, in microns
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr lengths "[$layer getName]_vias"
        }
      }
      continue
    }
    set layer [$shape getTechLayer]
    set length [expr {max([$shape getDX], [$shape getDY]) - [$layer getWidth]}]
    if {[$itr isPatch]} {
      set length 0
    }
    if {![dict exists $lengths [$layer getName]]} {
      dict set lengths [$layer getName] 0.0
    }
    dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + max(0, $length) / double($dbu)}]
  }
  dict for {name value} $lengths {
    if {![string match *_vias $name]} {
      dict set lengths $name [format %.3f $value]
    }
  }
  return [lsort -stride 2 -index 0 $lengths]
}

if {$mode eq "edit"} {
  set start [eco_metal_env TOP_ECO_START]
  set edits [eco_metal_env TOP_ECO_EDITS]
  puts "eco_metal: starting from $start"
  read_db $start
  set block [ord::get_db_block]

  # Record every cell of the start, to prove none moved
  array set start_cell {}
  foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  set changed_nets {}
  set new_nets {}
  set left_nets {}
  set joined {}
  set edit_count 0
  proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_metal: eco_connect: the database has no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: eco_connect: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      error "eco_metal: eco_connect: $inst_name/$pin is a supply pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      lappend ::new_nets $net_name
    } elseif {[$net isSpecial]} {
      error "eco_metal: eco_connect: $net_name is a special net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isSpecial]} {
      error "eco_metal: eco_connect: $inst_name/$pin is on the special net [$old getName]"
    }
    if {$old ne "NULL" && [$old getName] eq $net_name} {
      puts "eco_metal: $inst_name/$pin is already on $net_name"
      return
    }
    # The spares are dont_touch, and the database refuses to reconnect a
    # dont_touch instance or net: the flags are lifted for the edit alone.
    set held {}
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$old ne "NULL"} {
      lappend ::changed_nets [$old getName]
      lappend ::left_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    dict lappend ::joined $net_name [list $inst_name $pin]
    foreach object $held {
      $object setDoNotTouch 1
    }
    lappend ::changed_nets $net_name
    incr ::edit_count
  }

  puts "eco_metal: applying $edits"
  source $edits
  set changed_nets [lsort -unique $changed_nets]
  puts "eco_metal: $edit_count pins moved, [llength $new_nets] nets created, [llength $changed_nets] nets changed"

  # Split the changed nets: a wired net that pins only joined keeps its
  # wiring and gets taps if it reaches above M4 or carries a clock, so that
  # its held shapes and its clock arrivals stay; every other one is routed
  # again
  set tap_nets {}
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$name in $new_nets || $name in $left_nets || [$net getWire] eq "NULL"} {
      continue
    }
    set above 0
    foreach layer [wire_layers $net] {
      if {$layer ni $eco_metal_layers} {
        set above 1
      }
    }
    if {$above || [$net getSigType] eq "CLOCK"} {
      lappend tap_nets $name
    }
  }
  puts "eco_metal: [llength $tap_nets] nets keep their wiring and get taps"

  # Check that the rerouted nets' old wiring lies on the free layers
  set findings {}
  foreach name $changed_nets {
    if {$name in $tap_nets} {
      continue
    }
    set net [$block findNet $name]
    set held {}
    foreach layer [wire_layers $net] {
      if {$layer ni $eco_metal_layers} {
        lappend held $layer
      }
    }
    if {[llength $held]} {
      lappend findings "$name has wiring on [join $held {, }]"
    }
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    error "eco_metal: [llength $findings] changed nets have wiring above M4 or V3, which a metal-only ECO on M1-M4 may not touch: [join $findings {; }]"
  }

  # Take the changed nets' wires off; drop a net that the edits left empty
  set report [open $nets_file w]
  puts $report "# changed nets of $edits on $start: name, pins after the edits, old routed length per layer (um)"
  set routed_nets {}
  foreach name $tap_nets {
    set net [$block findNet $name]
    puts $report [list tap $name [dict get $joined $name]]
  }
  foreach name $changed_nets {
    if {$name in $tap_nets} {
      continue
    }
    set net [$block findNet $name]
    set old [wire_lengths $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
      puts $report "removed $name 0 $old"
      odb::dbNet_destroy $net
      puts "eco_metal: $name has no pins left, removed"
      continue
    }
    $net setWireType NONE
    puts $report "net $name $pins $old"
    lappend routed_nets $name
  }
  close $report

  # Prove that no cell changed
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)]
        || $start_cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed_cells
    }
  }
  if {$changed_cells || [llength [$block getInsts]] != [array size start_cell]} {
    error "eco_metal: the edits changed $changed_cells cells"
  }
  # Keep what the DEF does not carry: the dont_touch flags of cells and nets
  set attributes [open $attributes_file w]
  puts $attributes "# dont_touch flags of $start, which session C sets again"
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $attributes [list inst [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $attributes [list net [$net getName]]
    }
  }
  close $attributes
  write_def $patched_def
  puts "eco_metal: [llength $routed_nets] nets to route and [llength $tap_nets] to tap, written $patched_def and $nets_file"
} elseif {$mode eq "finish"} {
  # Read the spliced DEF into a fresh database
  read_platform_lefs
  read_lef $bank_lef
  read_def $spliced_def
  read_sdc $design_sdc
  set_dont_use $dont_use_cells
  set_level_routing
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # Set again the dont_touch flags of the start, which the DEF lost
  set source [open $attributes_file]
  set flagged 0
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "eco_metal: the spliced DEF has no $kind $name, which the start held dont_touch"
    }
    $object setDoNotTouch 1
    incr flagged
  }
  close $source
  puts "eco_metal: $flagged cells and nets dont_touch again, as in the start"

  # Time the extracted layout at both corners
  run_hook extraction
  report_stage eco_metal
  set timing [open $level_dir/reports/eco_metal_timing.rpt w]
  foreach {corner kind} {slow max fast min} {
    # The worst path of each path group, and the least of them
    set slack ""
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] {
      set value [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    set slack [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    set what [expr {$kind eq "max" ? "setup" : "hold"}]
    puts "eco_metal: worst $what slack $slack ps at the $corner corner"
    puts $timing "worst $what slack $slack ps at the $corner corner"
  }
  close $timing
  report_limits eco_metal

  # Check the whole layout's wiring: the router's markers and opens
  run_hook route_check
  set violations 0
  set check [open $level_dir/reports/route_check.rpt]
  while {[gets $check line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $check
  puts "eco_metal: $violations routing violations in the whole layout"

  # The changed nets' routed length per layer
  set report [open $level_dir/reports/eco_metal_nets.rpt w]
  puts $report "# changed nets: name, routed length per layer after the ECO (um), cut layers as via counts"
  set source [open $nets_file]
  while {[gets $source line] >= 0} {
    if {![string match "net *" $line] && ![string match "tap *" $line]} {
      continue
    }
    set name [lindex $line 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_metal: the spliced DEF has no net $name"
    }
    # A tapped net keeps its old wiring, on any layer
    if {[string match "net *" $line]} {
      foreach layer [wire_layers $net] {
        if {$layer ni $eco_metal_layers} {
          error "eco_metal: $name is routed on $layer"
        }
      }
    }
    puts $report "[lindex $line 0] $name [wire_lengths $net]"
  }
  close $source
  close $report

  # Count cells, write the database and the netlist, as final.tcl does
  set cells 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      incr fill
    } elseif {![string match TAPCELL* $master]} {
      incr cells
    }
  }
  puts "eco_metal: $cells cells, $fill fillers"
  save_stage final
  write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/final.v
  if {$violations} {
    error "eco_metal: the layout has $violations routing violations, listed in $level_dir/reports/route_check.rpt"
  }
} else {
  error "eco_metal: ECO_METAL_MODE is $mode, not edit or finish"
}
