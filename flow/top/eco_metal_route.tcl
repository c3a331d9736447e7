# Top metal-only ECO, routing session

# Every net but the changed ones becomes special with its wiring as special
# wires, so the routers take it as fixed metal and route nothing else. Read
# from the DEF, since converting the routed database crashed.

source [file join [file dirname [info script]] setup.tcl]

set eco_metal_bottom $min_layer
set eco_metal_top M4
set patched_def $level_dir/eco_metal_patched.def
set nets_file $level_dir/eco_metal_nets.txt
set routed_def $level_dir/eco_metal_routed.def
set drc_report $level_dir/reports/eco_metal_drc.rpt

read_platform_lefs
read_lef $bank_lef
read_def $patched_def
set block [ord::get_db_block]

# The nets to route, and the nets to tap with their joining pins
set to_route {}
set to_tap {}
set source [open $nets_file]
while {[gets $source line] >= 0} {
  if {[string match "tap *" $line]} {
    dict set to_tap [lindex $line 1] [lindex $line 2]
  } elseif {[string match "net *" $line]} {
    set name [lindex $line 1]
    if {[$block findNet $name] eq "NULL"} {
      error "eco_metal_route: $patched_def has no net $name"
    }
    dict set to_route $name 1
  }
}
close $source
puts "eco_metal_route: [dict size $to_route] nets to route"

