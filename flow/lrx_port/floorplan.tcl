source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

# the outline, held to the specification's die area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set cell_area [scan_cell_area $scan_swap]
set site_count $core_sites
set row_count $core_rows
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]

# the north and south pins need their own width
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]) / $units}]
set edge_pins [expr {max([llength [port_bits $north_pins]], [llength [port_bits $south_pins]] + [llength $south_clock_pins])}]
set pin_width [expr {($edge_pins + 1) * $pin_min_tracks * $pin_pitch}]
if {$pin_width > $core_width} {
    error [format "outline: %d pins on one edge need %.3f um, the core is %.3f um wide" $edge_pins $pin_width $core_width]
}
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cell area %.1f um2 after scan swap, core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $site_count $row_count $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(KIT_TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
source flow/common/save.tcl
