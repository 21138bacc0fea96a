set skip_constraints 1
source flow/common/open.tcl
source flow/common/scenes.tcl
source flow/common/clock.tcl
source flow/common/ports.tcl
source $::env(LAYOUT_HOOKS)
set reports $build_dir/reports/repair

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# static nets
# Case analysis holds scan_en and test_mode in every mode, so repairs under the
# constraints see no slew on their trees, while sign-off does. These trees are repaired
# before the constraints are read and then kept as they are.
repair_design -slew_margin $slew_margin
set static_cells [port_trees $static_ports]
set_dont_touch [get_cells $static_cells]
puts "static nets: [llength $static_cells] buffers on $static_ports kept"

# constraints after the tree
read_built_constraints $modes $::env(SDC_FILE) $repair_corners
set_mode [lindex $modes 0]
estimate_parasitics -placement
report_scenes $modes $repair_corners ${reports}_before.txt

# port buffers
# Repairs before this stage hung logic on some port nets, and every port that switches
# needs a buffer of its own.
set buffered [buffer_bare_ports $port_buffer]
puts "port buffers: $buffered ports buffered"
keep_port_buffers

# setup, then hold
repair_slews $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legalize
detailed_placement
source flow/common/supply.tcl
check_placement -verbose

# results
estimate_parasitics -placement
report_scenes $modes $repair_corners ${reports}_after.txt
foreach corner $repair_corners {
    foreach mode $modes {
        report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 5 -format end > ${reports}_${mode}_${corner}_setup.txt
        report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -format end > ${reports}_${mode}_${corner}_hold.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_limits.txt
report_design_area
report_cell_usage -verbose > ${reports}_cells.txt

source flow/common/save.tcl
