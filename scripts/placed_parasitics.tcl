source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# Wires are estimated as the placement step left them, with its layer
# values and link layers, so the flat timing can read one SPEF a level
# before the routed views exist.
open_stage 4_place
if {[info exists m8_resistance]} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement -spef_file $::env(SPEF)
