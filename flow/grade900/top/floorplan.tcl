# Counter cache top floorplan, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ports.tcl]

read_platform_lefs
read_lef $bank_lef
read_verilog $netlist
link_design $design
read_sdc $design_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the die, rows, tracks, pins and bank places from the reference
# The supply pins of the reference come with the grid, so the reader skips
# them here.
read_def -floorplan_initialize $reference_def
set_level_routing
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icc_bank"} {
    if {![$inst isPlaced]} {
      error "floorplan: the reference does not place [$inst getName]"
    }
    $inst setPlacementStatus FIRM
    lappend banks $inst
  }
}
set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} {
  error "floorplan: the reference leaves [llength $unplaced] pins unplaced, first [lindex $unplaced 0]"
}
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, %d rows, %d banks and %d pins from %s" \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] [llength [$block getRows]] \
  [llength $banks] [llength [$block getBTerms]] [file tail $reference_def]]

# Insert taps as released
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_halo \
  -halo_width_y $bank_halo

# Swap in scan flops
swap_scan_flops

# Find the west region and the channel from the bank places, in um
set bank_boxes [lmap inst $banks { $inst getBBox }]
set west_end [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box xMin }]] / double($dbu) - $bank_halo}]
set columns [lsort -integer -unique [lmap box $bank_boxes { $box xMin }]]
set column_x [lmap x $columns { expr {$x / double($dbu)} }]
set bank_width [expr {[[lindex $bank_boxes 0] dx] / double($dbu)}]
set south_top 0
set north_bottom 1e12
foreach box $bank_boxes {
  if {[$box yMin] < [$die yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_low [expr {$south_top / double($dbu) + $bank_halo}]
set channel_high [expr {$north_bottom / double($dbu) - $bank_halo}]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
puts [format "floorplan: west region to x = %.2f um, channel from y = %.2f to %.2f um" \
  $west_end $channel_low $channel_high]

# Bound a list of instances to boxes {x1 y1 x2 y2 ..} in um
# The region is inclusive, so its members stay inside. The placer still
# keeps every other cell out of it, so each bound is sized to what it holds.
proc bound_cells {name insts boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach {x1 y1 x2 y2} $boxes {
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  foreach inst $insts {
    $region addInst $inst
  }
  set area 0.0
  foreach {x1 y1 x2 y2} $boxes {
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set cells 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "floorplan: bound %-8s %5d cells, %7.1f um2 in %7.1f um2 (%4.1f%%)" \
    $name [llength $insts] $cells $area [expr {100.0 * $cells / $area}]]
  return $region
}

# Find each port group's registers and the cells in front of or behind them
# The placer keeps every other cell out of a bound, so a bound takes the
# group's port paths whole. A port with many registers joins it only where
# nearly all of them are bounded already, as the load enables of a port
# register are: bounding the landing buffers with their multiplexers, four
# registers to a fill data pin, left the logic that reads them outside the
# band, and their wires ran through it at twice the vertical capacity. A
# register or cell that two groups share, such as the core reset
# synchronizer, stays free.
set port_map {}
set cones {}
foreach {group edge patterns} $port_groups {
  set ports {}
  foreach bterm [group_ports $patterns] {
    set cone [port_cone $bterm]
    dict set ports [$bterm getName] [lindex $cone 0]
    dict set cones $group [$bterm getName] $cone
  }
  dict set port_map $group $ports
}
set owner {}
set narrow {}
dict for {group ports} $cones {
  dict for {port cone} $ports {
    lassign $cone registers cells
    if {[llength $registers] <= $port_bound_fanout} {
      foreach name $registers {
        dict set narrow $group $name 1
      }
    }
  }
}
set free_ports 0
dict for {group ports} $cones {
  dict for {port cone} $ports {
    lassign $cone registers cells
    if {[llength $registers] > $port_bound_fanout} {
      set bounded 0
      foreach name $registers {
        if {[dict exists $narrow $group $name]} {
          incr bounded
        }
      }
      if {$bounded < $port_bound_share * [llength $registers]} {
        incr free_ports
        continue
      }
    }
    foreach name [concat $registers $cells] {
      dict set owner $name $group 1
    }
  }
}
puts "floorplan: $free_ports ports reach more than $port_bound_fanout registers that are mostly not port registers, and stay free"
set group_insts {}
dict for {name groups} $owner {
  if {[dict size $groups] == 1} {
    dict lappend group_insts [lindex [dict keys $groups] 0] [$block findInst $name]
  }
}
report_port_distances floorplan $port_map

# Size each edge's bound from the pins and the cells that it holds
# The west groups take a strip along their pins, the north group a band
# under its pins and the south groups together a band over theirs.
proc cells_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}
proc pin_span {patterns axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values {}
  foreach bterm [group_ports $patterns] {
    if {[$bterm getIoType] eq "INPUT" && ![llength [input_registers $bterm]]} {
      continue
    }
    lappend values [expr {[lindex [pin_centre $bterm] $axis] / double($dbu)}]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set west_strips {}
set south_insts {}
set north_insts {}
foreach {group edge patterns} $port_groups {
  if {![dict exists $group_insts $group]} {
    continue
  }
  set insts [dict get $group_insts $group]
  switch $edge {
    west {
      lassign [pin_span $patterns 1] low high
      set length [expr {$high - $low + 2 * $port_bound_depth}]
      set depth [expr {max($port_bound_depth, [cells_area $insts] / $port_bound_fill / $length)}]
      set box [list $core_west [expr {$low - $port_bound_depth}] [expr {$core_west + $depth}] \
        [expr {$high + $port_bound_depth}]]
      lappend west_strips $box
      bound_cells ports_$group $insts $box
    }
    south {
      lappend south_insts {*}$insts
    }
    north {
      lappend north_insts {*}$insts
    }
  }
}
if {[llength $north_insts]} {
  set width [expr {$west_end - $core_west}]
  set depth [expr {max($port_bound_depth, [cells_area $north_insts] / $port_bound_fill / $width)}]
  bound_cells ports_north $north_insts [list $core_west [expr {$core_high - $depth}] $west_end $core_high]
}
if {[llength $south_insts]} {
  # Deepen the band until it holds its cells, cut back where the west strips lie
  set width [expr {$west_end - $core_west}]
  set needed [expr {[cells_area $south_insts] / $port_bound_fill}]
  set depth $port_bound_depth
  while {1} {
    set top [expr {$core_low + $depth}]
    set cut_x $core_west
    set cut_low $top
    foreach box $west_strips {
      lassign $box x1 y1 x2 y2
      if {$y1 < $top} {
        set cut_x [expr {max($cut_x, $x2)}]
        set cut_low [expr {min($cut_low, max($core_low, $y1))}]
      }
    }
    set boxes [list $core_west $core_low $west_end $cut_low $cut_x $cut_low $west_end $top]
    set area [expr {$width * ($cut_low - $core_low) + ($west_end - $cut_x) * ($top - $cut_low)}]
    if {$area >= $needed} {
      break
    }
    set depth [expr {$depth + 1.0}]
  }
  bound_cells ports_south $south_insts $boxes
}

# Bound the gathering registers to the channel mouth
# They take the channel from the westmost column's halo eastward, where the
# gathered buses of the columns end, as densely as a port group.
set mouth_west [expr {$west_end + $bank_halo}]
set mouth_registers {}
foreach inst [$block getInsts] {
  if {[string match u_channel.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend mouth_registers $inst
  }
}
set mouth_east [expr {$mouth_west + [cells_area $mouth_registers] / $port_bound_fill / ($channel_high - $channel_low)}]
bound_cells mouth $mouth_registers [list $mouth_west $channel_low $mouth_east $channel_high]

# Find each column's gather cells, which join its two banks' buses
# The cell of a column is the one that two banks of that column drive.
proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set gather_cells {}
foreach inst [$block getInsts] {
  if {[ends_search $inst]} {
    continue
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set bank [bank_driver [$iterm getNet]]
      if {[regexp {^u_bank(\d)$} $bank -> number]} {
        lappend sources [expr {$number % 4}]
      }
    }
  }
  if {[llength $sources] == 2 && [lindex $sources 0] == [lindex $sources 1]} {
    dict lappend gather_cells [lindex $sources 0] $inst
  }
}

# Bound each column's gather cells to the channel beside its banks' pins
# Each column's cells so join its banks' buses where they leave the banks,
# and its gathered bus runs straight west along the channel.
lassign $gather_span gather_low gather_high
set gathered_nets {}
foreach column [lsort -integer [dict keys $gather_cells]] {
  set insts [dict get $gather_cells $column]
  set x [lindex $column_x $column]
  set middle [expr {($channel_low + $channel_high) / 2}]
  set half [expr {$gather_rows * [[[lindex [$block getRows] 0] getSite] getHeight] / 2.0 / $dbu}]
  bound_cells gather_$column $insts [list [expr {$x + $gather_low}] [expr {$middle - $half}] \
    [expr {$x + $gather_high}] [expr {$middle + $half}]]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gathered_nets [list $column [[$iterm getNet] getName]]
      }
    }
  }
}
set file [open $level_dir/gathered_nets.txt w]
foreach entry $gathered_nets {
  puts $file $entry
}
close $file
puts "floorplan: [llength $gathered_nets] gathered bus nets, [join [lmap column [lsort -integer [dict keys $gather_cells]] { format {column %d %d} $column [llength [dict get $gather_cells $column]] }] {, }]"

# Screen the mouth's density
# The screen keeps the cells between the west region and the second column
# sparse, so that the buses that turn there keep their tracks. The
# legalizer places no region's cells under a screen, so the first column's
# gather bound is left out of it.
set screen_east [expr {[lindex $column_x 1] - $bank_halo}]
set gather_west [expr {[lindex $column_x 0] + $gather_low}]
set gather_east [expr {[lindex $column_x 0] + $gather_high}]
foreach {low high} [list $mouth_east $gather_west $gather_east $screen_east] {
  create_blockage -region [list $low $channel_low $high $channel_high] -max_density $mouth_screen_density
  puts [format "floorplan: mouth screen from x = %.2f to %.2f um at %d%%" $low $high $mouth_screen_density]
}

# Record every pin shape, in database units
set pin_file [open $level_dir/pins.txt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pin_file [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $pin_file

save_stage floorplan
