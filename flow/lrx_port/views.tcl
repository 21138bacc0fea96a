set skip_constraints 1
source flow/common/open.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# parasitics of the routed partition
# The kit has one set of extraction rules, so every corner reads the same file.
read_spef $build_dir/final.spef

# one corner a session, so that no other corner's delays leak into the model
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
report_clock_latency > $build_dir/reports/views_${corner}_latency.txt
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
