set side $::env(BOUNDARY_SIDE)
set mode $::env(BOUNDARY_MODE)
set ports {0 1 2 3 4 5 6 7}
set started [clock seconds]

# One list of boundary constraints is put on the timing model in a harness and on
# the flat netlists, so that the slack at each port differs only by what the model
# leaves out.
if {[catch {
    foreach lib $::env(BOUNDARY_LIBS) {
        read_liberty $lib
    }

    # design
    if {$side eq "model"} {
        read_verilog $::env(BOUNDARY_HARNESS)
        link_design views_harness
        set block [get_cells u_block]
        if {[llength $block] != 1 || [get_property $block is_hierarchical]} {
            error "u_block is not linked to the timing model"
        }
    } else {
        read_verilog $::env(BOUNDARY_TOP_NETLIST)
        read_verilog $::env(BOUNDARY_PARTITION_NETLIST)
        link_design -no_black_boxes alewife_lrx
        read_spef $::env(BOUNDARY_TOP_SPEF)
        foreach k $ports {
            set partition [get_cells -quiet u_port$k]
            if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
                error "u_port$k is not linked to the partition's netlist"
            }
            read_spef -path u_port$k $::env(BOUNDARY_PARTITION_SPEF)
        }
    }
    puts "design read after [expr {[clock seconds] - $started}] s"

    # clocks, as the mode's constraints define them
    create_clock -name fclk -period 941.2 [get_ports fclk]
    foreach k $ports {
        create_clock -name pclk_a$k -period 1000 [get_ports pclk_a$k]
        create_clock -name pclk_b$k -period 2000 [get_ports pclk_b$k]
        set_clock_groups -logically_exclusive -group pclk_a$k -group pclk_b$k
    }
    create_clock -name rclk -period 10000 [get_ports rclk]
    set_propagated_clock [all_clocks]

    # functional mode
    set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
    set idle [dict get {rate_a b rate_b a} $mode]
    set active [dict get {rate_a a rate_b b} $mode]
    if {$side eq "flat"} {
        # The model holds the mode's own case analysis. In the netlist the clock mux
        # is closed on its idle side, as the partition's constraints do it.
        foreach k $ports {
            set_case_analysis 0 [get_pins u_port$k/u_clock_mux.u_gate_$idle.u_cell/ENA]
        }
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
    }

    # drivers and loads
    set_input_transition $::env(BOUNDARY_TRANSITION) [all_inputs]
    set_load 5 [all_outputs]

    # port groups, each timed from its own clock with no delay outside
    proc slice {name width k} {
        set bits {}
        for {set bit [expr {$k * $width}]} {$bit < ($k + 1) * $width} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
        return [get_ports $bits]
    }

    set groups {}
    foreach k $ports {
        set clock pclk_$active$k
        set pcs_inputs [concat [slice pcs_rx_data 256 $k] [slice pcs_rx_valid 1 $k] [slice pcs_rx_restart 1 $k]]
        set neighbor_inputs [concat [slice nbr_tag_valid 1 $k] [slice nbr_tag 8 $k]]
        set neighbor_outputs [concat [slice nbr_match_valid 2 $k] [slice nbr_match_tag 16 $k] \
                                  [slice nbr_credit_slots 18 $k] [slice nbr_credit_restart 1 $k]]
        set_input_delay 0 -clock $clock $pcs_inputs
        set_input_delay 0 -clock $clock $neighbor_inputs
        set_output_delay 0 -clock $clock $neighbor_outputs
        lappend groups pcs $pcs_inputs nbr $neighbor_inputs nbr $neighbor_outputs
    }
    set egress_inputs [get_ports {eg_ready[*]}]
    set egress_outputs [get_ports {eg_valid[*] eg_data[*] eg_channel[*] eg_restart[*]}]
    set_input_delay 0 -clock fclk $egress_inputs
    set_output_delay 0 -clock fclk $egress_outputs
    set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
    set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
    set_input_delay 0 -clock rclk $ring_inputs
    set_output_delay 0 -clock rclk $ring_outputs
    lappend groups eg $egress_inputs eg $egress_outputs ring $ring_inputs ring $ring_outputs

    # slack at every port of the groups
    # A port's slack is that of the worst path that starts or ends at it, in ps.
    sta::worst_slack_cmd max
    set out [open $::env(BOUNDARY_OUT) w]
    puts $out "port\tgroup\tdirection\tsetup\thold"
    set count 0
    foreach {group objects} $groups {
        foreach port $objects {
            set values {}
            foreach property {slack_max slack_min} {
                set slack [get_property $port $property]
                lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}]
            }
            puts $out [join [list [get_full_name $port] $group [get_property $port direction] {*}$values] \t]
            incr count
        }
    }
    puts $out "end\t$count"
    close $out
    puts "$count ports written after [expr {[clock seconds] - $started}] s"
} message]} {
    puts "Error: $message"
    puts $::errorInfo
    exit 1
}
