# The port budgets count from the clock arrival at the register that the
# unit's own constraints take as reference. The session that reads this file
# gives that arrival as reference_arrival CLOCK early|late, in ps from the
# clock's edge at the clk port.

# grade 900: the main clock at 1.111 ns
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks clk]

# axi_clk
# The cluster's AXI clock, which axi_phase keeps on the edges of the unit's own.
# The views time the AXI ports against clk, and the AXI registers take every
# second edge of it, so an AXI path gets two clk cycles for setup and holds on
# the edge that launches it.
create_clock -name axi_clk -period 2222
set_multicycle_path -setup -end 2 -from [get_clocks axi_clk] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_clocks axi_clk] -to [get_clocks clk]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks axi_clk]
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_clocks axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The views give their delay arcs without derates and their checks with the
# unit's own, so the unit's derates are applied again here, where they reach
# only the delay arcs. The drivers and loads are the unit's too.
source constraints/environment.sdc

# shader-core requests
set request [get_ports {req*_valid req*_data*}]
set_input_delay -clock clk -max [expr {680 + [reference_arrival clk late]}] $request
set_input_delay -clock clk -min [reference_arrival clk early] $request
set_output_delay -clock clk -max [expr {625 - [reference_arrival clk early]}] [get_ports req*_ready]
set_output_delay -clock clk -min [expr {-[reference_arrival clk late]}] [get_ports req*_ready]

# shader-core wakes
set wakes [get_ports {wake*_valid wake*_data*}]
set_output_delay -clock clk -max [expr {625 - [reference_arrival clk early]}] $wakes
set_output_delay -clock clk -min [expr {-[reference_arrival clk late]}] $wakes

# axi
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk -max [expr {1125 + [reference_arrival axi_clk late]}] $axi_inputs
set_input_delay -clock axi_clk -min [reference_arrival axi_clk early] $axi_inputs
set_output_delay -clock axi_clk -max [expr {1125 - [reference_arrival axi_clk early]}] $axi_outputs
set_output_delay -clock axi_clk -min [expr {-[reference_arrival axi_clk late]}] $axi_outputs

# cluster phase
set_input_delay -clock clk -max [expr {750 + [reference_arrival clk late]}] [get_ports axi_phase]
set_input_delay -clock clk -min [reference_arrival clk early] [get_ports axi_phase]

# scan pins, functional paths only
set_input_delay -clock clk -max [expr {625 + [reference_arrival clk late]}] [get_ports scan_in*]
set_input_delay -clock clk -min [reference_arrival clk early] [get_ports scan_in*]
set_output_delay -clock clk -max [expr {625 - [reference_arrival clk early]}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {-[reference_arrival clk late]}] [get_ports scan_out*]

# The resets are left untimed. The unit bounds them by a maximum delay that
# ignores clock latency, and the views' arcs hold that latency already.
