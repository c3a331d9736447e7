# Extraction for timing

# Extract the routed wires and time the design on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
