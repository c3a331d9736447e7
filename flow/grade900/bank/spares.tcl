# Cache bank spare cells, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/spares.tcl
open_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each group a scan flop in place of the plain one (design review R5-2)
set spare_mix [string map {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R} $spare_mix]
set group_width 0
set group_cells 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: the library has no $name"
  }
  incr group_width [expr {$count * [$master getWidth]}]
  incr group_cells $count
}
set tie_master [$db findMaster $spare_tie]

# Spread 21 groups over the logic, at release 1.1's spots
# Three groups stand up each column of logic between the data SRAMs, and four
# across by three up fill the band below them, around the tag SRAMs.
set spots {
  29.5 66   69.8 66   110.0 66
  29.5 90   69.8 90   110.0 90
  29.5 115  69.8 115  110.0 115
  32 8      57 8      82 8      107 8
  32 26     57 26     82 26     107 26
  32 44     57 44     82 44     107 44
}

# Count the cells placed before the spares
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the placed bank"
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr level_cells
  }
}

# Find room for each group near its spot
# A group needs three times its own row length free in a window of about
# 7.6 by 3.5 um, so that it stays in one cluster after legalization.
spares::map_free_rows
set needed [expr {3 * ($group_width + 2 * [$tie_master getWidth])}]
set places {}
set group 0
foreach {x y} $spots {
  set spot_x [expr {round($x * $dbu)}]
  set spot_y [expr {round($y * $dbu)}]
  set place [spares::find_room $spot_x $spot_y $needed 3 6]
  if {$place eq ""} {
    error [format "spares: no room for spare_%02d anywhere in the rows" $group]
  }
  lassign $place place_x place_y
  set moved [expr {hypot($place_x - $spot_x, $place_y - $spot_y) / $dbu}]
  if {$moved > 1.0} {
    puts [format "spares: spare_%02d has no room at (%.2f, %.2f) um, moved %.1f um" $group $x $y $moved]
  }
  lappend places $place
  incr group
}

# Lock every placed cell for legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Build each group, every gate input and the flop's data on a tie-low cell
# The flop's clock joins the bank's clock net, so that the tree reaches it
# and the chains shift through it, and its scan pins are joined below.
set clock_net [[$block findBTerm clk] getNet]
set groups {}
set group 0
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
  set tag [format "spare_%02d" $group]
  set inputs {}
  set members {}
  set flop ""
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${tag}_[spares::kind $name]_$index]
      $inst setOrient $orient
      $inst setLocation $place_x $row_y
      $inst setPlacementStatus PLACED
      lappend members $inst
      if {[string match SDFH* $name]} {
        set flop $inst
        [$inst findITerm CLK] connect $clock_net
        lappend inputs [$inst findITerm D]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + 15) / 16}]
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
    foreach iterm [lrange $inputs [expr {$index * 16}] [expr {($index + 1) * 16 - 1}]] {
      $iterm connect $net
    }
  }
  lappend groups [list $tag $place_x $place_y $members $flop]
  incr group
}

# Legalize the spares alone, then free the others again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Stitch each spare flop into the chain ahead of its nearest chain flop
# The spare takes over that flop's scan input net and drives the flop's scan
# input on a net of its own, so the net it joins keeps its count of pins.
set chain_flops {}
foreach inst [scan_flops clk] {
  if {![string match spare_* [$inst getName]]} {
    lappend chain_flops $inst
  }
}
set file [open $level_dir/reports/spare_groups.rpt w]
set farthest 0.0
set count 0
foreach entry $groups {
  lassign $entry tag place_x place_y members flop
  lassign [$flop getLocation] flop_x flop_y
  set nearest ""
  set best 1e18
  foreach inst $chain_flops {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set scan_input [$nearest findITerm SI]
  set feed [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $feed
  set link [odb::dbNet_create $block ${tag}_scan]
  [$flop findITerm QN] connect $link
  $scan_input connect $link
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]

  # Keep the gates and ties through later repairs
  # The flop stays free, because the tree builder stops on a dont_touch flop.
  foreach inst $members {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, hypot($x - $place_x, $y - $place_y) / $dbu)}]
    incr count
  }
  puts $file [format "%s %.3f %.3f ahead of %s, %.1f um away: %s" $tag \
    [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] [$nearest getName] \
    [expr {$best / $dbu}] [join [lmap inst $members { $inst getName }]]]
}
close $file

# Walk each chain from its scan input to its scan output
# A link may pass buffers and the inverter pairs that repair puts in, and a
# flop's output net also feeds its logic, so each net is searched through
# them for the one scan input or the port.
proc next_link {net end} {
  set frontier [list $net]
  for {set depth 0} {$depth <= 6 && [llength $frontier]} {incr depth} {
    foreach net $frontier {
      if {[$end getNet] eq $net} {
        return [list port $net]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
      }
    }
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}
proc chain_length {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set end [$block findBTerm "scan_out\[$index\]"]
  set flops 0
  set spares 0
  while {1} {
    lassign [next_link $net $end] kind item
    if {$kind eq "port"} {
      return [list $flops $spares]
    }
    if {$kind ne "flop" || $flops > 100000} {
      error "spares: chain $index breaks after $flops flops at [$net getName]"
    }
    incr flops
    if {[string match spare_* [$item getName]]} {
      incr spares
    }
    set net [[$item findITerm QN] getNet]
  }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_length $chain] flops spares
  puts "spares: chain $chain holds $flops flops, $spares of them spares"
}

set spare_cells [expr {[llength $groups] * $group_cells}]
puts [format "spares: %d groups of %d cells, %d spares and %d tie cells, %.2f%% of the %d cells placed before" \
  [llength $groups] $group_cells $spare_cells [expr {$count - $spare_cells}] \
  [expr {100.0 * $spare_cells / $level_cells}] $level_cells]
puts [format "spares: every spare within %.1f um of its group's place" $farthest]

# Time the bank with its spares
estimate_parasitics -placement
report_stage spares
report_vt_share spares
save_stage spares
