# Scan insertion by database edits

# Swap each plain flop for its scan twin and hold its enable on scan_en.
# ASAP7's SDFH has only QN, like the DFFHQN that it replaces, so the
# function keeps its polarity and the chain inverts at each stage.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      continue
    }
    # Keep synchronizer stages plain and off the chains.
    set name [$inst getName]
    if {[string match -nocase *sync* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: swapped $count flops for scan flops"
  return $count
}

# Name the clock port that a flop's clock pin comes from, through buffers
# and clock gates.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops up the west half of their spread and back down the east half,
# in a serpentine over bands of eight rows.
proc order_by_location {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set band [expr {8 * 270}]
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? 100000000 - $x : $x}]
    if {$x < $middle} {
      lappend up [list [expr {$row * 100000000 + $across}] $inst]
    } else {
      lappend down [list [expr {$row * 100000000 + $across}] $inst]
    }
  }
  set order [lmap pair [lsort -integer -index 0 $up] { lindex $pair 1 }]
  lappend order {*}[lmap pair [lsort -integer -decreasing -index 0 $down] { lindex $pair 1 }]
  return $order
}

# Remove a buffer or tie cell left driving nothing, and what fed it.
proc remove_dangling_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling_driver $input
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain from a scan_in port to a scan_out port. Each link is
# {instance input output}: a flop's SI and QN, or a block's chain pins.
proc stitch_chain {index links} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  foreach link $links {
    lassign $link inst input output
    set iterm [$inst findITerm $input]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      remove_dangling_driver $old
    }
    $iterm connect $net
    set net [output_net $inst $output]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dangling_driver $old
  }
  $port connect $net
  puts "scan: chain $index has [llength $links] links"
}

proc flop_links {flops} {
  lmap inst $flops { list $inst SI QN }
}

proc split_evenly {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}
