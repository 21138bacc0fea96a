source flow/common/checks.tcl
watch_constraint_names
source flow/common/open.tcl
set report [open $build_dir/reports/checks.txt w]
set faults 0

# constraints of every mode
foreach mode $modes {
    if {$mode ni [get_modes]} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
    define_scene $mode -mode $mode -liberty $::env(KIT_SLOW_LIBS)
}
foreach name [lsort -unique $::unmatched_names] {
    puts $report "constraint matches nothing: $name"
    incr faults
}
foreach name [lsort -unique $::quiet_names] {
    puts $report "note: quiet query matches nothing yet: $name"
}

# unconstrained endpoints
# An endpoint that only a set_max_delay bounds (a synchronizer's first stage) is
# listed by check_setup but has a slack, and counts as constrained.
foreach mode $modes {
    set_mode $mode

    # a port that a generated clock is defined on forwards that clock and ends no data path
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set file $build_dir/reports/checks_${mode}_unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $file
    set handle [open $file]
    set unconstrained {}
    set bounded 0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^  (\S+)$} $line -> name] || $name in $clock_ports} {
            continue
        }
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] == 1 && [llength $unconstrained] < 200 && [timed_in_scene $object $mode]} {
            incr bounded
        } else {
            lappend unconstrained $name
        }
    }
    close $handle
    foreach name [lrange $unconstrained 0 19] {
        puts $report "mode $mode: unconstrained endpoint $name"
    }
    puts $report "mode $mode: [llength $unconstrained] unconstrained endpoints, $bounded bounded by a delay limit alone"
    if {[llength $unconstrained] > 0} {
        incr faults
    }
}
set_mode [lindex $modes 0]

# macros and supplies
# Cells are not yet on rows after global placement, so the grid is checked alone.
incr faults [check_macros $macro_orientations $report]
incr faults [check_supply_pins $report]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts $report "supply net $net: $message"
        incr faults
    } else {
        puts $report "supply net $net: connected"
    }
}

puts $report "faults: $faults"
close $report
puts [read [set handle [open $build_dir/reports/checks.txt]]]
if {$faults > 0} {
    error "checks: $faults faults, see $build_dir/reports/checks.txt"
}

write_verilog -remove_cells [list $tap_cell] $build_dir/$stage.v
source flow/common/save.tcl
