# laypnr's own commands and options, behind the procs that the layout stages call

proc build_clock_trees {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Case analysis holds some port nets constant; -case_ports repairs those too.
proc repair_slews {margin} {
    repair_design -case_ports -slew_margin $margin
}

proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# mends what the router left and returns the markers that remain
proc close_route {} {
    return [finish_route]
}

proc wiring_faults {} {
    return [check_wiring]
}
