# ASAP7 platform and common steps

set platform $::env(FLOW_HOME)/platforms/asap7
set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports

set_thread_count 8

# Read Liberty for the slow and fast corners
# A timing view is written with its own corner alone (LIBERTY_CORNERS),
# because a model written with several loaded takes the slow corner's
# clock-to-output at every corner.
set liberty_stamps {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set level_corners {slow fast}
if {[info exists ::env(LIBERTY_CORNERS)]} {
  set level_corners $::env(LIBERTY_CORNERS)
}
define_corners {*}$level_corners
foreach corner $level_corners {
  set code [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {L R SL} {
    dict for {group stamp} $liberty_stamps {
      read_liberty -corner $corner \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_${stamp}.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x21.lib
}

# Cells that no repair may use
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* FAx1_* SDF* ICG*}

proc read_platform_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x21.lef
}

proc set_level_routing {} {
  global min_layer max_layer
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  source $::platform/setRC.tcl
  # Estimate clock wires on M5, whose resistance is a third of the platform's
  # default for clock nets.
  set_wire_rc -clock -layer M5
}

# Source a step of the router's own from the hook folder
# A missing folder or hook stops the stage, because a step left out would
# change the layout without a word.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "hooks: LAYOUT_HOOKS is not set, so the $name hook cannot be found"
  }
  set path [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {![file isfile $path]} {
    error "hooks: $path does not exist"
  }
  puts "hooks: running $name from $path"
  uplevel #0 [list source $path]
}

proc open_stage {name} {
  global level_dir design_sdc dont_use_cells
  read_db $level_dir/$name.odb
  read_sdc $design_sdc
  set_dont_use $dont_use_cells
  set_level_routing
}

# Repair slew, load and fanout with the test ports free
# The timer gives a net under case analysis no slew, so repair_design passed
# over the scan enable's buffer tree, which sign-off judges in every mode. The
# ports are released for the repair alone and held again after it.
proc repair_design_free {args} {
  set ports [get_ports {scan_en test_mode}]
  set value [expr {[info exists ::scan_value] ? $::scan_value : 0}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis $value $ports
}

# Count pins over their slew or capacitance limits with the test ports free
proc report_limits {name} {
  global level_dir
  set ports [get_ports {scan_en test_mode}]
  set value [expr {[info exists ::scan_value] ? $::scan_value : 0}]
  unset_case_analysis $ports
  set report $level_dir/reports/${name}_limits.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set_case_analysis $value $ports
  set over 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      incr over
    }
  }
  close $file
  puts "$name: $over pins over their slew or capacitance limits, test ports free"
  return $over
}

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
}

proc report_stage {name} {
  global level_dir
  set report $level_dir/reports/$name.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -digits 3 >> $report
  # Print in ns, from the Liberty's ps
  set worst [expr {[worst_slack -max] / 1000.0}]
  set total [expr {[total_negative_slack -max] / 1000.0}]
  puts [format "%s: worst setup slack %.3f ns, TNS %.3f ns" $name $worst $total]
}

# Stop on an untimed endpoint, an unclocked register or a loop
# The asynchronous resets carry a set_max_delay and no input delay, so
# missing input delays are left to sign-off. An endpoint that only a
# set_max_delay reaches, such as a block's reset pin, counts as timed.
proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set untimed {}
  set listing 0
  foreach line [split $findings "\n"] {
    if {[string match "Warning: There*unconstrained endpoint*" $line]} {
      set listing 1
    } elseif {[string match "Warning: There*" $line]} {
      set listing 0
      lappend untimed $line
    } elseif {$listing && [string match "  *" $line]} {
      set pin [string trim $line]
      with_output_to_variable paths { report_checks -to [get_pins $pin] -format end }
      if {[string match "*No paths*" $paths]} {
        lappend untimed $pin
      }
    }
  }
  if {[llength $untimed]} {
    puts [join $untimed "\n"]
    error "constraints leave [llength $untimed] findings"
  }
  puts "constraints: every endpoint timed"
}

# Stop on a constraint that matches nothing
# A query that finds nothing only warns, so the constraints are read again
# with their messages caught, and every "not found" among them counts.
proc check_constraint_matches {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\[WARNING [A-Z]+-[0-9]+\] .* not found} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    puts [join $unmatched "\n"]
    error "constraints: [llength $unmatched] queries in [file tail $sdc] match nothing, first [lindex $unmatched 0]"
  }
  puts "constraints: every query in [file tail $sdc] matches"
}

# Track positions of each routing layer across its preferred direction
proc preferred_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Stop on a macro that is loose, outside the core, on another macro, or
# whose signal pins miss their layer's routing tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set step [expr {max(1, [$tech getManufacturingGrid])}]
  set findings {}
  set placed {}
  array set tracks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      lappend findings "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "$name reaches outside the core"
    }
    if {$x % $step || $y % $step} {
      lappend findings "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend findings "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $box]

    # Check every signal pin shape against its layer's tracks
    set transform [$inst getTransform]
    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set layer_name [$layer getName]
          if {![info exists tracks($layer_name)]} {
            set tracks($layer_name) {}
            foreach track [preferred_tracks $layer] {
              dict set tracks($layer_name) $track 1
            }
          }
          # Move the corners one by one, because OpenROAD's transform
          # takes a point from Tcl but no rectangle.
          set low [odb::new_Point [$shape xMin] [$shape yMin]]
          set high [odb::new_Point [$shape xMax] [$shape yMax]]
          $transform apply $low
          $transform apply $high
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set middle [expr {([$low getY] + [$high getY]) / 2}]
          } else {
            set middle [expr {([$low getX] + [$high getX]) / 2}]
          }
          if {![dict exists $tracks($layer_name) $middle]} {
            incr off_track
          }
        }
      }
    }
    if {$off_track} {
      lappend findings "$name has $off_track pin shapes off their layer's tracks"
    }
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    error "macros: [llength $findings] findings, first [lindex $findings 0]"
  }
  puts "macros: [llength $placed] fixed, inside the core, apart and on the tracks"
}

# Stop on a supply pin off VDD or VSS, or a grid that leaves a part cut off
proc check_supplies {} {
  set findings {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$actual ne $expected} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on $actual, not $expected"
      }
    }
  }
  set count [llength $findings]
  if {$count > 20} {
    set findings [lrange $findings 0 19]
    lappend findings "and [expr {$count - 20}] more"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend findings "$net grid: $message"
      incr count
    }
  }
  if {$count} {
    puts [join $findings "\n"]
    error "supplies: $count findings, first [lindex $findings 0]"
  }
  puts "supplies: every supply pin on VDD or VSS, both grids connected"
}
