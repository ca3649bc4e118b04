source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

set ::clock_tree_built 1
open_stage eco_7_route
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# views
set final $::env(FINAL_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/yuma_plu.spef
write_def $final/yuma_plu.def
write_verilog $final/yuma_plu.v
write_sdc $final/yuma_plu.sdc
write_db $final/yuma_plu.odb

# new flops and removed gates, for the clock report and the frozen check
file copy -force $::env(RESULTS_DIR)/eco_1_removed.txt $final/removed_cells.txt
set list [open $final/new_flops.txt w]
foreach inst [new_cells] {
  if {[is_register $inst]} {
    puts $list [$inst getName]
  }
}
close $list
