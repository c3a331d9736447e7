# Port registers of the grade's top

# Port groups, each with its ports and the edge that they face
# The scan, test, clock and reset ports are left out: they reach every
# scan flop or a synchronizer, not an interface's registers.
set port_groups {
  cnt   west  {cnt_*}
  reg   west  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  dram  south {dram_*}
  mac   south {mac_*}
  reenc north {reenc_*}
}

# Registers and blocks end a search; every other cell is passed through.
proc ends_search {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# Cone of a port: its first registers (an input) or last registers (an
# output), and the cells between the port and them, as {registers cells}
proc port_cone {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set cells {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {{} {}}
  }
  set queue [list $net]
  array set seen [list [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[ends_search $inst]} {
        if {![[$inst getMaster] isBlock]} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set next [$other getNet]
        if {$next ne "NULL" && ![info exists seen([$next getName])]} {
          set seen([$next getName]) 1
          lappend queue $next
        }
      }
    }
  }
  list [dict keys $registers] [dict keys $cells]
}

proc input_registers {bterm} {
  lindex [port_cone $bterm] 0
}

proc output_registers {bterm} {
  lindex [port_cone $bterm] 0
}

# Ports of a group, by name patterns
proc group_ports {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Map each port group to {port {registers}} by query
proc port_register_map {} {
  global port_groups
  set map {}
  foreach {group edge patterns} $port_groups {
    set ports {}
    foreach bterm [group_ports $patterns] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ports [$bterm getName] [input_registers $bterm]
      } else {
        dict set ports [$bterm getName] [output_registers $bterm]
      }
    }
    dict set map $group $ports
  }
  return $map
}

# Registers of one group, each once
proc group_registers {map group} {
  set names {}
  dict for {port registers} [dict get $map $group] {
    lappend names {*}$registers
  }
  lsort -unique $names
}

# Centre of a port's pin, in database units
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Write each port's farthest register and print each group's spread, in um
# A register that several groups reach, such as the core reset
# synchronizer behind the valid outputs, belongs to none of them and is
# left out.
proc report_port_distances {name map} {
  global level_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups_of {}
  dict for {group ports} $map {
    foreach register [group_registers $map $group] {
      dict set groups_of $register $group 1
    }
  }
  set report [open $level_dir/reports/${name}_port_distances.rpt w]
  puts $report "# port, its registers, the farthest and its distance from the pin in um"
  dict for {group ports} $map {
    set distances {}
    set registers 0
    dict for {port names} $ports {
      lassign [pin_centre [$block findBTerm $port]] pin_x pin_y
      set farthest 0.0
      set farthest_name -
      set own [lmap register $names { expr {[dict size [dict get $groups_of $register]] == 1 ? $register : [continue]} }]
      foreach register $own {
        set inst [$block findInst $register]
        if {$inst eq "NULL" || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance >= $farthest} {
          set farthest $distance
          set farthest_name $register
        }
      }
      if {[llength $own]} {
        lappend distances $farthest
        incr registers [llength $own]
      }
      puts $report [format "%-22s %5d %-60s %7.1f" $port [llength $own] $farthest_name $farthest]
    }
    if {[llength $distances]} {
      set distances [lsort -real $distances]
      set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
      puts [format "%s: port group %-5s %4d ports, %5d port registers, pin to farthest register mean %.1f um, max %.1f um" \
        $name $group [llength $distances] $registers $mean [lindex $distances end]]
    }
  }
  close $report
}

# Worst setup slack at the slow corner and hold slack at the fast corner of
# each group's port paths, in ps
# It asks the timer alone, so that a flat session without a layout can use it.
proc report_port_slacks {name} {
  global port_groups
  set result {}
  foreach {group edge patterns} $port_groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    set figures {}
    foreach {corner kind} {slow max fast min} {
      set worst ""
      foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} {
          continue
        }
        set paths [find_timing_paths -corner $corner -path_delay $kind $option $ports]
        if {[llength $paths]} {
          set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
      }
      lappend figures [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    lassign $figures setup hold
    puts [format "%s: port group %-5s setup %7s ps at SS, hold %7s ps at FF" $name $group $setup $hold]
    dict set result $group [list $setup $hold]
  }
  return $result
}

# Read each register's clock arrival, midway between early and late, in ps
# The port budgets count from the register nearest the mean of these, the
# reference, which the constraints pick with the same procedure.
proc register_arrivals {clock corner} {
  dict get [::clock_arrival::sinks $clock] $corner
}

# Clock of a port group's budgets
proc group_clock {group} {
  expr {$group eq "reg" ? "reg_clk" : "clk"}
}

# Each port register's group, the first group that names it
proc register_owners {map} {
  set owners {}
  dict for {group ports} $map {
    foreach register [group_registers $map $group] {
      if {![dict exists $owners $register]} {
        dict set owners $register $group
      }
    }
  }
  return $owners
}

# Report the port groups' clock arrivals against the budgets' reference
proc report_port_clock {name map} {
  set result {}
  foreach clock {clk reg_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner {slow fast} {
      set arrivals [register_arrivals $clock $corner]
      set reference_arrival [dict get $arrivals $reference]
      dict for {group ports} $map {
        if {[group_clock $group] ne $clock} {
          continue
        }
        set values {}
        foreach register [group_registers $map $group] {
          set pin [get_pins -quiet $register/CLK]
          if {$pin ne "" && [dict exists $arrivals $pin]} {
            lappend values [expr {[dict get $arrivals $pin] - $reference_arrival}]
          }
        }
        if {![llength $values]} {
          continue
        }
        set values [lsort -real $values]
        puts [format "%s: %-4s port group %-5s %5d registers from %+6.1f to %+6.1f ps of the reference, mean %+6.1f" \
          $name $corner $group [llength $values] [lindex $values 0] [lindex $values end] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        dict set result $corner $group $values
      }
      puts [format "%s: %-4s %-7s reference %s at %.1f ps" $name $corner $clock [get_full_name $reference] $reference_arrival]
    }
  }
  return $result
}
