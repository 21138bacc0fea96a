set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set previous $::env(PREVIOUS)
source flow/$design/settings.tcl

# technology, cells, timing views
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(KIT_SRAM_LEF)
set timing_libs $::env(KIT_SLOW_LIBS)
if {[info exists ::env(CORNER_LIBS)]} {
    set timing_libs $::env(CORNER_LIBS)
}
foreach lib $timing_libs {
    read_liberty $lib
}

# database of the stage before
if {$previous eq "synth"} {
    read_verilog $build_dir/synth.v
    link_design $design
} else {
    read_db $build_dir/$previous.odb
}

# constraints of the main mode
# A stage that replaces cells sets skip_constraints, as their pins would drop out of them.
if {![info exists skip_constraints]} {
    set ::env(SIGNOFF_MODE) [lindex $modes 0]
    read_sdc -mode [lindex $modes 0] $::env(SDC_FILE)
}
source $::env(KIT_RC_TCL)
if {[llength [[ord::get_db_block] getRows]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
