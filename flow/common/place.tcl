# place cells FIRM on free sites of the rows nearest a point, each at the nearest
# free place; used for cells that must stay beside their pins
proc place_cells_near {insts target_x target_y max_rows} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tx [expr {int($target_x * $units)}]
    set ty [expr {int($target_y * $units)}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs([$box yMin] - $ty)}] $row]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$max_rows - 1}]]

    set occupied {}
    foreach entry $rows {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set spans {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                continue
            }
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
                lappend spans [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        dict set occupied [$row getName] $spans
    }

    set insts [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach entry $rows {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set origin [$box xMin]
            set centre [expr {$origin + (($tx - $width / 2 - $origin) / $site_width) * $site_width}]
            for {set step 0} {$step < 400} {incr step} {
                set found 0
                foreach x [list [expr {$centre + $step * $site_width}] [expr {$centre - $step * $site_width}]] {
                    if {$x < $origin || $x + $width > [$box xMax]} {
                        continue
                    }
                    set free 1
                    foreach span [dict get $occupied [$row getName]] {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set cost [expr {abs($x + $width / 2 - $tx) + [lindex $entry 0]}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $row $x]
                        }
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "place: no room for [$inst getName]"
        }
        lassign $best cost row x
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
    }
}
