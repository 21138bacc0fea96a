# boxes of the router's markers in a violation report, in database units
proc marker_boxes {report} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
        }
    }
    close $handle
    return [lsort -unique $boxes]
}

# Cells around markers that the router could not clear are given room and placed again,
# and the nets of every cell that moved are routed anew; returns the cells padded.
proc make_room_at_markers {report reach sites} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grow [expr {round($reach * $units)}]
    set crowded {}
    foreach box [marker_boxes $report] {
        lassign $box x1 y1 x2 y2
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] >= $x1 - $grow && [$cell xMin] <= $x2 + $grow
                && [$cell yMax] >= $y1 - $grow && [$cell yMin] <= $y2 + $grow} {
                lappend crowded [$inst getName]
            }
        }
    }
    set crowded [lsort -unique $crowded]
    if {![llength $crowded]} {
        return {}
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set_placement_padding -instances [get_cells $crowded] -left $sites -right $sites
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "markers: [llength $crowded] cells given room, [dict size $nets] nets routed anew"
    return $crowded
}
