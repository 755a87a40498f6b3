# Router repair on extracted wires

repair_routed_timing -rounds 2 -hold_margin $hold_margin -design_args $routed_design_args \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
