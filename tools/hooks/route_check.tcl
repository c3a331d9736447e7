# Routing checks

# Count the router's markers after filling and check the wires for opens
set markers [detailed_route -check_only -output_drc $level_dir/reports/route_check.rpt -verbose 0]
check_wiring
