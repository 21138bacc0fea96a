source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl
source $flow_dir/hold_ends.tcl

# design
read_db $results/repair.odb
read_corner_libs [corner_libs slow]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# scan enable and test mode trees
# Case analysis holds their nets in every mode, so no repair under the constraints
# sees them. Cells have moved since the scan stitch buffered them, and at SS the last
# buffers of one port drove 47 clock gates' SE pins with up to 335 ps of slew. They are
# repaired on the library limits before the constraints are read.
repair_design -slew_margin $slew_margin
read_built_modes $modes $repair_corners

# SRAM pin edges
# Each SRAM signal pin lies 0.024 um from the end of an M4 supply strip of the SRAM. A
# via dropped onto the pin puts its M4 pad against that end, which the router could not
# clear (about 4,000 markers). Blocking V4 along the pin edge makes it reach every pin
# on M4 from the channel. The blockages only steer the router and are taken out again.
set block [ord::get_db_block]
set via_layer [[ord::get_db_tech] findLayer $sram_pin_via_layer]
set reach [ord::microns_to_dbu $sram_pin_reach]
set guides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  lappend guides [odb::dbObstruction_create $block $via_layer [expr {$edge - $reach}] [$box yMin] \
    [expr {$edge + $reach}] [$box yMax]]
}

# global route
# Without -allow_congestion the route stops unless it ends with no overflow.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_scenes $modes $repair_corners $reports/route_global.txt
global_route -start_incremental
if {$route_repair_setting ne ""} {
  eval $route_repair_setting
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
pad_hold_ends [scene_names $modes $repair_corners] [scene_names $modes slow] $hold_margin $hold_setup_room $hold_end_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
set_dont_use $hold_cells
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scenes $modes $repair_corners $reports/route_global_repaired.txt

# hold slack of the ends near the margin on global routes, to compare with extraction
set handle [open $reports/route_hold_ends.tsv w]
foreach corner $repair_corners {
  foreach mode $modes {
    with_output_to_variable text [list report_checks -scenes ${mode}_$corner -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40 -format end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \([^)]+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name slack]} {
        puts $handle "${mode}_$corner\t$name\t$slack"
      }
    }
  }
}
close $handle

# antennas
set antennas [check_antennas -report_file $reports/route_antennas_global.txt]
puts "antennas on global routes: $antennas"

# markers left by the router, after the layout tool's own mending where it has one
proc router_markers {file_name} {
  if {$::route_finish ne ""} {
    return [eval $::route_finish]
  }
  set handle [open $file_name]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# detailed route
# Over the partitions only M6 and M7 are free: their views block M1 to M5.
detailed_route -bottom_routing_layer $signal_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
set markers [router_markers $reports/route_drc.rpt]

# A second call goes on from the wires that stand and clears most of what is left.
if {$markers > 0} {
  detailed_route -bottom_routing_layer $signal_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set markers [router_markers $reports/route_drc.rpt]
}
puts "router violations: $markers"
foreach guide $guides {
  odb::dbObstruction_destroy $guide
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "antennas after detailed route: $antennas"
if {$wiring_check ne ""} {
  puts "wiring faults: [eval $wiring_check]"
}

# results
write_db $results/route.odb
write_def $results/route.def
