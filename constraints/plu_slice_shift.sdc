create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: test mode on, which opens every clock gate
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# ports
# The tester drives and samples every pin at mid-cycle of the 10 ns shift clock.
# scan_en is timed as one of them, so that its tree has to settle between the
# last shift edge and the capture edge and hold at both.
set inputs [get_ports {rst_n req_valid req_data* wake_credit scan_in* scan_en}]
set outputs [all_outputs]
set_input_delay {*}$main -max 5000 $inputs
set_input_delay {*}$main -min 0 $inputs
set_output_delay {*}$main -max 5000 $outputs
set_output_delay {*}$main -min 0 $outputs
