# Cache bank floorplan, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]

read_platform_lefs
read_verilog $netlist
link_design $design
read_sdc $design_sdc
set_dont_use $dont_use_cells

# Take the outline, rows, tracks, pins and SRAMs from release 1.2's bank
# The grade is a drop-in, so nothing of the floorplan is sized from this
# netlist. The reference has no cells but the SRAMs.
set reference_def $::env(FLOORPLAN_REFERENCE)
read_def -floorplan_initialize $reference_def
set_level_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: the reference leaves [$inst getName] unplaced"
    }
    $inst setPlacementStatus FIRM
    lappend srams $inst
  }
}

# Keep room for hold buffers beside each SRAM's pins
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $hold_strip}] $y2]
  } else {
    set strip [list [expr {$x1 - $macro_halo - $hold_strip}] $y1 [expr {$x1 - $macro_halo}] $y2]
  }
  create_blockage -region $strip -max_density $hold_strip_density
}

# Insert taps
# The reference rows are already cut around the SRAMs, and the same halo
# cuts nothing more.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Swap in scan flops
swap_scan_flops

save_stage floorplan

# Compare the written floorplan with the reference
# Rows are compared by place and size, since their names carry no meaning,
# and the supply pins come with the grid. Spacing is not compared. The
# fixture compares with a broken copy (FLOORPLAN_COMPARE) instead.
proc floorplan_sections {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regexp {\nDIEAREA [^;]*;} $text die
  set rows [lsort [regexp -all -inline -line {^ROW \S+ (.*)$} $text]]
  set rows [lmap {line geometry} $rows { set geometry }]
  set tracks [regexp -all -inline -line {^TRACKS .*$} $text]
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text
  set pins {}
  foreach entry [regexp -all -inline {\n    - [^;]*;} $pin_text] {
    if {![regexp {\+ USE (POWER|GROUND)} $entry]} {
      lappend pins [regsub -all {\s+} [string trim $entry] " "]
    }
  }
  regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> component_text
  set macros [lsort [regexp -all -inline -line {^\s*- \S+ fakeram\S* .*$} $component_text]]
  set macros [lmap line $macros { regsub -all {\s+} [string trim $line] " " }]
  return [dict create outline [list $die] rows [lsort $rows] tracks $tracks pins $pins SRAMs $macros]
}
set written [floorplan_sections $level_dir/floorplan.def]
if {[info exists ::env(FLOORPLAN_COMPARE)]} {
  set reference_def $::env(FLOORPLAN_COMPARE)
}
set reference [floorplan_sections $reference_def]
set differences {}
dict for {section items} $reference {
  set own [dict get $written $section]
  if {$own ne $items} {
    set first [lindex [lmap a $own b $items { expr {$a eq $b ? [continue] : "[list $a] against [list $b]"} }] 0]
    lappend differences "$section differ ([llength $own] against [llength $items]): $first"
  }
}
if {[llength $differences]} {
  puts [join $differences "\n"]
  error "floorplan: [llength $differences] sections differ from [file tail $reference_def]"
}
puts [format "floorplan: outline, %d rows, %d track grids, %d pins and %d SRAMs as in %s" \
  [llength [dict get $reference rows]] [llength [dict get $reference tracks]] \
  [llength [dict get $reference pins]] [llength [dict get $reference SRAMs]] [file tail $reference_def]]
