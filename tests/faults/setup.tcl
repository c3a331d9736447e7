# Placed bank for the fault cases

source [file join [file dirname [info script]] .. .. flow bank setup.tcl]
open_stage place
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

# Run a check that must pass on the placed bank as it stands
proc expect_pass {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "fault: $what fails before any fault is made ($message)"
    exit 1
  }
}

# Run a check that must fail on the broken bank, for the reason given
proc expect_failure {what reason script} {
  if {![catch {uplevel 1 $script} message]} {
    puts "fault: $what was accepted"
    exit 1
  }
  if {![string match *$reason* $message]} {
    puts "fault: $what was rejected for another reason ($message)"
    exit 1
  }
  puts "fault: $what was rejected, as it must be ($message)"
}
