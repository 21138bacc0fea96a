set step $::env(FLAT_STEP)
set work $::env(FLAT_WORK)

# top netlist and parasitics from a layout database
# The top is read as DEF with the partition's abstract. Parasitics are extracted from
# a routed DEF and estimated from a placed one, with clock nets on the clock layer as
# in the layout flow, which needs the clocks of the first mode.
if {$step eq "prepare"} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(KIT_SRAM_LEF)
    read_lef $::env(FLAT_PARTITION_LEF)
    foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_PARTITION_VIEW)] {
        read_liberty $lib
    }
    read_def $::env(FLAT_TOP_DEF)

    if {$::env(FLAT_ROUTED)} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
        write_spef $work/top.spef
    } else {
        source $::env(KIT_RC_TCL)
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_wire_rc -clock -layer M5
        set ::env(SIGNOFF_MODE) rate_a
        set ::clock_tree_built 1
        read_sdc $::env(FLAT_SDC)
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement -spef_file $work/top.spef
    }
    write_verilog -remove_cells $::env(FLAT_PHYSICAL_CELLS) $work/top.v
    exit 0
}

# flat timing of one mode at one corner
# The session is run under catch so that the log shows where it stopped.
if {[catch {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set ports {0 1 2 3 4 5 6 7}
    set facts [open $::env(FLAT_FACTS) w]
    set report [open $::env(FLAT_REPORT) w]
    set started [clock seconds]

    proc fact {args} {
        puts $::facts [join $args \t]
        flush $::facts
    }

    proc line {text} {
        puts $::report $text
        flush $::report
    }

    proc lap {step} {
        fact lap $step [expr {[clock seconds] - $::started}]
    }

    proc ps {seconds} {
        format %.1f [expr {$seconds * 1e12}]
    }

    # libraries
    # The port clocks, fclk and rclk have no common period. Their paths are bounded by
    # max_delay, so the timer's note on each pair is left out.
    suppress_msg 1212 1010
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }

    # both levels' netlists
    # No Liberty view of the partition is read, so every u_portK links to its netlist.
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_PARTITION_NETLIST)
    link_design -no_black_boxes alewife_lrx
    set partitions {}
    foreach k $ports {
        set cell [get_cells -quiet u_port$k]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "lrx_port"} {
            error "u_port$k is not linked to the partition's netlist"
        }
        lappend partitions u_port$k
    }
    fact partitions [llength $partitions]
    lap netlists

    # parasitics of both levels, joined at the partition pins
    read_spef $::env(FLAT_SPEF)

    # A driver without parasitics is allowed only where its net has no other pin, as on
    # the unused outputs of the partition's adders.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare 0
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
                continue
            }
        }
        incr bare
        fact unannotated $name
    }
    fact unannotated_loaded $bare
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no count of partially annotated drivers in the annotation report"
    }
    fact partially_annotated $partial

    # both levels at every partition pin
    # The wire capacitance of each top net at a partition pin must equal the top's
    # total plus the partition's, as each level's own SPEF gives them, within 0.01%
    # and never less than 0.0001 fF. A net that misses it carries one level only.
    set scene [sta::cmd_scene]
    set listed {}
    set boundary_nets 0
    set one_level 0
    set worst_gap 0
    set table [open $::env(FLAT_BOUNDARY)]
    while {[gets $table row] >= 0} {
        lassign [split $row \t] name top_total partition_total alone pins
        incr boundary_nets
        foreach pin $pins {
            dict set listed $pin 1
        }
        set expected [expr {$top_total + $partition_total}]
        set seen [expr {[[get_nets -of_objects [get_pins [lindex $pins 0]]] wire_capacitance $scene max] * 1e15}]
        set gap [expr {abs($seen - $expected)}]
        set worst_gap [expr {max($worst_gap, $gap)}]
        if {$alone || $gap > max(1e-4, 1e-4 * $expected)} {
            incr one_level
            if {$one_level <= 20} {
                fact one_level $name [format %.4f $seen] $top_total $partition_total $alone
            }
        }
    }
    close $table

    # partition pins on a top net that the table leaves out
    set unlisted 0
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            if {![dict exists $listed [get_full_name $pin]] && [llength [get_nets -quiet -of_objects $pin]]} {
                incr unlisted
                if {$unlisted <= 20} {
                    fact unlisted_pin [get_full_name $pin]
                }
            }
        }
    }
    fact boundary_nets $boundary_nets
    fact boundary_one_level $one_level
    fact boundary_unlisted $unlisted
    lap parasitics

    # top constraints
    # The top's SDC disables the idle port clock's arcs in the partition's Liberty view.
    # With the netlist in place those calls are skipped, and the same clock is stopped
    # inside the partition by its own case analysis on the clock mux below.
    set skipped 0
    set sdc_warnings {}
    rename ::set_disable_timing {}
    proc ::set_disable_timing {args} {
        set objects [lindex $args end]
        set hierarchical [llength $objects]
        foreach object $objects {
            if {[catch {get_property $object is_hierarchical} flag] || !$flag} {
                set hierarchical 0
            }
        }
        if {$hierarchical} {
            incr ::skipped
            return
        }
        ::sta::set_disable_timing {*}$args
    }
    rename ::sta::sta_warn ::sta::flat_warn
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "$id $message"
        ::sta::flat_warn $id $message
    }

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    if {[catch {source $::env(FLAT_SDC)} message]} {
        set place [file tail $::env(FLAT_SDC)]
        if {[regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file number]} {
            set place "[file tail $file]:$number"
        }
        fact sdc_error "$place: $message"
        error "constraints: $message"
    }
    fact view_arcs_skipped $skipped
    lap constraints

    # partition exceptions in each instance
    # These are the internal lines of the partition's SDC with the instance prefix. The
    # crossings at its pins are bounded end to end at 900 ps, the sum of the partition's
    # 450 ps share and the top's.
    set applied 0
    if {$mode ne "scan_shift"} {
        set idle [dict get {rate_a b rate_b a} $mode]
        set async_pins {phy_rate_b rst_port_n rst_ring_n q_rptr_gray[*] q_fab_req q_fab_ack q_fab_clear scan_in[*] scan_out[*]}
        foreach k $ports {
            set partition u_port$k

            # clock mux closed on the idle side
            set_case_analysis 0 [get_pins $partition/u_clock_mux.u_gate_$idle.u_cell/ENA]

            # asynchronous pins and scan links
            set pins [get_pins [lmap pin $async_pins { string cat $partition/ $pin }]]
            set_max_delay -ignore_clock_latency 900 -through $pins
            set_false_path -hold -through $pins

            # clock mux synchronizers
            set first_stages [get_pins [list $partition/u_clock_mux.u_sync_stopped_a.stage1*/D $partition/u_clock_mux.u_sync_stopped_b.stage1*/D]]
            set_max_delay -ignore_clock_latency 900 -to $first_stages
            set_false_path -hold -to $first_stages

            # ring and port domain
            set port_clocks [get_clocks [list pclk_a$k pclk_b$k]]
            set_max_delay -ignore_clock_latency 900 -from [get_clocks rclk] -to $port_clocks
            set_false_path -hold -from [get_clocks rclk] -to $port_clocks
            set_max_delay -ignore_clock_latency 900 -from $port_clocks -to [get_clocks rclk]
            set_false_path -hold -from $port_clocks -to [get_clocks rclk]
            incr applied
        }
    }
    fact partition_exceptions $applied
    fact sdc_warnings [llength $sdc_warnings]
    foreach warning $sdc_warnings {
        fact sdc_warning $warning
    }
    rename ::sta::sta_warn {}
    rename ::sta::flat_warn ::sta::sta_warn

    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1
    set delay [dict get {slow max fast min} $corner]

    line "flat timing of alewife_lrx, mode $mode, $corner corner"
    line ""
    line "Liberty [join $::env(FLAT_LIBS) "\n        "]"
    line ""
    line "partition view arcs skipped: $skipped, partitions with internal exceptions: $applied"
    line "drivers of loaded nets without parasitics: $bare, drivers with some loads outside their parasitics: $partial"
    line "nets at partition pins: $boundary_nets, with one level's parasitics only: $one_level,\
        largest gap [format %.4f $worst_gap] fF, partition pins missing from the table: $unlisted"
    line ""

    # slack by clock group
    # Paths are grouped by the clock that captures them. Bounded paths to unclocked
    # ends make a group of their own.
    proc group_name {end} {
        set clock [$end target_clk]
        return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    }

    set check [dict get {max setup min hold} $delay]
    set worst {}
    foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set group [group_name $end]
        set slack [ps [$end slack]]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    set total {}
    set failing {}
    foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        set group [group_name $end]
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < 0} {
            dict incr failing $group
            dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0) + $slack}]
        }
    }
    line [format "%-12s %10s %12s %8s" "$check group" "WNS (ps)" "TNS (ps)" failing]
    set all_failing 0
    set all_total 0
    set all_worst ""
    foreach group [lsort -dictionary [dict keys $worst]] {
        set wns [dict get $worst $group]
        set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0}]
        set count [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
        line [format "%-12s %10.1f %12.1f %8d" $group $wns $tns $count]
        fact group $check $group $wns [format %.1f $tns] $count
        incr all_failing $count
        set all_total [expr {$all_total + $tns}]
        if {$all_worst eq "" || $wns < $all_worst} {
            set all_worst $wns
        }
    }
    line [format "%-12s %10s %12.1f %8d" all $all_worst $all_total $all_failing]
    fact total $check $all_worst [format %.1f $all_total] $all_failing
    lap slack
    line ""

    # paths across the partition boundary
    set boundary {}
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            if {[get_property $pin lib_pin_name] ni {pclk_a pclk_b rclk scan_clk qw_clk}} {
                lappend boundary $pin
            }
        }
    }
    set crossing [sta::find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    line "worst $check paths across the partition boundary"
    line [format "%9s  %-9s %-9s %s" "slack" launch capture "startpoint -> endpoint"]
    foreach end [lrange $crossing 0 9] {
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [$end pin]]
        line [format "%9s  %-9s %-9s %s -> %s" [ps [$end slack]] $launch [group_name $end] $start $finish]
        fact boundary $check [ps [$end slack]] $launch [group_name $end] $start $finish
    }
    if {[llength $crossing]} {
        set end [lindex $crossing 0]
        with_output_to_variable text [list report_checks -path_delay $delay -from [get_property $end startpoint] \
            -through $boundary -to [$end pin] -format full_clock_expanded -digits 1]
        line $text
    }
    line ""
    lap boundary

    # clock arrivals
    # The arrival at a pin is the mean of its early and late rising arrival, as the port
    # budgets take it. Sinks are the registers' clock pins and the SRAMs' clock pins.
    proc rising_arrivals {pin} {
        set found {}
        set vertex [lindex [$pin vertices] 0]
        foreach bound {min max} {
            set paths [$vertex path_iterator rise $bound]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                    dict lappend found $clock $bound $time
                }
            }
            $paths finish
        }
        set arrivals {}
        dict for {clock times} $found {
            if {[dict exists $times min] && [dict exists $times max]} {
                set early [tcl::mathfunc::min {*}[dict get $times min]]
                set late [tcl::mathfunc::max {*}[dict get $times max]]
                dict set arrivals $clock [list [expr {($early + $late) / 2 * 1e12}] [expr {$late * 1e12}]]
            }
        }
        return $arrivals
    }

    # this sta has no update_timing, and path iterators read only arrivals already found
    sta::worst_slack_cmd max
    set sinks [all_registers -clock_pins -edge_triggered]
    set unclocked 0
    set arrivals {}
    foreach pin $sinks {
        set found [rising_arrivals $pin]
        if {![dict size $found]} {
            incr unclocked
            if {$unclocked <= 20} {
                fact unclocked_register [get_full_name $pin]
            }
        }
        dict set arrivals [get_full_name $pin] $found
    }
    foreach sram [get_cells -filter "ref_name == fakeregfile_128x64"] {
        foreach name {rclk wclk} {
            set pin [get_pins [get_full_name $sram]/$name]
            dict set arrivals [get_full_name $pin] [rising_arrivals $pin]
        }
    }
    fact unclocked $unclocked
    line "registers without a clock: $unclocked of [llength $sinks]"

    # Sinks of a clock whose names match a pattern and none of the excluded ones:
    # count, mean, earliest and latest arrival, latest late arrival.
    proc clock_sinks {clock pattern {excluded ""}} {
        set middles {}
        set latest ""
        dict for {name found} $::arrivals {
            if {![dict exists $found $clock] || ![string match $pattern $name] || ($excluded ne "" && [string match $excluded $name])} {
                continue
            }
            lassign [dict get $found $clock] middle late
            lappend middles $middle
            set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        }
        if {![llength $middles]} {
            return {}
        }
        return [list [llength $middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
            [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $latest]
    }

    proc sink_line {clock label summary} {
        lassign $summary count mean earliest latest late
        line [format "%-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label $count $mean $earliest $latest $late]
    }

    # Port clock skew is taken between the levels: from every port-domain register
    # of a partition to every write-stage register and SRAM write clock of its queue.
    # The clock mux's own synchronizers run on the mux inputs, ahead of the tree, and
    # are left out.
    if {$mode ne "scan_shift"} {
        set active [dict get {rate_a a rate_b b} $mode]

        # The idle clock must stop at the closed side of each clock mux.
        foreach k $ports {
            set summary [clock_sinks pclk_$idle$k u_port$k/* u_port$k/u_clock_mux.*]
            fact idle_registers pclk_$idle$k [expr {[llength $summary] ? [lindex $summary 0] : 0}]
        }

        line ""
        line [format "%-9s %-16s %6s %8s %8s %8s %8s" clock sinks count mean earliest latest "late max"]
        foreach k $ports {
            set clock pclk_$active$k
            set inside [clock_sinks $clock u_port$k/* u_port$k/u_clock_mux.*]
            set stage [clock_sinks $clock u_queue$k.u_write_stage.*]
            set memory [clock_sinks $clock u_queue$k.u_ram.*/wclk]
            foreach {label summary} [list partition $inside "write stage" $stage "SRAM wclk" $memory] {
                if {![llength $summary]} {
                    fact missing_sinks $clock $label
                    line [format "%-9s %-16s %6s" $clock $label none]
                } else {
                    sink_line $clock $label $summary
                }
            }
            if {[llength $inside] && [llength $stage] && [llength $memory]} {
                set top_low [expr {min([lindex $stage 2], [lindex $memory 2])}]
                set top_high [expr {max([lindex $stage 3], [lindex $memory 3])}]
                set skew [expr {max($top_high - [lindex $inside 2], [lindex $inside 3] - $top_low)}]
                line [format "%-9s %-16s write stage %+.1f ps, SRAM wclk %+.1f ps from the partition's mean, skew %.1f ps" \
                    $clock between [expr {[lindex $stage 1] - [lindex $inside 1]}] [expr {[lindex $memory 1] - [lindex $inside 1]}] $skew]
                fact port_skew $clock [format %.1f $skew]
            }
        }

        # fabric clock at the top's registers and the SRAM read clocks
        set fabric [clock_sinks fclk *]
        if {[llength $fabric]} {
            sink_line fclk "registers, SRAM" $fabric
            lassign $fabric count mean earliest latest late
            line [format "%-9s %-16s skew %.1f ps, insertion %.1f ps" fclk "" [expr {$latest - $earliest}] $late]
            fact fclk_skew [format %.1f [expr {$latest - $earliest}]]
            fact fclk_insertion [format %.1f $late]
        } else {
            fact missing_sinks fclk all
        }
    }

    line ""
    line "session time [expr {[clock seconds] - $started}] s"
    fact seconds [expr {[clock seconds] - $started}]
    fact end
    close $facts
    close $report
} message]} {
    puts "Error: $message"
    puts $::errorInfo
    exit 1
}
