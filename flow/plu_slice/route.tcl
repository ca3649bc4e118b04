source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/plu_slice/settings.tcl

set scan_paths_timed 1
set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# global route
global_route -congestion_report_file $::env(RESULTS_DIR)/6_route.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route

finish_route
