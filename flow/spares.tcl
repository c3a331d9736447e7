# Spare cells for metal-only changes

# Mix of one spare group, master and count
# The kit has no 2:1 multiplexer, so the AO22 stands in for one, with one of
# the group's inverters on its select.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

namespace eval spares {
  # Free row length map, in bins one row high and 20 sites wide
  variable bin_sites 20
  variable origin_x
  variable origin_y
  variable bin_width
  variable row_height
  variable columns
  variable rows
  variable row_length
  variable summed
}

# Map the free row length of every bin, with the fillers already removed
proc spares::map_free_rows {} {
  variable bin_sites
  variable origin_x
  variable origin_y
  variable bin_width
  variable row_height
  variable columns
  variable rows
  variable row_length
  variable summed

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set bin_width [expr {$bin_sites * [$site getWidth]}]
  set row_height [$site getHeight]
  set columns [expr {([$core xMax] - $origin_x + $bin_width - 1) / $bin_width}]
  set rows [expr {([$core yMax] - $origin_y + $row_height - 1) / $row_height}]
  array unset row_length
  array unset summed
  array set free {}

  # Add each row's length to the bins that it crosses
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $origin_y) / $row_height}]
    spares::spread free $index [$box xMin] [$box xMax] 1
  }
  array set row_length [array get free]

  # Take off each placed cell's width, row by row
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $origin_y) / $row_height}]
    set last [expr {([$box yMax] - $origin_y - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      spares::spread free $index [$box xMin] [$box xMax] -1
    }
  }

  # Sum the free length over every box from the core's corner
  for {set row 0} {$row < $rows} {incr row} {
    set line 0
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      if {[info exists free($key)] && $free($key) > 0} {
        incr line $free($key)
      }
      set below [expr {$row > 0 ? $summed($column,[expr {$row - 1}]) : 0}]
      set summed($key) [expr {$line + $below}]
    }
  }
}

# Add or take off an interval of one row in the bins that it crosses
proc spares::spread {map_name row low high sign} {
  variable origin_x
  variable bin_width
  variable columns
  upvar $map_name map
  set first [expr {max(0, ($low - $origin_x) / $bin_width)}]
  set last [expr {min($columns - 1, ($high - $origin_x - 1) / $bin_width)}]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {$origin_x + $column * $bin_width}]
    set overlap [expr {min($high, $left + $bin_width) - max($low, $left)}]
    if {$overlap > 0} {
      set key $column,$row
      if {![info exists map($key)]} {
        set map($key) 0
      }
      incr map($key) [expr {$sign * $overlap}]
    }
  }
}

# Free row length in the window around a bin
proc spares::window_free {column row half_columns half_rows} {
  variable columns
  variable rows
  variable summed
  set left [expr {max(0, $column - $half_columns) - 1}]
  set right [expr {min($columns - 1, $column + $half_columns)}]
  set bottom [expr {max(0, $row - $half_rows) - 1}]
  set top [expr {min($rows - 1, $row + $half_rows)}]
  set total $summed($right,$top)
  if {$left >= 0} {
    incr total -$summed($left,$top)
  }
  if {$bottom >= 0} {
    incr total -$summed($right,$bottom)
  }
  if {$left >= 0 && $bottom >= 0} {
    incr total $summed($left,$bottom)
  }
  return $total
}