# Make every other net special, its wire becoming special wires
# Each segment and patch becomes a box of the same rectangle, and each via a
# via of the same kind at the same point. A net without wiring is made
# special too, so that no router takes it up.
set start [clock milliseconds]
set converted 0
set boxes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    incr converted
  }
  $net setSpecial
  $net setWireType FIXED
}
puts "eco_metal_route: $converted wired nets made special with $boxes shapes in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Tap each joined pin onto its net's old wiring
# The joining pins move to a scratch net of their own, whose one other pin is
# a window cut out of the old wiring's special shape on M2-M4 nearest them.
# The cut leaves 100 nm on each side of the window, more than the layers'
# end-of-line rules, so that the router takes the rest of the old wiring as
# another net's metal. A stretch too short for that becomes the window whole.
# In the real layout the window is the old wire itself, so the new wiring
# lands on it. scripts/def_splice.py adds the scratch net's wiring to the
# tapped net.
set dbu [$block getDbUnitsPerMicron]
set cut_clearance [expr {round(0.1 * $dbu)}]
set tap_file [open $level_dir/eco_metal_taps.txt w]
set tap_index 0
set tap_of {}
dict for {name pins} $to_tap {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal_route: $patched_def has no net $name"
  }
  set tap [odb::dbNet_create $block "eco_metal_tap_[incr tap_index]"]
  $tap setSigType [$net getSigType]
  set x 0
  set y 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      error "eco_metal_route: $inst_name/$pin_name is not on $name"
    }
    $iterm disconnect
    $iterm connect $tap
    set box [[$block findInst $inst_name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }

  # Find the nearest stretch of old wiring on M2-M4 that holds a window
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M2 M3 M4}} {
        continue
      }
      set width [$layer getWidth]
      set half_gap [expr {2 * $width + $cut_clearance}]
      set margin [expr {2 * $width}]
      set across [expr {min([$box getDX], [$box getDY])}]
      if {[$box getDX] >= [$box getDY]} {
        set low [expr {[$box xMin] + $margin}]
        set high [expr {[$box xMax] - $margin}]
        set point [expr {min(max($x, $low), $high)}]
        set centre [list $point [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set low [expr {[$box yMin] + $margin}]
        set high [expr {[$box yMax] - $margin}]
        set point [expr {min(max($y, $low), $high)}]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] $point]
      }
      if {$low > $high || $across < $width} {
        continue
      }
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box $centre $half_gap]
      }
    }
  }
  if {$best eq ""} {
    error "eco_metal_route: $name has no stretch of wiring on M2-M4 to tap"
  }
  lassign $best distance box centre half_gap
  lassign $centre cx cy
  set cx [expr {int($cx)}]
  set cy [expr {int($cy)}]
  set layer [$box getTechLayer]
  set swire [$box getSWire]
  set width [$layer getWidth]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  odb::dbSBox_destroy $box
  if {$x2 - $x1 >= $y2 - $y1} {
    if {$cx - $half_gap > $x1} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$cx - $half_gap}] $y2 NONE
    }
    if {$cx + $half_gap < $x2} {
      odb::dbSBox_create $swire $layer [expr {$cx + $half_gap}] $y1 $x2 $y2 NONE
    }
    set window [list [expr {max($x1, $cx - 2 * $width)}] $y1 [expr {min($x2, $cx + 2 * $width)}] $y2]
  } else {
    if {$cy - $half_gap > $y1} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$cy - $half_gap}] NONE
    }
    if {$cy + $half_gap < $y2} {
      odb::dbSBox_create $swire $layer $x1 [expr {$cy + $half_gap}] $x2 $y2 NONE
    }
    set window [list $x1 [expr {max($y1, $cy - 2 * $width)}] $x2 [expr {min($y2, $cy + 2 * $width)}]]
  }
  set bterm [odb::dbBTerm_create $tap [$tap getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$window
  $bpin setPlacementStatus FIRM
  dict set to_route [$tap getName] 1
  puts $tap_file [list [$tap getName] $name [$layer getName] {*}$window $half_gap $x1 $y1 $x2 $y2]
  dict set tap_of [$tap getName] [list $name [$layer getName] $window $half_gap]
  puts "eco_metal_route: [$tap getName] taps [llength $pins] pins onto $name on [$layer getName] at ($cx $cy), [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um away"
}
close $tap_file

# Route the changed nets on M2-M4
set_routing_layers -signal $eco_metal_bottom-$eco_metal_top -clock $eco_metal_bottom-$eco_metal_top
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $eco_metal_bottom -top_routing_layer $eco_metal_top \
  -output_drc $drc_report -verbose 1

# Count the router's violations, leaving out those of the taps' windows
# A window and the pieces of wiring beside it are one net in the real
# layout, where the cut does not exist. So a marker between a tap and its
# own net, a marker on a piece alone, and a marker within the cut's
# clearance of a window's cut edges on the window's layer are not counted;
# session C checks the whole real layout again.
proc window_marker {layer box tap} {
  lassign $tap name tap_layer window half_gap
  if {$layer ne $tap_layer} {
    return 0
  }
  lassign $window wx1 wy1 wx2 wy2
  lassign $box bx1 by1 bx2 by2
  set cx [expr {($wx1 + $wx2) / 2.0}]
  set cy [expr {($wy1 + $wy2) / 2.0}]
  set reach [expr {$half_gap + $::cut_clearance}]
  return [expr {$bx2 >= $cx - $reach && $bx1 <= $cx + $reach && $by2 >= $cy - $reach && $by1 <= $cy + $reach}]
}
set violations 0
set artefacts 0
if {[file exists $drc_report]} {
  set check [open $drc_report]
  set sources {}
  while {[gets $check line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      set sources {}
      foreach word [lrange [string trim $line] 1 end] {
        lappend sources [string range $word 4 end]
      }
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set artefact 0
    dict for {tap_name tap} $tap_of {
      set own [list $tap_name [lindex $tap 0]]
      set mine [llength [lmap source $sources {expr {$source in $own ? 1 : [continue]}}]]
      if {$mine == [llength $sources] || ($mine > 0 && [window_marker $layer $box $tap])} {
        set artefact 1
        break
      }
    }
    if {$artefact} {
      incr artefacts
    } else {
      incr violations
    }
  }
  close $check
}
puts "eco_metal_route: $artefacts markers at the taps' windows left out"


# Check that every changed net is routed on the allowed layers alone
set findings {}
set report [open $level_dir/reports/eco_metal_route.rpt w]
dict for {name _} $to_route {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      lappend findings "$name has $pins pins and no wire"
    }
    puts $report "$name pins $pins unrouted"
    continue
  }
  set layers {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M3 M4}} {
      lappend findings "$name reaches $layer"
    }
  }
  puts $report "$name pins $pins layers [lsort [dict keys $layers]] length [$wire getLength]"
}
puts $report "violations $violations"
close $report
puts "eco_metal_route: $violations routing violations"
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "eco_metal_route: [llength $findings] changed nets routed wrongly, first [lindex $findings 0]"
}
if {$violations} {
  error "eco_metal_route: the route leaves $violations violations, listed in $drc_report"
}
write_def $routed_def
puts "eco_metal_route: wrote $routed_def"
