source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
swap_scan_flops scan_en
global_connect

save_stage 2_1_scan
