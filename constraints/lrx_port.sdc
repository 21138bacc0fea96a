set mode rate_a
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {rate_a rate_b scan_shift}} {
    error "lrx_port.sdc: unknown mode $mode"
}
set views [expr {[info exists ::lrx_port_views] && $::lrx_port_views}]
set rate_mode [expr {$views || $mode ne "scan_shift"}]

# clocks
if {$rate_mode} {
    create_clock -name pclk_a -period 1000 [get_ports pclk_a]
    create_clock -name pclk_b -period 2000 [get_ports pclk_b]
    create_clock -name rclk -period 10000 [get_ports rclk]
    set_clock_uncertainty -setup 30 [get_clocks pclk_a]
    set_clock_uncertainty -setup 60 [get_clocks pclk_b]
    set_clock_uncertainty -setup 300 [get_clocks rclk]
}
if {$views || $mode eq "scan_shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# derates
# The views carry no derate, because the top derates the partition's arcs as it does its own cells.
if {!$views} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# mode selection
set port_clock [dict get {rate_a pclk_a rate_b pclk_b scan_shift scan_clk} $mode]
if {$views} {
    set port_clock ""
} elseif {$mode eq "scan_shift"} {
    # scan shift: the test muxes pass scan_clk to every clock root and the flip-flops take their scan inputs
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # rate modes are functional: the test muxes pass the port and ring clocks, and no flip-flop shifts
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Close the clock mux's other side at its gate, so that only the selected clock reaches the
# port domain. Its enable is held at 0 because a gate whose enable is held at 1 passes no
# rising edge in the timer.
if {!$views && $mode eq "rate_a"} {
    set_case_analysis 0 [get_pins u_clock_mux.u_gate_b.u_cell/ENA]
} elseif {!$views && $mode eq "rate_b"} {
    set_case_analysis 0 [get_pins u_clock_mux.u_gate_a.u_cell/ENA]
}

# test mux sides in the views
if {$views} {
    # scan_clk passes the mux's sides only while test_mode is 1, when the test mux at the
    # mux's output takes scan_clk straight from the pin and closes the sides. Without case
    # analysis the views would take the sides' path as scan_clk's arc to qw_clk, 130 ps
    # late at SS, so that path is cut at the sides' test muxes. The views then lose only
    # the setup check of phy_rate_b on scan_clk, an asynchronous input.
    set_disable_timing -from B1 -to Y [get_cells {u_clock_mux.u_test_a.u_cell u_clock_mux.u_test_b.u_cell}]
}

# forwarded queue write clock
# qw_clk carries the muxed port clock to the memories' write stage in the top.
if {!$views} {
    create_generated_clock -name qw_clk -source [get_ports $port_clock] -master_clock $port_clock \
        -divide_by 1 [get_ports qw_clk]
    set_clock_uncertainty -setup [dict get {rate_a 30 rate_b 60 scan_shift 300} $mode] [get_clocks qw_clk]
    set_clock_uncertainty -hold 8 [get_clocks qw_clk]
}

# drivers and loads
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port groups
set pcs_inputs [get_ports {pcs_rx_data[*] pcs_rx_valid pcs_rx_restart}]
set neighbor_inputs [get_ports {nbr_tag_valid nbr_tag[*]}]
set neighbor_outputs [get_ports {nbr_match_valid[*] nbr_match_tag[*] nbr_credit_slots[*] nbr_credit_restart}]
set queue_outputs [get_ports {q_wen q_waddr[*] q_wdata[*] q_wptr_gray[*] q_port_halt q_port_clear q_region[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] port_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# port budgets
source /opt/signoff/sdc.tcl

if {$views} {
    foreach {clock pcs neighbor} {pclk_a 450 500 pclk_b 900 1000} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -add_delay -max $pcs $pcs_inputs
        set_input_delay {*}$outside -add_delay -min 0 $pcs_inputs
        set_input_delay {*}$outside -add_delay -max $neighbor $neighbor_inputs
        set_input_delay {*}$outside -add_delay -min 0 $neighbor_inputs
        set_output_delay {*}$outside -add_delay -max $neighbor [concat $neighbor_outputs $queue_outputs]
        set_output_delay {*}$outside -add_delay -min 0 [concat $neighbor_outputs $queue_outputs]
    }
} elseif {$rate_mode} {
    set pcs_budget [dict get {rate_a 450 rate_b 900} $mode]
    set neighbor_budget [dict get {rate_a 500 rate_b 1000} $mode]
    set outside [at_mean_arrival $port_clock]
    set_input_delay {*}$outside -max $pcs_budget $pcs_inputs
    set_input_delay {*}$outside -min 0 $pcs_inputs
    set_input_delay {*}$outside -max $neighbor_budget $neighbor_inputs
    set_input_delay {*}$outside -min 0 $neighbor_inputs
    set_output_delay {*}$outside -max $neighbor_budget $neighbor_outputs
    set_output_delay {*}$outside -min 0 $neighbor_outputs

    # the top's write stage takes the queue pins on the muxed clock, with the same share as the neighbor
    set_output_delay {*}$outside -max $neighbor_budget $queue_outputs
    set_output_delay {*}$outside -min 0 $queue_outputs
}

if {$rate_mode} {
    set outside [at_mean_arrival rclk]
    set_input_delay {*}$outside -max 4000 $ring_inputs
    set_input_delay {*}$outside -min 0 $ring_inputs
    set_output_delay {*}$outside -max 4000 $ring_outputs
    set_output_delay {*}$outside -min 0 $ring_outputs
} else {
    # scan shift times every data pin against scan_clk, with 40% of the period outside
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_property $port full_name] ni {pclk_a pclk_b rclk scan_clk test_mode scan_en}} {
            lappend data_inputs $port
        }
    }
    # qw_clk is left out because it is scan_clk forwarded to the top's write stage, not data.
    # With an output delay the timer takes the clock's own path to the pin as a data path and
    # reports it as a hold miss of about 200 ps.
    set data_outputs {}
    foreach port [all_outputs] {
        if {[get_property $port full_name] ne "qw_clk"} {
            lappend data_outputs $port
        }
    }
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
}

