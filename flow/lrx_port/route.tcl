set skip_constraints 1
source flow/common/open.tcl
source flow/common/scenes.tcl
source flow/common/clock.tcl
source flow/common/markers.tcl
source $::env(LAYOUT_HOOKS)
set reports $build_dir/reports/route

# constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_built_constraints $modes $::env(SDC_FILE) $repair_corners
set_mode [lindex $modes 0]

# global route
# The route has to end with no overflow: without -allow_congestion it stops otherwise.
global_route -congestion_report_file ${reports}_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_scenes $modes $repair_corners ${reports}_global.txt
global_route -start_incremental
repair_slews $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source flow/common/supply.tcl
global_route -end_incremental -congestion_report_file ${reports}_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scenes $modes $repair_corners ${reports}_global_repaired.txt

# antennas
set antennas [check_antennas -report_file ${reports}_antennas_global.txt]
puts "antennas on global routes: $antennas"

# detailed route
lassign $detailed_route_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc ${reports}_drc.rpt -verbose 1

# markers left
# The router can leave a marker where pins are walled in. The cells around it are given
# room and their nets routed again, which goes on from the wires that stand.
set markers [close_route]
for {set call 1} {$markers > 0 && $call <= $route_calls} {incr call} {
    drt::check_drc -output_file ${reports}_markers_$call.rpt
    make_room_at_markers ${reports}_markers_$call.rpt $marker_reach $marker_padding
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc ${reports}_drc.rpt -verbose 1
    set markers [close_route]
}
puts "router violations: $markers"
set antennas [check_antennas -report_file ${reports}_antennas.txt]
puts "antennas after detailed route: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"

source flow/common/save.tcl
