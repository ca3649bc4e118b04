# base: release 1.0's constraints, with the top side of each link timed in the layout
create_clock -name clk -period 1250 [get_ports clk]

# axi_clk
# The divider's clock gate is found by its cell type, because its flat name depends on
# the separator that the netlist uses.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
# The gate passes every second edge of clk, so axi_clk is clk divided by two at its output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# The layout sets scan_paths_timed and leaves scan_en and test_mode free, so that the
# chains' shift paths get hold repair along with the functional ones.
if {![info exists scan_paths_timed]} {
  # scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  # scan shift and test mode off
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# shader-core requests
set_input_delay {*}$main -max 680 [get_ports {req*_valid req*_data*}]
set_input_delay {*}$main -min 0 [get_ports {req*_valid req*_data*}]
set_output_delay {*}$main -max 625 [get_ports req*_ready]
set_output_delay {*}$main -min 0 [get_ports req*_ready]

# shader-core wakes
set_output_delay {*}$main -max 625 [get_ports {wake*_valid wake*_data*}]
set_output_delay {*}$main -min 0 [get_ports {wake*_valid wake*_data*}]

# axi
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1125 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1125 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# cluster phase
# axi_phase comes from the cluster's divider register near the clock entry. It is a
# plain input on clk, and 750 ps outside leaves the toggle's load and compare 460 ps.
set_input_delay {*}$main -max 750 [get_ports axi_phase]
set_input_delay {*}$main -min 0 [get_ports axi_phase]

# scan pins on the south edge, functional paths only in this mode
set_input_delay {*}$main -max 625 [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max 625 [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]
# Sign-off holds both enables at 0 in this mode and times scan_en in the shift
# mode. The layout times them from the mean clock arrival in a 1.25 ns cycle,
# which is tighter for setup than the shift mode's budget and equal for hold.
# The shift mode also times the AXI inputs on clk, whose mean arrival is
# earlier than the AXI flops' by the gate, so the layout pads them for that
# hold as well.
if {[info exists scan_paths_timed]} {
  set_input_delay {*}$main 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$main -min 0 -add_delay $axi_inputs
}

# asynchronous resets
# rst_n and axi_rst_n are asserted at any time and reach only the reset synchronizers.
# Their recovery path is bounded to one period without clock latency, and hold is not
# checked because the synchronizer absorbs a late release.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# link budgets in the layout
# The layout sets link_budgets_timed. The top side of every link is then timed
# against the slice's budget at the slice pin, counted from the same mean
# arrival, in place of the slice's view, so that each placement's outside part
# stays within the one budget that the slice was built to (slice port budgets,
# derivation). The figures are release 1.0's slice functional constraints.
# Sign-off times the whole link through the slice's views instead.
if {[info exists link_budgets_timed]} {
  set cycle [expr {1250 - 40}]
  foreach {side pattern budget} {
    in {req_valid req_data*} 930
    in wake_credit 820
    in rst_n 680
    out {wake_valid wake_data*} 860
    out req_credit 890
    out evt_* 860
  } {
    set slice_pins [get_pins [lmap name $pattern {string cat u_slice*/ $name}]]
    foreach pin $slice_pins {
      # the view's arcs of the pin (setup and hold at an input, clock to
      # output at an output) give way to the budget
      set_disable_timing -from clk -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
    }
    if {$side eq "in"} {
      set_output_delay {*}$main -max [expr {$cycle - $budget}] $slice_pins
      set_output_delay {*}$main -min 0 $slice_pins
    } else {
      set_input_delay {*}$main -max [expr {$cycle - $budget}] $slice_pins
      set_input_delay {*}$main -min 0 $slice_pins
    }
  }
}
