# a buffer between each port and the logic that it meets, where it has none of its own;
# clock inputs keep their tree's buffer
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others 0
        foreach iterm [$net getITerms] {
            if {![is_repeater [[$iterm getInst] getMaster]]} {
                incr others
            }
        }
        if {$others == 0 && [llength [$net getITerms]] == 1} {
            continue
        }
        set port [get_ports [$bterm getName]]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $port] \
                -buffer_name port_buffer -net_name port_buffer
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins $port \
                -buffer_name port_buffer -net_name port_buffer
        }
        incr count
    }
    return $count
}

# buffers and inverters that carry the named input ports to their loads
proc port_trees {port_names} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach name $port_names {
        lappend nets [[$block findBTerm $name] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]] || [$inst getName] in $found} {
                continue
            }
            lappend found [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}
