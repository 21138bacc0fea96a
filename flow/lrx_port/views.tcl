source flow/common/open.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# one corner a session, so that no other corner's delays leak into the model
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
