create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: test mode on, which opens every clock gate and the AXI divider, so
# the AXI registers shift on clk itself
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# ports
# The tester drives and samples every pin at mid-cycle of the 10 ns shift clock.
# scan_en is timed as one of them, so that its tree has to settle between the
# last shift edge and the capture edge and hold at both.
set inputs [get_ports -filter "direction == input" {axi_phase req* s_axi_* scan_in* scan_en}]
set outputs [all_outputs]
set_input_delay {*}$main -max 5000 $inputs
set_input_delay {*}$main -min 0 $inputs
set_output_delay {*}$main -max 5000 $outputs
set_output_delay {*}$main -min 0 $outputs

# asynchronous resets
# Test mode takes the reset pins past the synchronizers. They stay bounded as in the
# functional mode, with no hold check, because the tester holds them during shift.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
