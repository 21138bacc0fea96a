# record every name in the constraints that matches nothing
proc watch_constraint_names {} {
    set ::unmatched_names {}
    set ::quiet_names {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        if {[info commands ::watched_$command] ne ""} {
            continue
        }
        rename ::$command ::watched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [::watched_COMMAND {*}$args]
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    if {$word ne "-quiet"} {
                        lappend options $word
                    }
                } else {
                    set patterns [concat $patterns $word]
                }
            }
            if {[llength $patterns] == 0} {
                set patterns [list ""]
            }
            foreach pattern $patterns {
                if {$pattern eq ""} {
                    set found [llength $result]
                } else {
                    set found [llength [::watched_COMMAND -quiet {*}$options $pattern]]
                }
                if {$found == 0} {
                    if {"-quiet" in $args} {
                        lappend ::quiet_names "COMMAND $pattern"
                    } else {
                        lappend ::unmatched_names "COMMAND $pattern"
                    }
                }
            }
            return $result
        }]
    }
}

proc check_macros {orientations report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts $report "macro $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts $report "macro $name is in [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts $report "macro $name lies outside the core"
            incr faults
        }
        if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
            puts $report "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts $report "macro $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    puts $report "macros: [llength $macros], faults $faults"
    return $faults
}

proc check_supply_pins {report} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr faults
            }
        }
    }
    puts $report "unconnected supply pins: $faults"
    return $faults
}

# whether a path of one scene ends at a pin or port
proc timed_in_scene {object scene} {
    sta::redirect_string_begin
    report_checks -to $object -scenes $scene -path_delay max -format end
    set text [sta::redirect_string_end]
    return [regexp {\(MET\)|\(VIOLATED\)} $text]
}
