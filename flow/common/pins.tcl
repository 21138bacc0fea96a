# ports of a list of bus and scalar names, bit 0 first
proc port_bits {names} {
    set block [ord::get_db_block]
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [$block getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list -1 $bterm_name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
                lappend found [list $index $bterm_name]
            }
        }
        if {[llength $found] == 0} {
            error "pins: no port $name"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# track positions of a layer across the given span, in microns
proc layer_tracks {layer_name direction low high} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "x"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set tracks {}
    foreach position $positions {
        set micron [expr {double($position) / $units}]
        if {$micron >= $low && $micron <= $high} {
            lappend tracks $micron
        }
    }
    return $tracks
}

# place pins on one edge at the given track positions
proc place_edge_pins {pins positions edge layer_name length} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $units}]
    foreach pin $pins position $positions {
        switch $edge {
            south {set location [list $position [expr {[$die yMin] / double($units) + $length / 2}]]}
            north {set location [list $position [expr {[$die yMax] / double($units) - $length / 2}]]}
            west {set location [list [expr {[$die xMin] / double($units) + $length / 2}] $position]}
            east {set location [list [expr {[$die xMax] / double($units) - $length / 2}] $position]}
        }
        if {$edge eq "south" || $edge eq "north"} {
            set size [list $width $length]
        } else {
            set size [list $length $width]
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
    }
}

# spread pins evenly over a list of tracks, at least min_step tracks apart
proc spread_on_tracks {count tracks min_step} {
    set step [expr {([llength $tracks] - 1) / double(max($count - 1, 1))}]
    if {$step < $min_step} {
        error "pins: $count pins do not fit on [llength $tracks] tracks"
    }
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [lindex $tracks [expr {int(round($index * $step))}]]
    }
    return $positions
}
