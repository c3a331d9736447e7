# Channel mouth figures of the grade's top

# Box of the channel mouth in database units, as the utilization check
# draws it: the channel from one channel height inside the west region to the
# middle of the first gap between columns
proc mouth_box {} {
  global bank_halo column_gap channel_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lefts {}
  set south_top 0
  set north_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icc_bank"} {
      continue
    }
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    if {[$box yMin] < [$die yMax] / 2} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  set lefts [lsort -integer -unique $lefts]
  set first [lindex $lefts 0]
  set second [lindex $lefts 1]
  set first_right [expr {$first + [[[$block findInst u_bank0] getMaster] getWidth]}]
  list [expr {round($first - ($column_gap / 2 + $channel_height) * $dbu)}] \
    [expr {round($south_top + $bank_halo * $dbu)}] \
    [expr {($first_right + $second) / 2}] \
    [expr {round($north_bottom - $bank_halo * $dbu)}]
}

# Buffers and inverters of a net's tree, and the cells that it joins
proc buffer_like {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc tree_ends {net direction} {
  set ends {}
  set queue [list $net]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    if {$direction eq "down"} {
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getBBox]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "down" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {![buffer_like $inst]} {
        lappend ends [$inst getBBox]
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "down" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
    if {$direction eq "up"} {
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getBBox]
      }
    }
  }
  return $ends
}

# Count the buffers that stand more than a distance off the box of the
# driver and loads that they serve, in um
# A buffer's way is the box around the first cell before it and the last
# cells after it that are no buffers, so a chain of repeaters along a
# straight net counts as on its way.
proc off_way_buffers {name limit} {
  global level_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $level_dir/reports/${name}_off_way.rpt w]
  puts $report "# buffer, its place and its distance off the box of its driver and loads, in um"
  set count 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![buffer_like $inst]} {
      continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "" || $output eq "" || [$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    set boxes [concat [tree_ends $input up] [tree_ends $output down]]
    if {[llength $boxes] < 2} {
      continue
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set off [expr {(max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)) / double($dbu)}]
    if {$off > $limit} {
      incr count
      puts $report [format "%-40s (%.1f, %.1f) %.1f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $off]
    }
    set worst [expr {max($worst, $off)}]
  }
  close $report
  puts [format "mouth: %s %d buffers more than %.0f um off their way, farthest %.1f um" $name $count $limit $worst]
  return $count
}

# Count the router's markers inside the mouth from a marker report
proc mouth_markers {name report_file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [mouth_box] x1 y1 x2 y2
  if {![file exists $report_file]} {
    error "mouth: $report_file does not exist, so the markers cannot be counted"
  }
  set all 0
  set inside 0
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {[regexp {(?:bbox|bounds)\s*[=:]\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> a b c d]} {
      incr all
      set x [expr {($a + $c) / 2 * $dbu}]
      set y [expr {($b + $d) / 2 * $dbu}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      }
    }
  }
  close $file
  puts "mouth: $name $inside of $all router markers inside the mouth"
  return $inside
}

# Worst slack of the channel class: paths that leave a bank or end at the
# mouth's gathering registers, at the slow corner, in ps
proc channel_slack {name} {
  set from [get_pins -quiet {u_bank*/rsp_* u_bank*/node_* u_bank*/init_done u_bank*/cnt_credit}]
  set to [get_pins -quiet -of_objects [get_cells -quiet u_channel.*] -filter "direction == input"]
  set worst ""
  foreach args [list [list -through $from] [list -to $to]] {
    set paths [find_timing_paths -corner slow -path_delay max {*}$args]
    if {[llength $paths]} {
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "mouth: no path of the channel class was found"
  }
  puts [format "mouth: %s channel class worst setup slack %.1f ps" $name $worst]
  return $worst
}

# Overflow of the global routes inside the mouth, from a congestion report
proc mouth_overflow {name report_file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [mouth_box] x1 y1 x2 y2
  set edges 0
  set over 0
  if {[file exists $report_file]} {
    set file [open $report_file]
    set capacity 0
    set usage 0
    while {[gets $file line] >= 0} {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        continue
      }
      if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          incr edges
          incr over [expr {$usage - $capacity}]
        }
      }
    }
    close $file
  }
  puts "mouth: $name $edges congested gcell edges in the mouth, $over tracks over capacity"
  return $over
}

