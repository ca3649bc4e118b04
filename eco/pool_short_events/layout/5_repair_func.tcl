source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

set scan_paths_timed 1
set ::clock_tree_built 1
open_stage eco_4_scan
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
run_hook

# repair in the functional mode
# Scan paths are timed here too, so the new shift hops get hold repair.
set masters [start_masters]
set held [hold_start_design]
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
release_start_design $held
check_start_masters $masters
legalize_new_cells
report_place_timing $::env(RESULTS_DIR)/eco_5_func

save_stage eco_5_func
