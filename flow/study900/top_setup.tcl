# Counter cache top settings, 900 MHz trial

source [file join [file dirname [info script]] .. top setup.tcl]
set design_sdc $root/constraints/study900/icc_top.sdc

# Hold the trial to four threads, since other runs share the machine
set_thread_count 4
