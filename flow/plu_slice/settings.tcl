# floorplan
set core_utilization 0.54
set site_name asap7sc7p5t
set width_step 0.432
set height_step 2.16
set min_strip_height 14.0
# The RTL freeze fixed the outline that 54% gave then, so later netlists keep
# it and only their utilization moves.
set frozen_outline {103.248 105.84}

# macros
set state_master fakeram_256x128
set waiter_master fakeram7_256x34
set macro_halo 1.0
set read_data_span {0.0 38.0}
set write_data_span {38.5 76.5}
set loop_registers {read_word|inflight_word}
set register_band 8.0
set write_mux_band 10.0

# hold buffers for the macro inputs need room beside the pins
set hold_strip_width 4.0
set hold_strip_density 40

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set link_pins {req_valid req_data* req_credit wake_valid wake_data* wake_credit evt_*}
set channel_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Neighbouring pins on the channel edge left the top's M6 landings too close
# together, so pins keep several tracks apart.
set pin_min_distance 0.4
# Channel pins stay on the eastern half of the edge, away from the west end of
# the top's clock channel, which every link passes.
set channel_pin_span {60 100}

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0
# The top's M8 straps run at a twelfth of its row pitch (slice and channel), so
# supply pins at that pitch about the slice's middle meet them in both rows.
set supply_pin_pitch 9.782
set supply_pin_height 1.6

# scan
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}
                 {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set sync_master_pattern DFFASRHQN*

# routing
set min_routing_layer M2
set max_routing_layer M5

# placement
# Flops stay RVT and plain or scan as the scan swap left them, so repair only
# sizes scan flops within RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.62

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
set clock_cluster_size 20

# margins kept for the routed wires and the fast corner inside the top
set setup_margin 10
set hold_margin 10

# routing
set route_iterations 64
set routed_setup_margin 5
set routed_hold_margin 8
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
