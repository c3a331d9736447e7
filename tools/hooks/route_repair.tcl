# Repair on the routed layout

# Repair setup and hold on extracted wires, routing each round again
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
