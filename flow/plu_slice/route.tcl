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

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/6_route.drc.rpt \
  -droute_end_iter $route_iterations
run_tool_step routed_repair

# fill and checks
# Partial blockages would keep fillers out of the strips that they cover, and
# the n-wells there would then reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply_pins
run_tool_step route_checks

# reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_place_timing $::env(RESULTS_DIR)/6_route
report_clock_skew -digits 1 > $::env(RESULTS_DIR)/6_route.skew.rpt
report_worst_slack -min -digits 1 >> $::env(RESULTS_DIR)/6_route.summary.rpt
report_tns -min -digits 1 >> $::env(RESULTS_DIR)/6_route.summary.rpt

save_stage 6_route
write_verilog $::env(RESULTS_DIR)/6_route.v
