set design alewife_lrx
set modes {rate_a rate_b scan_shift}
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(TOP_RESULTS)
set reports $results/reports
file mkdir $reports

# libraries
set tech_lef $::env(KIT_TECH_LEF)
set cell_lefs $::env(KIT_CELL_LEFS)
set sram_lef $::env(KIT_SRAM_LEF)
set partition_lef $::env(PARTITION_LEF)
set slow_libs $::env(KIT_SLOW_LIBS)
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]
set partition_views [file dirname $partition_lef]
set partition_reports [file normalize [file join $partition_views .. reports]]
set partition_clocks [expr {[info exists ::env(PARTITION_CLOCKS)] ? $::env(PARTITION_CLOCKS) : ""}]
set rc_script $::env(KIT_RC_TCL)
set tracks_script $::env(KIT_DIR)/openRoad/make_tracks.tcl

# the layout tool's own commands and options, from its make include
proc tool_setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set cts_skew_option [tool_setting CTS_SKEW_OPTION]
set hold_options [tool_setting HOLD_OPTIONS]
set route_finish [tool_setting ROUTE_FINISH]
set wiring_check [tool_setting WIRING_CHECK]
set route_repair_setting [tool_setting ROUTE_REPAIR_SETTING]

# floorplan
set partition_master lrx_port
set sram_master fakeregfile_128x64
set site asap7sc7p5t
set core_margin 2.16
set partition_channel 6.0
set sram_channel 7.0
# The rows between the partitions and the SRAMs take the write stage's repair and hold
# buffers of every port beside the SRAM channels. With a gap of 4.3 um they were full,
# and the router left markers there, so the gap takes rows from the port buffer band.
set sram_gap 6.46
# Rows between the die's south edge and the partitions hold a buffer for each port
# that meets a partition pin, and the delay cells of those ports. The band is a
# multiple of both the row height and the M4 and M5 track pitch, so the partitions'
# pins stay on the top's tracks.
set port_row_band 2.16
set egress_band 20.0
set macro_halo 1.0
set row_min_width 3.0

# Macro origins go on the M4 and M5 track pitch, so that block pins land on the
# top's own tracks.
set track_pitch 0.048

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set egress_pin_pitch 0.144
set west_pin_pitch 0.192

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_rule 30.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m6_m7_cut_pitch 0.078
set supply_voltage 0.63
set ir_drop_limit 2.0
set sram_power 1.5e-3
set partition_power 20e-3
set bump_pitch 50.0

# scan
# Top chain k runs from scan_in[k] through the partitions, which the netlist already
# chains, and on through the top's own flip-flops to scan_out[k].
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_first_stage {(^|\.)u_(sync|reset)_[^.]*\.stage1(\\?\[|\$|$)}
set scan_strip_width 4.0
set scan_head_buffer BUFx12f_ASAP7_75t_R
set static_ports {scan_en test_mode}

# placement
set place_density 0.55
set tie_cells {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set tie_fanout 16
set tie_span 12.0

# cells that the layout stages must not use
# The kit's hold cells serve hold repair alone, which lifts them from this list. Taken
# as buffers by slew repair, HB1xp67 drove the scan enables of a port's write-stage
# clock gates with 465 ps of slew. HB4xp67 left an M1 corner-spacing marker at the same
# place in 18 of its copies and in no other cell, so hold repair does without it.
# Flip-flops, clock gates and latches belong to the RTL's wrappers and the scan swap,
# and DFFHQx4 and DFFLQx4 have no scan twin. The weak logic sizes (xp2 to xp75 and
# x1p5) stay barred as in synthesis.
set hold_cells {HB1xp67* HB2xp67* HB3xp67*}
# Ahead of the hold repair each end below the margin gets one delay cell, the
# smallest of these that reaches it. HB3xp67 adds up to 121 ps at SS, so ends with
# less setup slack than the room are left to the repair.
set hold_end_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set hold_setup_room 150
set dont_use_cells {SDF* ICG* DFF* DHL* DLL* HB* *xp2_* *xp25_* *xp33_* *xp5_* *xp75_* *x1p5_*
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67*}
set signal_layers M2-M7
set clock_layers M4-M7
set port_logic_pattern {^u_queue(\d+)\.}

# clock tree
# fclk enters at the middle of the north edge and runs along the egress band as a
# trunk of equal branches to one tap over each port column. Below each tap a buffer
# level feeds copies of the clock gates and leaf buffers, one for each cluster of
# registers. Each port's write stage is built the same way from its partition's
# qw_clk. The tree builder takes rclk and scan_clk.
set fabric_clock_port fclk
set fabric_clock_root u_test_fclk.u_cell/Y
set ring_clock_root u_test_rclk.u_cell/Y
set write_clock_pin qw_clk
set clock_wire_layer M5
set trunk_buffer BUFx24_ASAP7_75t_R
set trunk_branches {2 4}
# The taps and branches drive 40 to 50 fF each; at x16 and x12 their late arrival
# reached 353 ps at the last register, over the 350 ps insertion target.
set tap_buffer BUFx24_ASAP7_75t_R
set branch_buffer BUFx16f_ASAP7_75t_R
set branch_size 8
set leaf_buffer BUFx8_ASAP7_75t_R
set gate_cell ICGx8DC_ASAP7_75t_R
set cluster_size 24
set cluster_column 10.0
set cluster_span 24.0
set write_root_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 40
set scan_balance_buffer BUFx4f_ASAP7_75t_R
set scan_balance_step 20
# In shift the partitions' port registers spread over more than the hold window of
# their ports, so the top's registers are set this much behind the partitions' mean
# arrival, where the PCS inputs and the neighbor outputs miss hold about equally.
set scan_balance_offset 45
set scan_balance_limit 30
set tree_stages {cts scan_order repair route eco finish}

# repair
# Hold is repaired at the slow and the fast corner in every mode, shift paths
# included, with a margin for the change from estimated to extracted wires. The
# placement estimate was up to 15.5 ps optimistic against sign-off's extraction at
# the hold ends of the routed top of release 1.2 (FF, scan shift).
set repair_corners {slow fast}
set setup_margin 20
set hold_margin 16
set hold_repair_stages {repair route}
set hold_buffer_percent 30
set slew_margin 20
set port_buffer BUFx2_ASAP7_75t_R

# The fclk trunk and taps take the kit's low threshold voltage at the start of repair,
# after the scan clock has been balanced. Both flavors of a cell share one layout. At the
# tree stage the same swap moved the scan clock's balance, and with it hold repair, and
# the route no longer closed.
set fast_clock_cells {fclk_trunk* fclk_tap*}
set fast_flavor _L

# route
# The top's wiring may use M1 to M7, but the router's signal wires start on M2, as in
# the partition and the kit's own flow. With M1 open to the router, a jog on M1 inside
# a buffer's pin broke V0.M1.AUX.3 (record 025).
set route_bottom_layer M1
set signal_bottom_layer M2
set route_top_layer M7
set sram_pin_via_layer V4
set sram_pin_reach 0.2


# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set final_corners {slow typical fast}
