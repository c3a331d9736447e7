# Illegal macros

source [file join [file dirname [info script]] setup.tcl]
expect_pass "the placed macros" { check_macros }

set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set sram [$block findInst [lindex $srams 0]]
set neighbour [$block findInst [lindex $srams 1]]
lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]

# Move one SRAM, then put it back
proc move_sram {sram x y} {
  $sram setPlacementStatus PLACED
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
}

move_sram $sram [expr {$x - 20000}] $y
expect_failure "an SRAM outside the core" "outside the core" { check_macros }
move_sram $sram $x $y

move_sram $sram $x [expr {$y - 7}]
expect_failure "an SRAM off the tracks" "off their layer's tracks" { check_macros }
move_sram $sram $x $y

lassign [$neighbour getLocation] neighbour_x neighbour_y
move_sram $sram [expr {$neighbour_x + 1000}] $neighbour_y
expect_failure "an SRAM on another" "overlaps" { check_macros }
move_sram $sram $x $y

$sram setPlacementStatus PLACED
expect_failure "an SRAM that is not fixed" "not fixed" { check_macros }
$sram setPlacementStatus $status
expect_pass "the restored macros" { check_macros }
