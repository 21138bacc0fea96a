set design alewife_lrx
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
set partition_clocks [expr {[info exists ::env(PARTITION_CLOCKS)] ? $::env(PARTITION_CLOCKS) : ""}]
set rc_script $::env(KIT_RC_TCL)
set tracks_script $::env(KIT_DIR)/openRoad/make_tracks.tcl

# floorplan
set partition_master lrx_port
set sram_master fakeregfile_128x64
set site asap7sc7p5t
set core_margin 2.16
set partition_channel 6.0
set sram_channel 7.0
set sram_gap 4.3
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

# placement
set place_density 0.55
set dont_use_cells $::env(KIT_DONT_USE)
set signal_layers M2-M7
set clock_layers M4-M7
set port_logic_pattern {^u_queue(\d+)\.}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set tree_stages {cts}
set hold_margin 10
set write_gate_cell ICGx4_ASAP7_75t_R
set write_cluster_size 32
set write_column_width 10.0
set write_leaf_buffer BUFx16f_ASAP7_75t_R
set write_root_buffer BUFx24_ASAP7_75t_R
