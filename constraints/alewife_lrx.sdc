set mode rate_a
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {rate_a rate_b scan_shift}} {
    error "alewife_lrx.sdc: unknown mode $mode"
}
set ports {0 1 2 3 4 5 6 7}

# clocks
if {$mode ne "scan_shift"} {
    create_clock -name fclk -period 941.2 [get_ports fclk]
    set_clock_uncertainty -setup 30 [get_clocks fclk]
    foreach k $ports {
        create_clock -name pclk_a$k -period 1000 [get_ports pclk_a$k]
        create_clock -name pclk_b$k -period 2000 [get_ports pclk_b$k]
        set_clock_uncertainty -setup 30 [get_clocks pclk_a$k]
        set_clock_uncertainty -setup 60 [get_clocks pclk_b$k]
    }
    create_clock -name rclk -period 10000 [get_ports rclk]
    set_clock_uncertainty -setup 300 [get_clocks rclk]

    # Each port's two clocks meet only behind the clock mux in its partition, which passes
    # one of them at a time, so no path is launched by one and captured by the other.
    foreach k $ports {
        set_clock_groups -logically_exclusive -group pclk_a$k -group pclk_b$k
    }
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the queue memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# mode selection
if {$mode eq "scan_shift"} {
    # scan shift: the test muxes pass scan_clk to every clock root and the flip-flops take their scan inputs
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # rate modes are functional: the test muxes pass the fabric, port and ring clocks, and no flip-flop shifts
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# bits of port k in a packed port vector
proc port_slice {name width k} {
    set bits {}
    for {set bit [expr {$k * $width}]} {$bit < ($k + 1) * $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

# port budgets
source /opt/signoff/sdc.tcl

if {$mode ne "scan_shift"} {
    set side [dict get {rate_a a rate_b b} $mode]
    set pcs_budget [dict get {rate_a 450 rate_b 900} $mode]
    set neighbor_budget [dict get {rate_a 500 rate_b 1000} $mode]
    foreach k $ports {
        set pcs_inputs [concat [port_slice pcs_rx_data 256 $k] [port_slice pcs_rx_valid 1 $k] [port_slice pcs_rx_restart 1 $k]]
        set neighbor_inputs [concat [port_slice nbr_tag_valid 1 $k] [port_slice nbr_tag 8 $k]]
        set neighbor_outputs [concat [port_slice nbr_match_valid 2 $k] [port_slice nbr_match_tag 16 $k] \
                                  [port_slice nbr_credit_slots 18 $k] [port_slice nbr_credit_restart 1 $k]]
        set outside [at_mean_arrival pclk_$side$k]
        set_input_delay {*}$outside -max $pcs_budget $pcs_inputs
        set_input_delay {*}$outside -min 0 $pcs_inputs
        set_input_delay {*}$outside -max $neighbor_budget $neighbor_inputs
        set_input_delay {*}$outside -min 0 $neighbor_inputs
        set_output_delay {*}$outside -max $neighbor_budget $neighbor_outputs
        set_output_delay {*}$outside -min 0 $neighbor_outputs
    }

    set egress_outputs [get_ports {eg_valid[*] eg_data[*] eg_channel[*] eg_restart[*]}]
    set outside [at_mean_arrival fclk]
    set_input_delay {*}$outside -max 470 [get_ports {eg_ready[*]}]
    set_input_delay {*}$outside -min 0 [get_ports {eg_ready[*]}]
    set_output_delay {*}$outside -max 400 $egress_outputs
    set_output_delay {*}$outside -min 0 $egress_outputs

    set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
    set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
    set outside [at_mean_arrival rclk]
    set_input_delay {*}$outside -max 4000 $ring_inputs
    set_input_delay {*}$outside -min 0 $ring_inputs
    set_output_delay {*}$outside -max 4000 $ring_outputs
    set_output_delay {*}$outside -min 0 $ring_outputs
} else {
    # scan shift times every data pin against scan_clk, with 40% of the period outside
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_property $port full_name] ni {fclk rclk scan_clk test_mode scan_en} && ![string match pclk_* [get_property $port full_name]]} {
            lappend data_inputs $port
        }
    }
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}

if {$mode eq "scan_shift"} {
    return
}

# asynchronous inputs
# Resets and the rate select are asynchronous and each passes a two-stage synchronizer
# in its own domain, so the path to the first stage is bounded and its hold check dropped.
set_max_delay -ignore_clock_latency 900 -from [get_ports {rst_fab_n rst_ring_n rst_port_n[*] phy_rate_b[*]}]
set_false_path -hold -from [get_ports {rst_fab_n rst_ring_n rst_port_n[*] phy_rate_b[*]}]

# Scan pins carry data only in scan shift, where they are timed against scan_clk, so in
# the rate modes they are bounded like static pins.
set_max_delay -ignore_clock_latency 900 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 900 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# queue crossings, port to fabric
# Write pointers (Gray code) and the port's halt and clear levels leave the write stage on
# the port clock and enter two-stage synchronizers on fclk.
set fabric_first_stages [get_pins {u_queue*.u_read.u_sync_*.stage1*/D}]
set_max_delay -ignore_clock_latency 900 -to $fabric_first_stages
set_false_path -hold -to $fabric_first_stages

# The region configuration is static while the queue is stopped, and the fabric takes it
# only on its synchronized start, so the path is bounded and its hold check dropped.
set_max_delay -ignore_clock_latency 900 -through [get_pins {u_port*/q_region[*]}]
set_false_path -hold -through [get_pins {u_port*/q_region[*]}]

# queue crossings, fabric to port
# Read pointers (Gray code) and the fabric's request, acknowledge and clear levels leave
# fclk registers and enter two-stage synchronizers on the port clock inside the partition.
set port_queue_pins [get_pins {u_port*/q_rptr_gray[*] u_port*/q_fab_req u_port*/q_fab_ack u_port*/q_fab_clear}]
set_max_delay -ignore_clock_latency 900 -to $port_queue_pins
set_false_path -hold -to $port_queue_pins

# ring status
# The queue run flags change on fclk and enter a two-stage synchronizer on rclk in the top's
# ring node.
set ring_first_stages [get_pins {u_ring_node.u_sync_queue_run.stage1*/D}]
set_max_delay -ignore_clock_latency 900 -to $ring_first_stages
set_false_path -hold -to $ring_first_stages