# the rest applies to the rate modes and the views
if {$rate_mode} {

    # asynchronous inputs
    # Resets, the rate select and the fabric's queue pins (Gray read pointers, request,
    # acknowledge and clear levels) are asynchronous to this partition and each enters a
    # two-stage synchronizer. The partition takes 450 ps of the 900 ps crossing bound, and
    # hold is not checked.
    set async_inputs [get_ports {phy_rate_b rst_port_n rst_ring_n q_rptr_gray[*] q_fab_req q_fab_ack q_fab_clear}]
    set_max_delay -ignore_clock_latency 450 -from $async_inputs
    set_false_path -hold -from $async_inputs

    # Scan pins carry data only in scan shift, where they are timed against scan_clk, so in
    # the rate modes they are bounded like static pins. The chains are stitched in the layout,
    # and until then the pins reach nothing.
    set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
    if {!$views && [llength $chain_heads]} {
        set_max_delay -ignore_clock_latency 450 -from [get_ports {scan_in[*]}]
        set_false_path -hold -from [get_ports {scan_in[*]}]
        set_max_delay -ignore_clock_latency 450 -to [get_ports {scan_out[*]}]
        set_false_path -hold -to [get_ports {scan_out[*]}]
    }

    # clock mux
    # The other side's enable, seen through each side's own synchronizer, is asynchronous to
    # that side's clock. The rate select is bounded with the asynchronous inputs above.
    set mux_first_stages [get_pins {u_clock_mux.u_sync_stopped_a.stage1*/D u_clock_mux.u_sync_stopped_b.stage1*/D}]
    set_max_delay -ignore_clock_latency 900 -to $mux_first_stages
    set_false_path -hold -to $mux_first_stages

    # ring and port domain
    # Ring configuration reaches the port domain as static levels qualified by a synchronized
    # enable, and port events reach the ring as toggles and Gray counters through two-stage
    # synchronizers, so every path between rclk and the port clocks is bounded and its hold
    # check dropped.
    set_max_delay -ignore_clock_latency 900 -from [get_clocks rclk] -to [get_clocks {pclk_a pclk_b}]
    set_false_path -hold -from [get_clocks rclk] -to [get_clocks {pclk_a pclk_b}]
    set_max_delay -ignore_clock_latency 900 -from [get_clocks {pclk_a pclk_b}] -to [get_clocks rclk]
    set_false_path -hold -from [get_clocks {pclk_a pclk_b}] -to [get_clocks rclk]
}
