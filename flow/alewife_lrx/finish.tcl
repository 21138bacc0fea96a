source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl

# design
read_db $results/eco.odb
read_corner_libs [corner_libs slow]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
if {$wiring_check ne ""} {
  puts "wiring faults: [eval $wiring_check]"
}
drt::check_drc -output_file $reports/final_drc.rpt

# final database
# It is written before extraction, which drops the router's patches.
write_db $results/finish.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/final.v

# extraction
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef
read_spef -name final $results/final.spef

# electrical limits before the constraints, whose case analysis hides the static nets
report_check_types -max_slew -max_capacitance -violators > $reports/final_limits_static.txt

# timing of every mode at every corner
read_built_modes $modes $final_corners final
report_scenes $modes $final_corners $reports/final_timing.txt
foreach corner $final_corners {
  foreach mode $modes {
    set scene ${mode}_$corner
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $reports/final_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end > $reports/final_${scene}_hold.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt

# clock arrivals
set write_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    dict set write_nets [string range [$inst getName] [string length u_port] end] [[$inst findITerm $write_clock_pin] getNet]
  }
}
foreach corner $final_corners {
  foreach mode {rate_a rate_b} {
    write_clock_report $reports/final_clocks_${mode}_$corner.txt $mode $corner $write_nets
  }
}
report_design_area
report_cell_usage -verbose > $reports/final_cells.txt
