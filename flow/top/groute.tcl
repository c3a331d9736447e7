# Counter cache top global route

source [file join [file dirname [info script]] setup.tcl]
open_stage place

# Route, keeping the result where it overflows so that the channel can be judged
set congestion_file $level_dir/reports/congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $congestion_file -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute

# Find the channel between the bank rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top 0
set north_bottom 1e12
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icc_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend columns [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set columns [lsort -integer -index 0 $columns]

# Count the raw horizontal tracks that cross the channel
set tracks 0
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach y [$grid getGridY] {
    if {$y >= $south_top && $y <= $north_bottom} {
      incr tracks
    }
  }
}

# Count the nets that cross the channel mouth and each gap between columns
set cuts [list [expr {[lindex $columns 0 0] - $column_gap * $dbu / 2}]]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lappend cuts [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set crossing [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set index 0
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      lset crossing $index [expr {[lindex $crossing $index] + 1}]
    }
    incr index
  }
}

# Sum the overflow that the router left inside the channel
# The router writes no report where nothing overflows.
set channel_cells 0
set channel_overflow 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  set capacity 0
  set usage 0
  while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      set y [expr {round($y * $dbu)}]
      if {$y >= $south_top && $y < $north_bottom} {
        incr channel_cells
        incr channel_overflow [expr {$usage - $capacity}]
      }
    }
  }
  close $report
}

puts [format "channel: %.2f um high, %d raw horizontal tracks on M2, M4 and M6" \
  [expr {($north_bottom - $south_top) / double($dbu)}] $tracks]
puts "channel: nets crossing the mouth and the column gaps, west to east: [join $crossing {, }]"
puts "channel: $channel_cells congested gcell edges, $channel_overflow tracks over capacity"
