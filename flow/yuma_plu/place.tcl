source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

open_stage 3_gpl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# repair at the slow corner
buffer_ports
keep_port_buffers port_block
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement

# Legalizing moves the channel repeaters by several microns, so the links
# are timed and repaired once more.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reports
estimate_parasitics -placement
report_place_timing $::env(RESULTS_DIR)/4_place

save_stage 4_place
write_verilog $::env(RESULTS_DIR)/4_place.v