# Nets of the channel's planned buses: the gathered buses of the planned
# columns from their gather cells to the next column's, through their buffers
proc planned_bus_nets {} {
  global planned_bus_columns
  set block [ord::get_db_block]
  set nets {}

  # Follow each gather cell of the planned columns forward to the next one
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach term [[$iterm getNet] getITerms] {
          if {[$term isOutputSignal] && [regexp {^u_bank(\d)$} [[$term getInst] getName] -> number]} {
            lappend columns [expr {$number % 4}]
          }
        }
      }
    }
    if {[llength $columns] != 2 || [lindex $columns 0] != [lindex $columns 1]
        || [lindex $columns 0] ni $planned_bus_columns} {
      continue
    }
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      dict set nets [$net getName] 1
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [buffer_like [$term getInst]]} {
          foreach next [[$term getInst] getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend queue [$next getNet]
            }
          }
        }
      }
    }
  }
  dict keys $nets
}

# Hold the planned buses to their layers
# The trunk hook holds whatever nets it is given to a layer range.
proc plan_bus_routes {name} {
  global trunk trunk_layers planned_bus_layers
  set saved [list [info exists trunk] [expr {[info exists trunk] ? $trunk : ""}] \
    [expr {[info exists trunk_layers] ? $trunk_layers : ""}]]
  set trunk [planned_bus_nets]
  set trunk_layers $planned_bus_layers
  run_hook trunk_routing
  puts "mouth: $name [llength $trunk] planned bus nets on $planned_bus_layers"
  lassign $saved existed old_trunk old_layers
  if {$existed} {
    set trunk $old_trunk
    set trunk_layers $old_layers
  }
}

# Signal wire over the banks, in um: what runs there is a detour, since
# every bank pin faces the channel. Pieces under 2 um are the ways into
# the banks' pins and are not counted.
proc bank_wires {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
  set length 0
  set nets 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set over 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      foreach bank $banks {
        set x1 [expr {max([$shape xMin], [$bank xMin])}]
        set y1 [expr {max([$shape yMin], [$bank yMin])}]
        set x2 [expr {min([$shape xMax], [$bank xMax])}]
        set y2 [expr {min([$shape yMax], [$bank yMax])}]
        if {$x2 > $x1 && $y2 > $y1 && max($x2 - $x1, $y2 - $y1) >= 2 * $dbu} {
          set over [expr {$over + max($x2 - $x1, $y2 - $y1)}]
        }
      }
    }
    if {$over > 0} {
      incr nets
      set length [expr {$length + $over}]
    }
  }
  puts [format "mouth: %s %d signal nets run %.0f um over the banks" $name $nets [expr {$length / double($dbu)}]]
  return $nets
}

# Worst setup slack of the hit path's two channel classes at the slow
# corner, in ps: the gathered buses from column 2's banks, and the counter
# ingress from the request ports through the request bus to the banks
proc hit_path_slacks {name} {
  set result {}
  set column [get_pins -quiet {u_bank2/rsp_* u_bank2/node_* u_bank6/rsp_* u_bank6/node_*}]
  set request [get_pins -quiet {u_bank*/req_data* u_bank*/req_valid}]
  set ports [get_ports {cnt_req_valid cnt_req_data*}]
  foreach {class args} [list "column 2 gathered buses" [list -through $column] \
      "counter ingress to the banks" [list -through $request] "counter ingress ports" [list -from $ports]] {
    set paths [find_timing_paths -corner slow -path_delay max {*}$args]
    if {![llength $paths]} {
      error "mouth: no path of the class $class was found"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "mouth: %s %s worst setup slack %.1f ps" $name $class $slack]
    lappend result $slack
  }
  return $result
}
