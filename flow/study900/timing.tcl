# Placed timing by endpoint at the slow corner, 900 MHz trial

source $::env(TIMING_SETUP)
set_thread_count 4

# Read the placed layout with its constraints
# The clock is ideal before the tree, so setup is timed against the period
# less the constraints' uncertainty, and the port budgets count from the
# clock edge at the port.
read_db $::env(TIMING_DB)
read_sdc $design_sdc
set_dont_use $dont_use_cells
set_level_routing
estimate_parasitics -placement

# Report the level's figures
set out_dir $::env(STUDY_OUT_DIR)
file mkdir $out_dir
puts [format "timing: %s from %s with %s, worst setup slack %.1f ps, TNS %.1f ps" \
  $design $::env(TIMING_DB) [file tail $design_sdc] [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $out_dir/worst_groups.rpt

# Write the endpoint table and its paths
source $root/scripts/study900_endpoints.tcl
