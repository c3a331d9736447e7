# Cache bank floorplan

source [file join [file dirname [info script]] setup.tcl]

read_platform_lefs
read_verilog $netlist
link_design $design
read_sdc $design_sdc
set_dont_use $dont_use_cells

# Count every flop at its scan twin's area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]
      && ![string match -nocase *sync* [$inst getName]]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a near-square core at the target utilization
set site_width 0.054
set row_height 0.27
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {round($side / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {round($side / (4 * $row_height)) * 4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (flops at scan area), macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_level_routing

# Find the SRAMs by cell
proc instances_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_srams [instances_of fakeram_256x128]
set tag_srams [instances_of fakeram7_64x21]

# Place the data SRAMs along the north edge in two facing pairs
# MY puts a macro's pins on its east side, R0 on its west, so each pair
# shares the column of logic between them.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set data_width 16.72
set data_height 84.0
set data_gap [expr {($core_width - 4 * $data_width) / 3}]
set data_y [expr {$core_top - $data_height}]
set data_x [list $core_left \
  [expr {$core_left + $data_width + $data_gap}] \
  [expr {$core_right - 2 * $data_width - $data_gap}] \
  [expr {$core_right - $data_width}]]
foreach inst $data_srams x $data_x orient {MY R0 MY R0} {
  place_macro -macro_name $inst -location [list $x $data_y] -orientation $orient
  [$block findInst $inst] setPlacementStatus FIRM
}

# Place the tag SRAMs in two facing pairs near the pipeline head
# Each pin column is over 14 um wide, so its rows keep their taps.
set tag_width 5.51
set tag_column 15.12
set tag_y [expr {$core_margin + 10.8}]
set tag_left [expr {$die_width / 2 - 2 * $tag_width - $tag_column}]
set tag_x [list $tag_left \
  [expr {$tag_left + $tag_width + $tag_column}] \
  [expr {$tag_left + 2 * $tag_width + $tag_column}] \
  [expr {$tag_left + 3 * $tag_width + 2 * $tag_column}]]
foreach inst $tag_srams x $tag_x orient {MY R0 MY R0} {
  place_macro -macro_name $inst -location [list $x $tag_y] -orientation $orient
  [$block findInst $inst] setPlacementStatus FIRM
}

# Keep room for hold buffers beside each SRAM's pins
# A strip along the pin edge is held at low density during placement, so
# the buffers that SRAM inputs need can be put next to the pins.
foreach inst [concat $data_srams $tag_srams] {
  set box [[$block findInst $inst] getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[[$block findInst $inst] getOrient] eq "MY"} {
    set strip [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $hold_strip}] $y2]
  } else {
    set strip [list [expr {$x1 - $macro_halo - $hold_strip}] $y1 [expr {$x1 - $macro_halo}] $y2]
  }
  create_blockage -region $strip -max_density $hold_strip_density
}

# Insert taps, with rows cut around the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Put the clock in the middle of the port edge and the other pins around it
set middle [expr {$die_width / 2}]
set clock_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}
set port_left [expr {$middle - $port_span / 2}]
set port_right [expr {$middle + $port_span / 2}]
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$port_left -exclude bottom:$port_right-$die_width

# Swap in scan flops
swap_scan_flops

save_stage floorplan
