# repair on extracted wires, routing again where it changes them
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -route_args [list -droute_end_iter $route_iterations]
