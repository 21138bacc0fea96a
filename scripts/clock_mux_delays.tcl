# netlist of the partition with parasitics of one corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MUX_NETLIST)
link_design lrx_port
read_spef $::env(MUX_PARASITICS)

# drivers, loads and held pins of the switch-over bench
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {pclk_a pclk_b}]
set_load 5 [get_ports qw_clk]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set mux_out u_clock_mux.u_test_out.u_cell/Y

# A cell with conditional arcs takes the arc whose condition its inputs meet, as the
# simulator does with the annotated file, and its default arc otherwise. The timer
# itself would take the worst arc. The selected side's gate is enabled.
proc pin_value {pin} {
    set name [get_full_name $pin]
    if {[string match */ENA $name]} {
        return 1
    }
    return [sta::pin_sim_logic_value $pin]
}

proc condition_met {condition instance} {
    set text [string map {* " && " + " || "} $condition]
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $condition]] {
        set value [pin_value [get_pins $instance/$name]]
        if {$value ni {0 1}} {
            return 0
        }
        regsub -all "\\m$name\\M" $text $value text
    }
    return [expr $text]
}

proc stage_delay {from to transition} {
    set chosen ""
    set default ""
    foreach edge [get_timing_edges -from $from -to $to] {
        set delay [get_property $edge delay_max_$transition]
        set condition [$edge cond]
        if {$condition eq ""} {
            set default $delay
        } elseif {$delay > 0 && [condition_met $condition [get_full_name [$from instance]]]} {
            set chosen $delay
        }
    }
    return [expr {$chosen ne "" ? $chosen : $default}]
}

# rise and fall of each stage from the clock pin through the selected gate
proc side_table {label side} {
    set ends [find_timing_paths -unconstrained -rise_from [get_ports pclk_$side] \
        -through [get_pins u_clock_mux.u_gate_$side.u_cell/GCLK] -to [get_ports qw_clk]]
    if {[llength $ends] != 1} {
        error "no path from pclk_$side through its gate to qw_clk"
    }
    set pins [lreverse [[[lindex $ends 0] path] pins]]
    set total_rise 0.0
    set total_fall 0.0
    puts [format "%-8s %-4s %-46s %-22s %8s %8s %8s" trial side stage cell rise fall "fall-rise"]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set from [lindex $pins [expr {$index - 1}]]
        set to [lindex $pins $index]
        set rise [stage_delay $from $to rise]
        set fall [stage_delay $from $to fall]
        set total_rise [expr {$total_rise + $rise}]
        set total_fall [expr {$total_fall + $fall}]
        set cell wire
        if {[$to instance] ne "NULL" && [$from instance] eq [$to instance]} {
            set cell [get_property [$to instance] ref_name]
        }
        puts [format "%-8s %-4s %-46s %-22s %8.2f %8.2f %8.2f" $label $side \
            "[get_full_name $from] > [get_full_name $to]" $cell $rise $fall [expr {$fall - $rise}]]
        if {[get_full_name $to] eq $::mux_out || $index == [llength $pins] - 1} {
            puts [format "%-8s %-4s %-46s %-22s %8.2f %8.2f %8.2f" $label $side "to [get_full_name $to]" total \
                $total_rise $total_fall [expr {$total_fall - $total_rise}]]
        }
    }
}

foreach side {a b} {
    side_table layout $side
}

# trial swaps on the side of pclk_a, each trial a list of instances and their new cells
foreach trial $::env(MUX_TRIALS) {
    set restore {}
    foreach {instance cell} $trial {
        lappend restore $instance [get_property [get_cells $instance] ref_name]
        replace_cell [get_cells $instance] $cell
    }
    puts "trial: $trial"
    side_table trial a
    foreach {instance cell} $restore {
        replace_cell [get_cells $instance] $cell
    }
}
