set work $::env(ROUTER_WORK)
set result $::env(ROUTER_RESULT)
set cell alewife_lrx

if {[catch {
    # kit and the block's abstract and timing model
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(KIT_SRAM_LEF)
    read_lef $::env(ROUTER_BLOCK_LEF)
    foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(ROUTER_BLOCK_LIB)] {
        read_liberty $lib
    }
    read_verilog $::env(ROUTER_HARNESS)
    link_design views_router_harness

    set block [ord::get_db_block]
    set macro [$block findInst u_block]
    set master [$macro getMaster]
    set dbu [$block getDefUnits]

    # every signal pin of the abstract has a pin of the same name in the model, and
    # the abstract has its two supply pins
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap shape [[lindex [$mterm getMPins] 0] getGeometry] { [$shape getTechLayer] getName }]]
            lappend supplies "[$mterm getName] [$mterm getSigType] [join $layers ,]"
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    # the model's pins include each bus as a whole, which the abstract does not name
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
        set name [get_property $pin name]
        if {[string first {[} $name] < 0 && [llength [lsearch -all -glob $lef_pins "$name\\\[*"]]} {
            continue
        }
        lappend lib_pins $name
    }
    set only_lef [lmap name $lef_pins { expr {$name in $lib_pins ? [continue] : $name} }]
    set only_lib [lmap name $lib_pins { expr {$name in $lef_pins ? [continue] : $name} }]

    # die with a ring of rows around the block
    set margin 10.8
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    initialize_floorplan -site $::env(ROUTER_SITE) -die_area $die -core_area $die
    source $::env(KIT_TRACKS_TCL)
    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
    $macro setPlacementStatus FIRM

    # each cell beside the block pin it drives or takes, outside the block
    foreach inst [$block getInsts] {
        if {$inst eq $macro} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin ""
            foreach other [$net getITerms] {
                if {[$other getInst] eq $macro} {
                    set pin $other
                }
            }
            if {$pin eq ""} {
                continue
            }
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gap [expr {int(3.0 * $dbu)}]
            set outline [$macro getBBox]
            if {[$box yMin] <= [$outline yMin]} {
                set y [expr {[$outline yMin] - $gap}]
            } elseif {[$box yMax] >= [$outline yMax]} {
                set y [expr {[$outline yMax] + $gap}]
            } elseif {[$box xMax] >= [$outline xMax]} {
                set x [expr {[$outline xMax] + $gap}]
            } else {
                set x [expr {[$outline xMin] - $gap}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {$inst ne $macro} {
            lassign [$inst getLocation] x y
            puts [format "%s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }

    # route the nets to the block
    set_routing_layers -signal M2-M7
    global_route -verbose
    detailed_route -output_drc $work/router_drc.rpt -verbose 1
    write_db $work/router.odb

    # a line a net: block pin, layer and side, routed wire
    set outline [$macro getBBox]
    set handle [open $result w]
    set nets 0
    set routed_nets 0
    puts $handle "net\tpin\tlayer\tside\trouted"
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $macro} {
                continue
            }
            set mterm [$iterm getMTerm]
            set box [$iterm getBBox]
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            set side inside
            if {[$box yMin] <= [$outline yMin]} {
                set side south
            } elseif {[$box yMax] >= [$outline yMax]} {
                set side north
            } elseif {[$box xMin] <= [$outline xMin]} {
                set side west
            } elseif {[$box xMax] >= [$outline xMax]} {
                set side east
            }
            set routed [expr {[$net getWire] eq "NULL" ? "no" : "yes"}]
            incr nets
            incr routed_nets [expr {$routed eq "yes"}]
            puts $handle [join [list [$net getName] [$mterm getName] $layer $side $routed] \t]
        }
    }
    set markers 0
    if {[file exists $work/router_drc.rpt]} {
        set drc [open $work/router_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    puts $handle ""
    puts $handle "signal pins: [llength $lef_pins] in the abstract, [llength $lib_pins] in the model"
    puts $handle "only in the abstract: [llength $only_lef] [lrange $only_lef 0 4]"
    puts $handle "only in the model: [llength $only_lib] [lrange $only_lib 0 4]"
    puts $handle "supply pins: [join $supplies {; }]"
    puts $handle "nets to the block: $nets, routed: $routed_nets"
    puts $handle "router markers: $markers"

    set reasons {}
    if {[llength $only_lef] || [llength $only_lib]} {
        lappend reasons "abstract and model disagree on [expr {[llength $only_lef] + [llength $only_lib]}] pins"
    }
    if {[llength $supplies] != 2} {
        lappend reasons "[llength $supplies] supply pins in the abstract"
    }
    if {$nets == 0 || $routed_nets != $nets} {
        lappend reasons "[expr {$nets - $routed_nets}] of $nets nets to the block left unrouted"
    }
    if {$markers} {
        lappend reasons "$markers router markers"
    }
    puts $handle [expr {[llength $reasons] ? "FAIL: [join $reasons {; }]" : "PASS"}]
    close $handle
} message]} {
    puts "Error: $message"
    puts $::errorInfo
    set handle [open $result a]
    puts $handle "FAIL: router session stopped: $message"
    close $handle
    exit 1
}
