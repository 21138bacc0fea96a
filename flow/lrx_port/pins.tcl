source flow/common/open.tcl
source flow/common/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# south edge: port signals in order, clocks at the middle
set pins [port_bits $south_pins]
set tracks [layer_tracks $pin_layer_vertical x $core_left $core_right]
set positions [spread_on_tracks [expr {[llength $pins] + 2}] $tracks $pin_min_tracks]
set half [expr {[llength $pins] / 2}]
set clock_positions [lrange $positions $half [expr {$half + 1}]]
set positions [lreplace $positions $half [expr {$half + 1}]]
place_edge_pins $pins $positions south $pin_layer_vertical $pin_length
place_edge_pins [port_bits $south_clock_pins] $clock_positions south $pin_layer_vertical $pin_length

# north edge
set pins [port_bits $north_pins]
set positions [spread_on_tracks [llength $pins] $tracks $pin_min_tracks]
place_edge_pins $pins $positions north $pin_layer_vertical $pin_length

# west and east edges: scan pins at the middle of their chain's band, ring pins at the
# middle of the edge
set tracks [layer_tracks $pin_layer_horizontal y $core_bottom $core_top]
set band [expr {($core_top - $core_bottom) / $scan_chain_count}]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach {edge scan_port ring_ports} [list west $scan_in_port $west_pins east $scan_out_port $east_pins] {
    set scan_pins [port_bits $scan_port]
    set scan_positions {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set target [expr {$core_bottom + ($chain + 0.5) * $band}]
        set index [expr {int(round(($target - [lindex $tracks 0]) / $track_pitch))}]
        lappend scan_positions [lindex $tracks $index]
    }
    place_edge_pins $scan_pins $scan_positions $edge $pin_layer_horizontal $pin_length

    set ring_pins [port_bits $ring_ports]
    set middle [expr {[llength $tracks] / 2}]
    set step [expr {2 * $pin_min_tracks}]
    set first [expr {$middle - ([llength $ring_pins] - 1) * $step / 2}]
    set ring_positions {}
    for {set index 0} {$index < [llength $ring_pins]} {incr index} {
        lappend ring_positions [lindex $tracks [expr {$first + $index * $step}]]
    }
    place_edge_pins $ring_pins $ring_positions $edge $pin_layer_horizontal $pin_length
}

source flow/common/save.tcl
