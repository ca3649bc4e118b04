source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/plu_slice/settings.tcl

open_stage 2_1_scan
set_dont_use $dont_use_cells
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# spare groups, where the settings name them
if {[info exists spare_group]} {
  place_spare_groups $::env(RESULTS_DIR)/3_gpl.spares.csv
}
stitch_scan_chains $scan_chains

# checks
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check_macros $macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_constraints

save_stage 3_gpl
write_verilog $::env(RESULTS_DIR)/3_gpl.v
