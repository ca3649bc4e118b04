source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

read_db $::env(RESULTS_DIR)/eco_1_cells.odb

# new cells beside their neighbours, every old cell locked
legalize_new_cells
puts "placed: [llength [new_cells]] new cells"

save_stage eco_2_place
