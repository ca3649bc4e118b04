create_clock -name clk -period 1250 [get_ports clk]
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

# request link
# The top's link register in the port block launches the request and the slice input
# register at the west edge captures it. The link crosses up to 450 um of repeated
# wire (about 330 ps), so 750 ps outside leaves 460 ps for the pin-to-register path.
set_input_delay {*}$main -max 750 [get_ports {req_valid req_data*}]
set_input_delay {*}$main -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$main -max 625 [get_ports req_credit]
set_output_delay {*}$main -min 0 [get_ports req_credit]

# wake link
# The slice wake register feeds the top's per-slice wake buffer over the same distance.
# Outputs leave the top 625 ps for wire and the buffer's write logic, and wake_credit
# comes from the top's crossbar arbitration, so it gets the request link's 750 ps.
set_output_delay {*}$main -max 625 [get_ports {wake_valid wake_data*}]
set_output_delay {*}$main -min 0 [get_ports {wake_valid wake_data*}]
set_input_delay {*}$main -max 750 [get_ports wake_credit]
set_input_delay {*}$main -min 0 [get_ports wake_credit]

# event pulses to the top's counters
set_output_delay {*}$main -max 625 [get_ports evt_*]
set_output_delay {*}$main -min 0 [get_ports evt_*]

# reset
# rst_n comes from a register of the top and is a synchronous input here. It reaches
# every flop of the slice, so the buffer tree inside gets the larger share.
set_input_delay {*}$main -max 625 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$main -max 625 [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max 625 [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]
# The enables get no budget here, since the shift mode times them at 10 ns.
if {[info exists scan_paths_timed]} {
  set_input_delay {*}$main 0 [get_ports {scan_en test_mode}]
}
