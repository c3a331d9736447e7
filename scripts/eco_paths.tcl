# Paths of a metal-only change: the worst setup and hold path through each
# spare cell that it uses, in one mode at the slow and fast corners
#
# Environment: LEVEL_DIR (the top's build folder), SIGNOFF_MODE (func or
# shift), ECO_RECORD (record of scripts/eco_spares.py), ECO_PATHS_REPORT.

source [file join [file dirname [info script]] .. flow top setup.tcl]
set ::clock_tree_built 1
read_db $level_dir/final.odb
read_sdc $design_sdc
set_propagated_clock [all_clocks]
run_hook extraction

# Read the used spares from the record
set cells {}
set source [open $::env(ECO_RECORD)]
while {[gets $source line] >= 0} {
  if {[lindex $line 0] eq "used"} {
    lappend cells [lindex $line 1]
  }
}
close $source
if {![llength $cells]} {
  error "eco_paths: $::env(ECO_RECORD) records no spare"
}

# Report the worst path through each spare at each corner
set report [open $::env(ECO_PATHS_REPORT) w]
set worst {}
foreach corner {slow fast} {
 foreach kind {max min} {
  foreach name $cells {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      puts $report "$corner $kind $name: no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    puts $report [format "%s %s %s: slack %.1f ps, %s to %s" $corner $kind $name $slack $start $end]
    set key "$corner $kind"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name $start $end]
    }
  }
 }
}
dict for {key value} $worst {
  lassign $value slack name start end
  set line [format "eco_paths: %s mode, %s %s: worst slack %.1f ps through %s, %s to %s" \
    $::env(SIGNOFF_MODE) {*}$key $slack $name $start $end]
  puts $line
  puts $report $line
}
close $report
