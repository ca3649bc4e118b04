source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/plu_slice/settings.tcl

set scan_paths_timed 1
open_stage 4_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# clock wires are estimated on the upper routing layer, where the tree runs
set_wire_rc -clock -layer $clock_wire_layer

# tree
run_tool_step clock_tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# repair with the tree in place
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_placement -verbose

# reports
estimate_parasitics -placement
report_place_timing $::env(RESULTS_DIR)/5_cts
report_clock_skew -digits 1 > $::env(RESULTS_DIR)/5_cts.skew.rpt
report_worst_slack -min -digits 1 >> $::env(RESULTS_DIR)/5_cts.summary.rpt
report_tns -min -digits 1 >> $::env(RESULTS_DIR)/5_cts.summary.rpt

save_stage 5_cts
