# net driven by an instance pin such as u_cell/Y
proc pin_net {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "clock: no pin $pin_name"
    }
    return [$iterm getNet]
}

proc is_clock_gate {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

proc is_repeater {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# clock pins of the registers under a root net, through buffers, inverters and clock
# gates; returns {pin net_name} pairs
proc registers_under {root_net} {
    set found {}
    set nets [list $root_net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_clock_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend found [list [sta::db_to_sta_pin $iterm] [$net getName]]
            }
        }
    }
    return $found
}

# nets that take a clock from a repeater or clock gate, with none behind a gate, so that a
# tap on one runs whenever the port clock does
proc tree_nets_ungated {root_net} {
    set found [list $root_net]
    set index 0
    while {$index < [llength $found]} {
        set net [lindex $found $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# early and late rising arrival of a clock at a pin in a scene; empty if it has none
proc clock_arrival {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# arrivals at the register clock pins under each root, and at clock ports, as lines of a
# table; roots holds clock, domain and root pin, ports holds clock and port
proc write_clock_arrivals {file_name scene roots ports} {
    set handle [open $file_name w]
    puts $handle "clock\tdomain\tpin\tearly_ps\tlate_ps"
    foreach {clock domain root_pin} $roots {
        foreach entry [registers_under [pin_net $root_pin]] {
            set pin [lindex $entry 0]
            set times [clock_arrival $scene $clock $pin]
            if {[llength $times]} {
                puts $handle [join [list $clock $domain [get_full_name $pin] {*}$times] "\t"]
            }
        }
    }
    foreach {clock port} $ports {
        set times [clock_arrival $scene $clock [get_ports $port]]
        if {[llength $times]} {
            puts $handle [join [list $clock output $port {*}$times] "\t"]
        }
    }
    close $handle
}

# mean of the early and late arrival, their spread and the latest late arrival
proc arrival_summary {scene clock root_pin} {
    set middles {}
    set latest 0.0
    foreach entry [registers_under [pin_net $root_pin]] {
        set times [clock_arrival $scene $clock [lindex $entry 0]]
        if {[llength $times]} {
            lassign $times early late
            lappend middles [expr {($early + $late) / 2.0}]
            set latest [expr {max($latest, $late)}]
        }
    }
    if {![llength $middles]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    return [list [llength $middles] $mean $spread $latest]
}
