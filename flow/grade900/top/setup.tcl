# Counter cache top settings, 900 MHz grade

source [file join [file dirname [info script]] .. .. top setup.tcl]
set design_sdc $root/constraints/grade900/icc_top.sdc

# Hold every session to four threads, since other runs share the machine
set_thread_count 4

# Release 1.2 reference of this revision: outline, rows, tracks, banks and pins
set reference_def $::env(GRADE_REFERENCE)

# Least depth of a group's bound from its edge, in um, and the share of the
# bound that the group's registers and port paths fill, which deepens a
# crowded bound
set port_bound_depth 12.0
set port_bound_fill 0.45

# Most registers that a port may reach and still be bounded, and the share
# of a wider port's registers that must be bounded already for it to join
set port_bound_fanout 2
set port_bound_share 0.9

# Channel mouth: the density of the screen over the mouth east of the
# gathering registers' bound, in percent
set mouth_screen_density 35

# Span of each column's gather bound along its banks' port edge, in um, and
# its height in rows at the channel's middle
# The banks' bus pins lie from 46 to 94 um along that edge.
set gather_span {46.0 94.0}
set gather_rows 8

# Gathered buses of these columns, held to the upper layers
# M7 runs north and south here and carries the top's supply straps every
# 10.8 um, so the buses run along the channel on M4 and M6. Holding the
# request and fill buses there as well overflowed the channel by 1,639
# tracks at global route and made the request bus 95 ps later.
set planned_bus_columns {2 3}
set planned_bus_layers M4-M7

# Spare groups of release 1.1, with a scan flop in place of the plain one
set spare_spots {
  12 30    30 30    48 30    66 30
  12 90    30 90    48 90    66 90
  12 150   30 150   48 150   66 150
  12 210   30 210   48 210   66 210
  12 270   30 270   48 270   66 270
  190 149  335 149  480 149  625 149
}

# Port registers' clock: the largest distance from the budgets' reference
# arrival in ps, and the buffer that parts a port group's pins behind a
# clock gate
set port_clock_window 20.0
set gated_leaf_buffer BUFx4f_ASAP7_75t_SL

# Delay cell on a bank's clock pin, and the least gap that takes another
set bank_clock_delay_cell BUFx4f_ASAP7_75t_SL
set bank_balance_step 8.0

# Print the worst hold slack over both corners, beside report_stage's setup
proc report_hold {name} {
  puts [format "%s: worst hold slack %.1f ps" $name [worst_slack -min]]
}

# Count logic cells by threshold voltage, taps, fill and macros aside
proc report_vt_share {name} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  puts [format "%s: SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" $name $share $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  return $share
}
