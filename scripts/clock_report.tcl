# Clock insertion and skew at the slow corner

# Read the level's settings and the limits in ps
source $::env(CLOCK_SETUP)
set stage $::env(CLOCK_STAGE)
lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit
set sink_kind [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "registers"}]

# Time the saved tree
puts "clock_report: reading $level_dir/$stage.odb"
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
if {$stage in {route final}} {
  run_hook extraction
} else {
  estimate_parasitics -placement
}

# Collect the clock pins of registers and macros
# Clock gates are not sinks: their enables are timed on their own.
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks $pin
  } elseif {$sink_kind eq "registers" && [get_property $pin is_register_clock]} {
    lappend sinks $pin
  }
}

# Read the late rising arrival at each sink
# The slow corner gives the latest arrival at every pin, and the late derate
# is included.
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9 || $arrival > 1e9} {
    puts "clock_report: [get_full_name $pin] has no clock arrival"
    lappend arrivals [list inf [get_full_name $pin]]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {![llength $arrivals]} {
  puts "clock_report: no clock sinks found"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Print the spread of the macros apart
set macro_arrivals {}
foreach pin $sinks {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $macro_arrivals]} {
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "clock_report: %d macro clock pins from %.1f to %.1f ps" \
    [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}

puts [format "clock_report: %d sinks at the slow corner" [llength $arrivals]]
puts [format "clock_report: insertion min %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock_report: insertion max %.1f ps at %s" $latest $latest_pin]
puts [format "clock_report: skew %.1f ps" $skew]

# Judge against the limits
set failed 0
if {$latest > $insertion_limit} {
  puts [format "clock_report: FAIL insertion %.1f ps is over %s ps" $latest $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "clock_report: FAIL skew %.1f ps is over %s ps" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock_report: pass (insertion at most $insertion_limit ps, skew at most $skew_limit ps)"
