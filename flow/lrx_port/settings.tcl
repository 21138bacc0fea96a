# modes, the first one is the main mode
set modes {rate_a rate_b scan_shift}

# floorplan
set site_name asap7sc7p5t
set core_utilization 0.61
set utilization_limit 0.70
# The outline is the release's, which the specification's die area holds: 761
# sites by 456 rows of core, 61.2% full after the scan swap.
set core_sites 761
set core_rows 456
set core_margin_sites 20
set core_margin_rows 4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set signal_layers M2-M5
set clock_layers M3-M5
set top_routing_layer M5

# pins
# Each edge lists its ports in the order of the die's pins beside it, west to east on
# the south and north edges and south to north on the west and east edges. Buses run
# from bit 0 upwards. The two clocks sit at the middle of the south edge, beside the
# clock mux, and are not part of the order.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
set pin_min_tracks 2
set south_pins {
    pcs_rx_data pcs_rx_valid pcs_rx_restart
    nbr_tag_valid nbr_tag nbr_match_valid nbr_match_tag nbr_credit_slots nbr_credit_restart
    phy_rate_b rst_port_n
}
set south_clock_pins {pclk_a pclk_b}
set north_pins {
    qw_clk q_wen q_waddr q_wdata q_wptr_gray q_port_halt q_port_clear q_region
    q_rptr_gray q_fab_req q_fab_ack q_fab_clear
    rclk scan_clk test_mode scan_en rst_ring_n port_id
}
set west_pins {ring_in_valid ring_in_first ring_in_data}
set east_pins {ring_out_valid ring_out_first ring_out_data}
set scan_in_port scan_in
set scan_out_port scan_out

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
set supply_voltage 0.63
set ir_drop_limit_pct 1.0

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_swap {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set synchronizer_first_stage {(^|\.)u_(sync|reset)_[^.]*\.stage1(\\?\[|\$|$)}
set synchronizer_last_stage {(^|\.)u_(sync|reset)_[^.]*\.stage2(\\?\[|\$|$)}

# placement
set clock_mux_pattern u_clock_mux.*
set macro_orientations {R0 MX MY R180}
set place_density 0.66
set place_seed 1

# timing
# worst setup slack allowed after placement, by clock, in the rate modes
set placed_slack_limits {pclk_a -50}

# clock tree
# The mux's two inner sides clock only its own synchronizers and enables, so they are
# left out of the balance and get a buffer of their own after the tree.
set port_clock_root u_clock_mux.u_test_out.u_cell/Y
set port_clock_net_name port_clk
set ring_clock_root u_test_rclk.u_cell/Y
set clock_mux_sides {u_clock_mux.u_test_a.u_cell/Y u_clock_mux.u_test_b.u_cell/Y}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 50
set clock_mend_buffer BUFx4f_ASAP7_75t_R

# forwarded clock
# qw_clk leaves from the ungated tree net whose arrival at the pin comes nearest the
# partition's mean register arrival less the delay of the top's buffers to the four
# SRAM write clocks and the write stage. The top's write-stage tree takes about 150 ps
# at SS and 90 ps at FF from the qw_clk pin to its registers, while the partition's
# outputs reach them about 50 ps (SS) and 36 ps (FF) after the partition's registers
# are clocked (top sign-off, record 011). A lead of about 60 ps left the write stage
# 100 ps (SS) and 87 ps (FF) after those registers and missed hold by 81 and 60 ps.
# The tree from the mux's output to the registers is only about 125 ps at SS, so the
# lead comes from a tap on the mux's output net and from delay buffers between that
# net and the tree's root, which move the registers later and the tap not at all.
set forwarded_clock_port qw_clk
set forwarded_clock_buffer BUFx6f_ASAP7_75t_R
set forwarded_clock_lead 180
set port_clock_root_delay {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set forwarded_clock_trials 16

# repair
# Hold is repaired at the slow and the fast corner in every mode, shift paths included,
# with a margin for the change from estimated to extracted wires. Slew has a margin for
# sign-off's own extraction.
set repair_corners {slow fast}
set setup_margin 30
set hold_margin 15
set slew_margin 20
set static_ports {scan_en test_mode}
set port_buffer BUFx2_ASAP7_75t_R

# route
# Signal wires start on M2, as in the kit's own flow. With M1 open to the router, a wire
# along a cell's M1 pin changed the metal over the cell's own V0 and broke V0.M1.AUX.3.
set detailed_route_layers {M2 M5}
set route_calls 2
set marker_reach 1.0
set marker_padding 2

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set final_corners {slow typical fast}
