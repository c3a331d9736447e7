# Cache bank settings, 900 MHz grade

set design icc_bank
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set netlist $::env(LEVEL_DIR)/$design.v
set design_sdc $root/constraints/grade900/icc_bank.sdc

# Floorplan
# The outline and pins are release 1.2's, which were sized for these two.
set utilization 0.52
set port_span 48.0
set core_margin 1.08
set macro_halo 1.08
set hold_strip 4.0
set hold_strip_density 30

# Routing
set min_layer M2
set max_layer M6
set route_adjustment 0.25
set route_top_adjustment 0.10
set route_start_slack -10

# Scan
set scan_chains 2

# Placement
set place_density 0.60
set place_setup_margin 40

# Clock tree
set clock_max_skew 30
set clock_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f}

# Repair
set cts_setup_margin 40
set hold_margin 10
set route_setup_margin 25
set route_hold_margin 6
set route_slew_margin 10

source $root/flow/common.tcl
source $root/flow/scan.tcl

# Count logic cells by threshold voltage
proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Report the SLVT share and where it sits on the worst paths
# Each endpoint within 100 ps of failing contributes the SLVT cells of its
# worst path to the unit that it ends in, so the share spent on the
# logic-depth classes can be read against the rest.
proc report_vt_share {name} {
  global level_dir
  set counts [vt_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "%s: SLVT %.1f%% of %d logic cells (LVT %d, RVT %d, SLVT %d)" $name \
    [expr {100.0 * [dict get $counts SL] / $total}] $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

  set units {}
  set on_paths {}
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
    set endpoint [get_full_name [$path_end pin]]
    regsub {[\[.$/].*} [string map {\\ {}} $endpoint] {} unit
    dict incr units $unit 0
    incr endpoints
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![dict exists $on_paths [$inst getName]]} {
        dict set on_paths [$inst getName] 1
        dict incr units $unit
      }
    }
  }
  set report [open $level_dir/reports/${name}_vt.rpt w]
  puts $report [format "%-24s %s" unit "SLVT cells on the worst paths within 100 ps"]
  dict for {unit count} $units {
    puts $report [format "%-24s %d" $unit $count]
  }
  close $report
  set spent [dict size $on_paths]
  puts [format "%s: %d of the %d SLVT cells lie on the worst paths of %d endpoints within 100 ps" \
    $name $spent [dict get $counts SL] $endpoints]
}
