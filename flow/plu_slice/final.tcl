source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/plu_slice/settings.tcl

set ::clock_tree_built 1
open_stage 6_route
set_propagated_clock [all_clocks]

# hand-off views
set final $::env(FINAL_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/plu_slice.spef
write_def $final/plu_slice.def
write_verilog $final/plu_slice.v
write_sdc $final/plu_slice.sdc
