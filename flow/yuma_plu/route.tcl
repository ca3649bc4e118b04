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

# Output hold is repaired against the mean arrival of every register, the
# slices' included, which only flat timing sees.
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$output_hold_offset}] \
  [get_ports {wake*_valid wake*_data* req*_ready scan_out*}]

# global route
# Link repeaters crowd the west end of the clock channel, where the global
# route ends a few tracks short in some gcells; the detailed router is left to
# settle those, and its violation count decides.
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/6_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# port buffers
# buffer_ports passes over inputs under case analysis, so every port that
# meets logic and has no buffer yet gets one here.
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
}
keep_port_buffers port_block
detailed_placement
check_placement -verbose
global_route -allow_congestion

finish_route
