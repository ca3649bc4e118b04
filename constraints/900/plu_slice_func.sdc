# grade 900: the main clock at 1.111 ns
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Link budgets of grade 900 (slice port budgets, grade 900): the top keeps the
# figure given and the slice the rest of the 1,071 ps that the period leaves
# after the setup uncertainty. The top's layout holds the outside part of every
# placement to the same figures.

# request link
set_input_delay {*}$main -max 800 [get_ports {req_valid req_data*}]
set_input_delay {*}$main -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$main -max 820 [get_ports req_credit]
set_output_delay {*}$main -min 0 [get_ports req_credit]

# wake link
set_output_delay {*}$main -max 760 [get_ports {wake_valid wake_data*}]
set_output_delay {*}$main -min 0 [get_ports {wake_valid wake_data*}]
set_input_delay {*}$main -max 750 [get_ports wake_credit]
set_input_delay {*}$main -min 0 [get_ports wake_credit]

# event pulses to the top's counters
set_output_delay {*}$main -max 760 [get_ports evt_*]
set_output_delay {*}$main -min 0 [get_ports evt_*]

# reset
# rst_n comes from a register of the top and is a synchronous input here.
set_input_delay {*}$main -max 600 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$main -max 625 [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max 625 [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]
# Sign-off holds both enables at 0 in this mode and times scan_en in the shift
# mode. The layout times them from the mean clock arrival in a 1.111 ns cycle,
# which is tighter for setup than the shift mode's budget and equal for hold.
if {[info exists scan_paths_timed]} {
  set_input_delay {*}$main 0 [get_ports {scan_en test_mode}]
}
