# repair on extracted wires, routing each round again
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
