# Counter cache top floorplan, 900 MHz trial

source [file join [file dirname [info script]] top_setup.tcl]

read_platform_lefs
read_lef $bank_lef
read_verilog $netlist
link_design $design
read_sdc $design_sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the bank outline
# Two rows of four banks face a channel, the top's own logic takes a west
# region, and the width follows from the aspect ratio.
set bank_master [$db findMaster icc_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set die_height [expr {2 * $bank_height + $channel_height + 2 * $edge_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height + 2 * $core_margin}]
set die_width [expr {round($aspect * $die_height / (4 * $site_width)) * 4 * $site_width}]
set west_width [expr {$die_width - 4 * $bank_width - 3 * $column_gap - $edge_margin}]
puts [format "floorplan: bank %.3f x %.3f um, die %.3f x %.3f um, west region %.2f um wide" \
  $bank_width $bank_height $die_width $die_height $west_width]
if {$west_width < 40.0} {
  error "floorplan: the west region is only $west_width um wide"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_level_routing

# Snap a length to the rows or sites of the core
proc on_rows {y} {
  global core_margin row_height
  expr {$core_margin + round(($y - $core_margin) / $row_height) * $row_height}
}
proc on_sites {x} {
  global core_margin site_width
  expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}
}

# Place the banks in two rows, port edges facing the channel
# The south row is mirrored (MX), so its port edge turns north.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icc_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set south_y [on_rows $edge_margin]
set channel_y [expr {$south_y + $bank_height}]
set north_y [on_rows [expr {$channel_y + $channel_height}]]
puts [format "floorplan: channel %.2f um high" [expr {$north_y - $channel_y}]]
foreach inst $banks {
  regexp {(\d+)$} $inst -> number
  set column [expr {$number % 4}]
  set x [on_sites [expr {$west_width + $column * ($bank_width + $column_gap)}]]
  if {$number < 4} {
    place_macro -macro_name $inst -location [list $x $south_y] -orientation MX
  } else {
    place_macro -macro_name $inst -location [list $x $north_y] -orientation R0
  }
  [$block findInst $inst] setPlacementStatus FIRM
}

# Keep rows only in the west region and the channel
# Row pieces in the column gaps and beside the outer banks are too short for
# taps, and cells in the outer margins would pull wires across the banks.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width 14
set west_end [expr {$west_width - $column_gap}]
set outer_low [expr {$south_y - $bank_halo}]
set outer_high [expr {$north_y + $bank_height + $bank_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$high <= $outer_low || $low >= $outer_high} {
    set sites [expr {int(($west_end - [$box xMin] / double($dbu)) / $site_width)}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Insert taps, with rows cut close around the banks
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_halo \
  -halo_width_y $bank_halo

# Gather ports by the edge that they face
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
set west_ports [ports_matching {cnt_* reg_* rst_n reg_clk reg_rst_n scan_* test_mode}]
set south_ports [ports_matching {dram_* mac_*}]
set north_ports [ports_matching {reenc_*}]

# Put the clock beside the southwest corner, where the controller's spine ends
set clock_x [expr {0.012 + round(($clock_pin_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}

# Place the other pins on their edges, within the west region's span
# A revision that must keep the base's pins takes the base's placement, since
# the pin placer follows the netlist.
if {[info exists ::env(TOP_PIN_PLACEMENT)] && $::env(TOP_PIN_PLACEMENT) ne ""} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pin_file [open $::env(TOP_PIN_PLACEMENT)]
  set placed 0
  while {[gets $pin_file line] >= 0} {
    lassign $line name layer x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the pin file names $name, which the netlist lacks"
    }
    if {[llength [$bterm getBPins]]} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $pin_file
  puts "floorplan: $placed pins placed as in $::env(TOP_PIN_PLACEMENT)"
} else {
  set_io_pin_constraint -pin_names $west_ports -region left:*
  set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$clock_pin_x + 2}]-$west_end
  set_io_pin_constraint -pin_names $north_ports -region top:0-$west_end
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} \
    -exclude right:* -exclude bottom:$west_end-$die_width -exclude top:$west_end-$die_width
}

# Record every pin shape, in database units
set pin_file [open $level_dir/pins.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pin_file [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $pin_file

# Swap in scan flops
swap_scan_flops

save_stage floorplan
