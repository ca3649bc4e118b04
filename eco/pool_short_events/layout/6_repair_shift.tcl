source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

open_eco_step eco_5_repair_func

# repair in the shift mode
set masters [start_masters]
set held [hold_start_design]
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
release_start_design $held
check_start_masters $masters
legalize_new_cells
report_place_timing $::env(RESULTS_DIR)/eco_6_repair_shift

save_stage eco_6_repair_shift
