source flow/common/open.tcl
source flow/common/timing.tcl
source flow/common/power.tcl
set block [ord::get_db_block]
set reports $build_dir/reports/place_detail

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
set enable_net [[$block findBTerm $scan_enable_port] getNet]
puts "scan enable: the port drives [llength [$enable_net getITerms]] pins"

# legalize
detailed_placement
source flow/common/supply.tcl
check_placement -verbose

# results
estimate_parasitics -placement
report_design_area
report_cell_usage -verbose > ${reports}_cells.txt
report_modes $modes $::env(SDC_FILE) $reports 20 -placement $placed_slack_limits {rate_a rate_b}
set_mode [lindex $modes 0]
foreach net [list $power_net $ground_net] {
    set drop [supply_drop $net $strap_layer $supply_voltage 2.0 ${reports}_ir_$net]
    puts [format "ir drop: %s %.2f%% of %.2f V (limit %.1f%%)" $net $drop $supply_voltage $ir_drop_limit_pct]
}
write_verilog -remove_cells [list $tap_cell] $build_dir/$stage.v
source flow/common/save.tcl

# congestion, after the database is saved so that it holds no routes
global_route -allow_congestion -verbose -congestion_report_file ${reports}_congestion.rpt
