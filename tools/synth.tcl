# Gate-level synthesis
#
# gatesyn tools/synth.tcl TOP SDC NETLIST REPORT_DIR [BLACKBOX ..] -- RTL ..

set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 3] top sdc netlist report_dir
set blackboxes [lrange $argv 4 [expr {$separator - 1}]]
set sources [lrange $argv [expr {$separator + 1}] end]
file mkdir $report_dir

set_thread_count 8

# Read slow-corner cells, LVT first for flops and clock buffers
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set stamp [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
    set name asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib
    lappend libs [lindex [glob $platform/lib/NLDM/$name*] 0]
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib
lappend libs $platform/lib/NLDM/fakeram7_64x21.lib
read_liberty {*}$libs

# Keep mapping away from slow and unscannable cells
# DFFHQx4 has no scan twin, FAx1 is the slow stock adder, and the x1p/xp
# sizes crowd the pins. Scan flops and clock gates come only from the RTL
# and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* FAx1_* SDF* ICG*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set blackbox_args {}
foreach module $blackboxes { lappend blackbox_args -blackbox $module }

# Keep the modules that the flow names apart, so that placement can spread them
if {[info exists ::env(KEEP_HIERARCHY)]} {
  foreach module $::env(KEEP_HIERARCHY) { set_keep_hierarchy $module }
}
read_rtl -top $top {*}$blackbox_args {*}$sources
link_design $top
# The constraints source sign-off's port-budget procedures, which may only be
# read from a folder that is named here.
read_sdc -read_dir /opt/signoff $sdc

# Build and report
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $report_dir/stages
write_verilog -flat $netlist
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 5 > $report_dir/timing.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
