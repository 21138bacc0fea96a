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

    # With test_mode high, the fabric, port and ring clocks reach no register, but the
    # partition views still carry arcs from their clock pins. They are held low so that
    # no path starts there.
    set_case_analysis 0 [get_ports {fclk rclk pclk_a* pclk_b*}]
} else {
    # rate modes are functional: the test muxes pass the fabric, port and ring clocks, and no flip-flop shifts
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # With test_mode low, scan_clk reaches no clock root, but the partition views are written
    # without that case analysis and still carry arcs from their scan_clk pins. It is held
    # low so that no path starts there.
    set_case_analysis 0 [get_ports scan_clk]

    # The views carry the arcs of both port clocks, as they are written without the case
    # analysis on the clock mux. In a rate mode the mux passes one of them, and the other
    # clocks only the synchronizer of the asynchronous rate select, so its arcs at the
    # partition's data pins are disabled. Its path through the mux to qw_clk is kept, and
    # the two clocks meet at the write stage, where they are logically exclusive.
    set idle_clock [dict get {rate_a pclk_b rate_b pclk_a} $mode]
    foreach k $ports {
        set partition [get_cells u_port$k]
        foreach pin [get_pins -of_objects $partition] {
            set name [get_property $pin lib_pin_name]
            if {$name ni {pclk_a pclk_b rclk scan_clk qw_clk}} {
                set_disable_timing -from $idle_clock -to $name $partition
            }
        }
    }

    # Sign-off takes exclusive clocks as meeting only at a register that both reach, so the
    # idle clock is also stopped at the write stage's clock gates and at the SRAM write
    # clocks, and reaches only the write stage's ungated registers.
    foreach k $ports {
        set_sense -type clock -stop_propagation -clocks [get_clocks $idle_clock$k] \
            [get_pins [list u_queue$k.u_write_stage.u_data_gate.u_cell*/CLK u_queue$k.u_ram.u_sram*/wclk]]
    }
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

# the rest applies to the rate modes
if {$mode ne "scan_shift"} {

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

    # clock domain crossings
    # The clocks of different ports, fclk and rclk are asynchronous to each other. No clock
    # group is declared between them, because it would remove the bound: each pair that a
    # path joins is bounded at 900 ps without clock latency instead, and its hold check dropped.
    foreach k $ports {
        set port_clocks [get_clocks [list pclk_a$k pclk_b$k]]

        # Write pointers in Gray code and the halt and clear levels leave the write stage for
        # two-stage synchronizers on fclk. The region configuration is static from the port's
        # queue restart on, and the fabric copies it only on its synchronized start.
        set_max_delay -ignore_clock_latency 900 -from $port_clocks -to [get_clocks fclk]
        set_false_path -hold -from $port_clocks -to [get_clocks fclk]

        # Read pointers in Gray code and the fabric's request, acknowledge and clear levels
        # leave fclk registers for two-stage synchronizers on the port clock in the partition.
        set_max_delay -ignore_clock_latency 900 -from [get_clocks fclk] -to $port_clocks
        set_false_path -hold -from [get_clocks fclk] -to $port_clocks
    }

    # The queue run flags change on fclk and enter a two-stage synchronizer on rclk in the
    # top's ring node.
    set_max_delay -ignore_clock_latency 900 -from [get_clocks fclk] -to [get_clocks rclk]
    set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk]

    # scan chains between partitions
    # A chain leaves partition k on a port clock or rclk and enters partition k + 1 on its
    # port clock. The link carries data only in scan shift. With scan_en low no chain head
    # takes its scan input, but the kit's scan flip-flops keep an unconditional check on SI
    # beside the conditional ones, so the link stays timed here and is bounded like a crossing.
    foreach k [lrange $ports 0 end-1] {
        set chain_clocks [get_clocks [list pclk_a$k pclk_b$k rclk]]
        set next_clocks [get_clocks [list pclk_a[expr {$k + 1}] pclk_b[expr {$k + 1}]]]
        set_max_delay -ignore_clock_latency 900 -from $chain_clocks -to $next_clocks
        set_false_path -hold -from $chain_clocks -to $next_clocks
    }

    # A chain leaves the last partition on its port clock and goes on through the top's
    # flip-flops, starting with one on fclk, over the port clock's crossing above. No
    # partition chain ends on an rclk flip-flop, so rclk has no path to fclk.
}
