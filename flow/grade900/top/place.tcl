# Counter cache top global placement, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] mouth.tcl]
open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan the channel's bus routes, then place
plan_bus_routes place
global_placement -timing_driven -density $place_density

# Put release 1.1's spare groups at their spots
# Each group holds the release's gates and one scan flop, which takes the
# core clock and the scan enable and joins a chain below, so that a
# register made from it is scanned. Every other input is tied low.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set group 0
foreach {x y} $spare_spots {
  set tag [format spare_%02d $group]
  set spot_x [expr {round($x * $dbu)}]
  set spot_y [expr {round($y * $dbu)}]
  set inputs {}
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    regexp {^([A-Z0-9]+?)x} $name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${tag}_[string tolower $kind]_$index]
      $inst setLocation $spot_x $spot_y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI {}
          default { lappend inputs $iterm }
        }
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first 16} {
    set tie [odb::dbInst_create $block $tie_master ${tag}_tielo_[expr {$first / 16}]]
    $tie setLocation $spot_x $spot_y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block ${tag}_low_[expr {$first / 16}]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + 15}]] {
      $iterm connect $net
    }
  }
  incr group
}
global_connect
set spare_flops [lmap inst $spares { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
puts "spares: $group groups, [llength $spares] cells with ties, [llength $spare_flops] scan flops"

# Keep the spare gates and ties through repair
# The flops stay free, because the tree builder stops on a dont_touch flop.
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Stitch sixteen chains through the banks and one for the register domain
# Each core chain takes an even share of the west region's core flops in
# location order, then the core flops that stand in its bank's column of
# the channel, then its bank chain. A chain so enters a bank from the
# bank's own column wherever that column holds a flop.
set column_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icc_bank"} {
    regexp {(\d+)$} [$inst getName] -> number
    set box [$inst getBBox]
    dict set column_spans [expr {$number % 4}] [list [$box xMin] [$box xMax]]
  }
}
set west_end [tcl::mathfunc::min {*}[lmap {column span} $column_spans { lindex $span 0 }]]
set west_flops {}
set column_flops {}
foreach inst [scan_flops clk] {
  lassign [$inst getLocation] x y
  set home ""
  dict for {column span} $column_spans {
    lassign $span low high
    set gap [expr {round($column_gap * $dbu / 2)}]
    if {$x >= $low - $gap && $x < $high + $gap} {
      set home $column
    }
  }
  if {$home eq "" || $x < $west_end} {
    lappend west_flops $inst
  } else {
    dict lappend column_flops $home $inst
  }
}
set chain_columns {}
set chain 0
foreach share [split_evenly [order_by_location $west_flops] [expr {$scan_chains - 1}]] {
  set bank_number [expr {$chain / $bank_chains}]
  dict lappend chain_columns [expr {$bank_number % 4}] $chain
  dict set chain_shares $chain $share
  incr chain
}
set chain_links {}
dict for {column chains} $chain_columns {
  set locals {}
  if {[dict exists $column_flops $column]} {
    set locals [order_by_location [dict get $column_flops $column]]
  }
  foreach chain $chains part [split_evenly $locals [llength $chains]] {
    dict set chain_links $chain [concat [dict get $chain_shares $chain] $part]
  }
}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set bank [$block findInst u_bank[expr {$chain / $bank_chains}]]
  set pin [expr {$chain % $bank_chains}]
  set flops [dict get $chain_links $chain]
  set last [lindex $flops end]
  lassign [$last getLocation] last_x last_y
  lassign [[$bank findITerm "scan_in\[$pin\]"] getAvgXY] - pin_x pin_y
  puts [format "scan: chain %d enters %s/scan_in\[%d\] from %s, %.1f um away" $chain [$bank getName] $pin \
    [$last getName] [expr {(abs($pin_x - $last_x) + abs($pin_y - $last_y)) / double($dbu)}]]
  stitch_chain $chain [concat [flop_links $flops] [list [list $bank "scan_in\[$pin\]" "scan_out\[$pin\]"]]]
}
stitch_chain $chain [flop_links [order_by_location [scan_flops reg_clk]]]

# Repair and legalize
check_constraints
check_constraint_matches $design_sdc

# Buffer every port
# A port must meet a buffer before any logic, so that its load and drive stay
# the same whatever the logic behind it becomes.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design_free
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Lift the mouth's screens once the cells are legal
# The placement check counts every tap under a screen as misplaced, and the
# later stages add only clock and repair buffers, which go where their nets
# need them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement
check_macros
check_supplies

estimate_parasitics -placement
report_stage place
report_hold place
report_vt_share place
report_port_slacks place
report_port_distances place [port_register_map]
save_stage place
