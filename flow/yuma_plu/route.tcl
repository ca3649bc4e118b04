source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

set scan_paths_timed 1
set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
run_hook

# global route
# Link repeaters crowd the west end of the clock channel, where the global
# route ends a few tracks short in some gcells; the detailed router is left to
# settle those, and its violation count decides.
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/6_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# port buffers
# Setup repair took some port buffers out again, and buffer_ports passes over
# inputs under case analysis. Every port that meets logic gets a buffer back
# here, after the last repair that removes buffers, and keeps it.
foreach port [get_ports *] {
  if {[get_name $port] eq "clk"} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set cell [get_cells -of_objects [lindex $pins 0]]
  if {[llength $pins] > 1 || ![string match BUF* [get_property $cell ref_name]]} {
    insert_buffer -buffer_cell $port_buffer -net [get_name $net] \
      -buffer_name port_buffer -net_name port_net
  }
  foreach buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]] {
    set_dont_touch [get_name $buffer]
  }
}
detailed_placement
check_placement -verbose
global_route -allow_congestion

finish_route
