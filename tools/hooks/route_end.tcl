# Timing repair on the routed wires

# Mend the last hold and setup misses on extracted wires at both corners, and
# route the repaired nets again
repair_routed_timing -rounds 3 -setup_margin 10 -hold_margin 8 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
