# Unconnected supplies

source [file join [file dirname [info script]] setup.tcl]
expect_pass "the placed supplies" { check_supplies }

set block [ord::get_db_block]

# Take one cell's ground pin off VSS
set cell ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VSS] ne "NULL"} {
    set cell $inst
    break
  }
}
set ground [$cell findITerm VSS]
$ground disconnect
expect_failure "a cell with its ground pin open" "is on nothing, not VSS" { check_supplies }
$ground connect [$block findNet VSS]
expect_pass "the reconnected cell" { check_supplies }

# Cut the rails of the south-west corner off the VDD straps
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box xMax] < 20000 && [$box yMax] < 20000} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "fault: removed $removed VDD vias"
expect_failure "a VDD grid with rails cut off" "VDD grid" { check_supplies }