# Nearest bin centre, in database units, with room for a group of the
# given row length, searched in boxes that double until one holds it
proc spares::find_room {x y needed half_columns half_rows} {
  variable origin_x
  variable origin_y
  variable bin_width
  variable row_height
  variable columns
  variable rows
  variable row_length
  set reach [expr {2 * $bin_width}]
  set limit [expr {max($columns * $bin_width, $rows * $row_height)}]
  while {$reach <= 2 * $limit} {
    set best ""
    set best_distance $reach
    set first_column [expr {max(0, ($x - $reach - $origin_x) / $bin_width)}]
    set last_column [expr {min($columns - 1, ($x + $reach - $origin_x) / $bin_width)}]
    set first_row [expr {max(0, ($y - $reach - $origin_y) / $row_height)}]
    set last_row [expr {min($rows - 1, ($y + $reach - $origin_y) / $row_height)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set centre_y [expr {$origin_y + $row * $row_height + $row_height / 2}]
      for {set column $first_column} {$column <= $last_column} {incr column} {
        if {![info exists row_length($column,$row)] || $row_length($column,$row) < $bin_width} {
          continue
        }
        set centre_x [expr {$origin_x + $column * $bin_width + $bin_width / 2}]
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance > $best_distance} {
          continue
        }
        if {[spares::window_free $column $row $half_columns $half_rows] >= $needed} {
          set best [list $centre_x $centre_y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
    set reach [expr {2 * $reach}]
  }
  return ""
}

# Short name of a cell's function, such as nand2 for NAND2x1_ASAP7_75t_R
proc spares::kind {master_name} {
  regexp {^([A-Z0-9]+?)x} $master_name -> kind
  return [string tolower $kind]
}

# Insert spare groups at spots {x y ...} in um of a routed database
# Options: -mix {MASTER COUNT ..}, -prefix, -tie MASTER, -tie_fanout, -fillers
proc insert_spares {spots args} {
  global dont_use_cells level_dir min_layer max_layer spare_mix spare_tie spare_fillers
  set options [dict create -mix $spare_mix -prefix spare_ -tie $spare_tie -tie_fanout 16 -fillers $spare_fillers]
  foreach key [dict keys $args] {
    if {![dict exists $options $key]} {
      error "spares: unknown option $key"
    }
  }
  set options [dict merge $options $args]
  set mix [dict get $options -mix]
  set prefix [dict get $options -prefix]
  set tie_fanout [dict get $options -tie_fanout]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $spots] % 2} {
    error "spares: the spots list has an odd number of values"
  }

  # Check the masters against the library and the dont_use list
  set group_width 0
  set group_cells 0
  foreach {name count} [concat $mix [list [dict get $options -tie] 0]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: the library has no $name"
    }
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        error "spares: $name is on the dont_use list ($pattern)"
      }
    }
    incr group_width [expr {$count * [$master getWidth]}]
    incr group_cells $count
  }
  set tie_master [$db findMaster [dict get $options -tie]]

  # Refuse a database that already has spares of this prefix
  set level_cells 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      error "spares: [$inst getName] already carries the prefix $prefix"
    }
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]
        && ![string match TAPCELL* [$master getName]]} {
      incr level_cells
    }
  }

  # Free the sites and map the room left in the rows
  remove_fillers
  spares::map_free_rows

  # Move each spot that has no room to the nearest one that has
  # A group needs three times its own row length free in a window of about
  # 7.6 by 3.5 um around its spot, so that it stays in one cluster after
  # legalization.
  set needed [expr {3 * ($group_width + [$tie_master getWidth] * 2)}]
  set digits [string length [expr {[llength $spots] / 2}]]
  set places {}
  set group 0
  foreach {x y} $spots {
    set spot_x [expr {round($x * $dbu)}]
    set spot_y [expr {round($y * $dbu)}]
    set place [spares::find_room $spot_x $spot_y $needed 3 6]
    if {$place eq ""} {
      error [format "spares: no room for %s%0*d anywhere in the rows" $prefix $digits $group]
    }
    lassign $place place_x place_y
    set moved [expr {hypot($place_x - $spot_x, $place_y - $spot_y) / $dbu}]
    if {$moved > 1.0} {
      puts [format "spares: %s%0*d has no room at (%.2f, %.2f) um, moved %.1f um to (%.2f, %.2f)" \
        $prefix $digits $group $x $y $moved [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
    }
    lappend places $place
    incr group
  }

  # Track the new nets and cells for routing
  global_route -start_incremental

  # Lock every other cell in place for legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Build each group at its place, every input on a tie-low cell of its own
  # The flop's clock is tied low too, because on a clock net it would load a
  # leaf of the signed-off tree. A change that uses it moves its clock pin to
  # the nearest leaf net in metal.
  set group 0
  set spares {}
  foreach place $places {
    lassign $place place_x place_y
    set row_y [expr {$place_y - $spares::row_height / 2}]
    set orient R0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $place_x && $place_x < [$box xMax]} {
        set orient [$row getOrient]
        break
      }
    }
    set tag [format "%s%0*d" $prefix $digits $group]
    set inputs {}
    set members {}
    foreach {name count} $mix {
      set master [$db findMaster $name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${tag}_[spares::kind $name]_$index]
        $inst setOrient $orient
        $inst setLocation $place_x $row_y
        $inst setPlacementStatus PLACED
        lappend members $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
      set tie [odb::dbInst_create $block $tie_master ${tag}_tielo_$index]
      $tie setOrient $orient
      $tie setLocation $place_x $row_y
      $tie setPlacementStatus PLACED
      lappend members $tie
      set net [odb::dbNet_create $block ${tag}_low_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
    lappend spares [list $group $place_x $place_y $members]
    incr group
  }

  # Legalize the spares alone, then free the others again
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Keep the gates and ties through later repairs
  # The flops stay free, because the tree builder stops on a dont_touch flop.
  set count 0
  set farthest 0.0
  foreach entry $spares {
    lassign $entry group place_x place_y members
    foreach inst $members {
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      lassign [$inst getLocation] x y
      set farthest [expr {max($farthest, hypot($x - $place_x, $y - $place_y) / $dbu)}]
      incr count
    }
  }
  set spare_cells [expr {[llength $spares] * $group_cells}]
  puts [format "spares: %d groups of %d cells, %d spares and %d tie cells, %.2f%% of the %d cells placed before" \
    [llength $spares] $group_cells $spare_cells [expr {$count - $spare_cells}] \
    [expr {100.0 * $spare_cells / $level_cells}] $level_cells]
  puts [format "spares: every spare within %.1f um of its group's place" $farthest]

  # Route the new nets and fill the rows again
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $level_dir/reports/spares_drc.rpt -verbose 1
  filler_placement [dict get $options -fillers]
  global_connect
  check_placement

  # List each group's place
  set file [open $level_dir/reports/spares.rpt w]
  foreach entry $spares {
    lassign $entry group place_x place_y members
    puts $file [format "%s%0*d %.3f %.3f %s" $prefix $digits $group \
      [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] \
      [join [lmap inst $members { $inst getName }]]]
  }
  close $file
  return $count
}
