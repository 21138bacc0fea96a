set design lrx_port
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
source flow/common/markers.tcl
source $::env(LAYOUT_HOOKS)
set reports $build_dir/reports/eco

# technology, cells, timing views
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(KIT_SRAM_LEF)
foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty $lib
}

# routed partition of the release
read_db $::env(ECO_START)
source $::env(KIT_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

proc only_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

# buffers between a gate and the register it feeds, hold buffers included
proc through_buffers {iterm} {
    while {[regexp {^(HB|BUF)} [[[$iterm getInst] getMaster] getName]]} {
        set iterm [driver_of [[[$iterm getInst] findITerm A] getNet]]
    }
    return $iterm
}

proc reaches_port {net port} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set iterm {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set iterm $candidate
            }
        }
        if {$iterm eq "" || ![regexp {^(HB|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
}

# the tag pin register and the gate in front of it
# The gate ANDs the buffered nbr_tag_valid with the inverted port reset. Its reset input
# is moved to the new gate, so that the pin's own path keeps its cells and pins.
set tag_register [only_instance {u_response_matcher?tag_valid*}]
set tag_gate [[through_buffers [driver_of [[$tag_register findITerm D] getNet]]] getInst]
if {![string match AND2* [[$tag_gate getMaster] getName]]} {
    error "[$tag_gate getName] is a [[$tag_gate getMaster] getName], not a two-input AND"
}
set reset_input {}
foreach pin {A B} {
    set iterm [$tag_gate findITerm $pin]
    if {![reaches_port [$iterm getNet] nbr_tag_valid]} {
        lappend reset_input $iterm
    }
}
if {[llength $reset_input] != 1} {
    error "[$tag_gate getName]: [llength $reset_input] inputs do not come from nbr_tag_valid"
}
set reset_net [$reset_input getNet]

# the restart flag, high while nbr_credit_restart is driven high
set restart_register [only_instance {u_credit?waiting*}]
set not_waiting_net [[$restart_register findITerm QN] getNet]
puts "tag register [$tag_register getName], gate [$tag_gate getName] input [[$reset_input getMTerm] getName]"
puts "reset net [$reset_net getName], restart register [$restart_register getName] QN net [$not_waiting_net getName]"

# global routes of the partition as it stands
global_route -start_incremental

# new gate: keep = not reset and not waiting
set drop_master [$db findMaster AND2x2_ASAP7_75t_R]
set drop_gate [odb::dbInst_create $block $drop_master eco_tag_drop]
set keep_net [odb::dbNet_create $block eco_tag_keep]
[$drop_gate findITerm A] connect $reset_net
[$drop_gate findITerm B] connect $not_waiting_net
[$drop_gate findITerm Y] connect $keep_net
$reset_input disconnect
$reset_input connect $keep_net
source flow/common/supply.tcl

# site for the new gate
# The nearest run of fill cells in one row that is wide enough is taken out, and the gate
# is placed at its west end. The finishing stage fills what is left of the run.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gate_width [$drop_master getWidth]
lassign [$tag_gate getLocation] gate_x gate_y
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
        lassign [$inst getLocation] x y
        dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
set best {}
set best_distance {}
dict for {y cells} $fill_by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
        lassign [lindex $cells $first] start
        set end $start
        set run {}
        for {set next $first} {$next < [llength $cells] && $end - $start < $gate_width} {incr next} {
            lassign [lindex $cells $next] x width inst
            if {$x != $end} {
                break
            }
            set end [expr {$x + $width}]
            lappend run $inst
        }
        if {$end - $start < $gate_width} {
            continue
        }
        set distance [expr {abs($start - $gate_x) + abs($y - $gate_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best [list $start $y $run]
        }
    }
}
if {$best eq ""} {
    error "no run of fill cells is wide enough for [$drop_master getName]"
}
lassign $best site_x site_y run
set orient [[lindex $run 0] getOrient]
puts "fill taken out: [llength $run] cells at ([expr {$site_x / 1000.0}], [expr {$site_y / 1000.0}]) um,\
    [expr {$best_distance / 1000.0}] um from [$tag_gate getName]"
foreach inst $run {
    odb::dbInst_destroy $inst
}
$drop_gate setOrient $orient
$drop_gate setLocation $site_x $site_y
$drop_gate setPlacementStatus PLACED
check_placement -verbose

# routes of the changed nets only
foreach net [list $reset_net $not_waiting_net $keep_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt

lassign $detailed_route_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc ${reports}_drc.rpt -verbose 1
set markers [close_route]
puts "router violations: $markers"
set antennas [check_antennas -report_file ${reports}_antennas.txt]
puts "antennas after detailed route: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"
if {$markers > 0 || $faults > 0} {
    error "the ECO route left $markers markers and $faults wiring faults"
}

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
