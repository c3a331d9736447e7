# Flat timing of the grade top's port paths with every bank

source [file join [file dirname [info script]] ports.tcl]
set root [file normalize [file join [file dirname [info script]] .. .. ..]]

# Find the inputs
set inputs [list $::env(BANK_NETLIST) $::env(TOP_NETLIST) $::env(PORT_REGISTERS) $::env(FLAT_SDC)]
foreach corner {SLOW FAST} {
  lappend inputs $::env(BANK_SPEF_$corner) $::env(TOP_SPEF_$corner)
}
set missing [lmap path $inputs { expr {[file exists $path] ? [continue] : $path} }]
if {[llength $missing]} {
  puts "flat_ports: FAIL, missing [join $missing {, }]"
  exit 1
}

# Read both corners' cells, as the flow does
source $root/flow/common.tcl
set_thread_count 4

# Link the top over the banks' own netlist and read the parasitics
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design icc_top
foreach corner {slow fast} {
  set name [string toupper $corner]
  for {set index 0} {$index < 8} {incr index} {
    read_spef -corner $corner -path u_bank$index $::env(BANK_SPEF_$name)
  }
  read_spef -corner $corner $::env(TOP_SPEF_$name)
}
puts "flat_ports: linked icc_top with 8 banks and read both corners' parasitics"

# Time the functional mode with the built trees
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the port registers that the final stage found
set port_map {}
set file [open $::env(PORT_REGISTERS)]
while {[gets $file line] >= 0} {
  lassign $line group port registers
  dict set port_map $group $port $registers
}
close $file

# Report the port paths and their registers' clock against the flat reference
report_port_slacks flat_ports
report_port_clock flat_ports $port_map
