set skip_constraints 1
source flow/common/open.tcl
source flow/common/scenes.tcl
source flow/common/clock.tcl
source $::env(LAYOUT_HOOKS)
set reports $build_dir/reports/final

# fill
filler_placement $filler_cells
source flow/common/supply.tcl
check_placement -verbose
set faults [wiring_faults]
puts "wiring faults: $faults"
drt::check_drc -output_file ${reports}_drc.rpt

# final database
# It is written before extraction, which drops the router's patches.
source flow/common/save.tcl
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build_dir/final.v

# extraction
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_spef -name final $build_dir/final.spef

# electrical limits before the constraints, whose case analysis hides the static nets
report_check_types -max_slew -max_capacitance -violators > ${reports}_limits_static.txt

# timing of every mode at every corner
read_built_constraints $modes $::env(SDC_FILE) $final_corners final
set_mode [lindex $modes 0]
report_scenes $modes $final_corners ${reports}_timing.txt
foreach corner $final_corners {
    foreach mode $modes {
        set scene ${mode}_$corner
        report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > ${reports}_${scene}_setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 10 -format end > ${reports}_${scene}_hold.txt
        report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} > ${reports}_${scene}_paths.txt
    }
    foreach {mode clock} {rate_a pclk_a rate_b pclk_b scan_shift scan_clk} {
        set roots [list $clock port $port_clock_root]
        if {$mode ne "rate_b"} {
            lappend roots [expr {$mode eq "rate_a" ? "rclk" : $clock}] ring $ring_clock_root
        }
        write_clock_arrivals ${reports}_arrivals_${mode}_$corner.tsv ${mode}_$corner $roots \
            [list $forwarded_clock_port $forwarded_clock_port]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_limits.txt
report_design_area
report_cell_usage -verbose > ${reports}_cells.txt
