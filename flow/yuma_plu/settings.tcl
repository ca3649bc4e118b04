# floorplan
set site_name asap7sc7p5t
set slice_master plu_slice
set port_block_width 30.0
set channel_width 11.5
set south_margin 4.0
set track_step 0.048
set slice_halo 1.0
set link_end_pitch 1.5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set clock_pin_offset 5.0
set axi_span {2.0 60.0}
set pin_layer_horizontal M6
set pin_layer_vertical M7

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set upper_strap_width 1.6
set upper_strap_spacing 1.6
set m9_pitch 25.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set upper_cut_pitch 0.114

# scan
set scan_chains {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]}
                 {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}}
set slice_chains 4
set sync_master_pattern DFFASRHQN*

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
# Links cross up to three slices, and repeaters fit only in the channels
# between them, about 114 um apart.
set max_wire_length 110
# Flops stay RVT and plain or scan as the scan swap left them, so repair only
# sizes scan flops within RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R

# clock trunk
set clock_wire_layer M6
set trunk_buffer BUFx16f_ASAP7_75t_R
set entry_offset 2.0
# The chain's delay is measured, not derived: slice pins at about 300 ps and
# the slices' own trees at about 200 ps against the port block's tree of 240 ps.
set port_block_delay_buffer BUFx4_ASAP7_75t_R
set port_block_delay_stages 6
set port_block_delay_step 2.0
set port_block_root_offset 16.0
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
set clock_cluster_size 20

# margins kept for the routed wires and the fast corner
set setup_margin 10
set hold_margin 10

# routing
set route_iterations 64
set routed_setup_margin 15
set routed_hold_margin 8
# Flat timing counts output budgets from the mean arrival of all registers,
# which at the fast corner lies in a slice 27 ps after the port block's mean
# and shares less of the tree with the launching registers (16 ps less
# pessimism removed), so the outputs keep this much more hold.
set output_hold_offset 50
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
