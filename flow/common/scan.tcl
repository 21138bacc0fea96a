proc scan_twin {master_name swap_map} {
    if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
        return ""
    }
    if {![dict exists $swap_map $base]} {
        return ""
    }
    return "[dict get $swap_map $base]$suffix"
}

proc master_area {master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# cell area with every flip-flop counted as its scan twin
proc scan_cell_area {swap_map} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName] $swap_map]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# replace each flip-flop by its scan twin under the same name
proc scan_swap {swap_map scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $block $scan_enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName] $swap_map]
        if {$twin eq ""} {
            continue
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: no cell $twin"
        }
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $links {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch the scan flops into chains by location. A unit is a flop, or a synchronizer's
# first stage with its second stage right behind it, so that no chain ends on a first
# stage and the first stage drives only its own second stage. Falling-edge flops go to
# the head of the chains, so that no bit is lost between a rising and a falling edge.
proc scan_stitch {chain_count scan_in scan_out first_stage_pattern chain_file} {
    set block [ord::get_db_block]

    set scan_insts {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            dict set scan_insts [$inst getName] $inst
        }
    }

    set units {}
    set falling {}
    set partners {}
    dict for {name inst} $scan_insts {
        if {[regexp $first_stage_pattern $name]} {
            set partner_name [regsub {stage1} $name stage2]
            if {![dict exists $scan_insts $partner_name]} {
                error "scan: no second stage for $name"
            }
            dict set partners $partner_name $name
        }
    }
    dict for {name inst} $scan_insts {
        if {[dict exists $partners $name]} {
            continue
        }
        set members [list $inst]
        set partner_name [regsub {stage1} $name stage2]
        if {[regexp $first_stage_pattern $name]} {
            set members [list $inst [dict get $scan_insts $partner_name]]
        }
        lassign [inst_centre $inst] x y
        if {[string match "SDFL*" [[$inst getMaster] getName]]} {
            lappend falling [list $x $y $members]
        } else {
            lappend units [list $x $y $members]
        }
    }

    # bands from south to north with equal flop counts
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set units [lsort -integer -index 1 $units]
    set bands {}
    set band {}
    set filled 0
    set chain 0
    foreach unit $units {
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
        if {$chain < $chain_count - 1 && $filled >= ($chain + 1) * $total / double($chain_count)} {
            lappend bands $band
            set band {}
            incr chain
        }
    }
    lappend bands $band

    # three strips a band, west to east, east to west, west to east
    set chains {}
    foreach band $bands {
        set strip_size [expr {int(ceil([llength $band] / 3.0))}]
        set order {}
        for {set strip 0} {$strip < 3} {incr strip} {
            set part [lrange $band [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
            if {$strip == 1} {
                set part [lsort -integer -decreasing -index 0 $part]
            } else {
                set part [lsort -integer -index 0 $part]
            }
            lappend order {*}$part
        }
        lappend chains $order
    }
    set index 0
    foreach unit [lsort -integer -index 1 $falling] {
        set chain [expr {$index % $chain_count}]
        lset chains $chain [linsert [lindex $chains $chain] 0 $unit]
        incr index
    }

    # wire the chains
    set file [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set source_net [port_net $block "$scan_in\[$chain\]"]
        set length 0
        set last ""
        foreach unit [lindex $chains $chain] {
            foreach inst [lindex $unit 2] {
                set iterm [$inst findITerm SI]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $source_net
                set source_net [output_net $block $inst QN]
                puts $file "$chain [$inst getName]"
                set last $inst
                incr length
            }
        }
        if {[regexp $first_stage_pattern [$last getName]]} {
            error "scan: chain $chain ends on [$last getName]"
        }
        set bterm [$block findBTerm "$scan_out\[$chain\]"]
        set old_net [$bterm getNet]
        if {$old_net ne "NULL"} {
            $bterm disconnect
            remove_dangling_ties $old_net
        }
        $bterm connect $source_net
        puts "scan chain $chain: $length flops, ends on [$last getName]"
    }
    close $file
}

# drop a tie cell whose net no longer reaches anything
proc remove_dangling_ties {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {[string match "TIE*" [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
