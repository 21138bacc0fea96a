source flow/common/open.tcl
source flow/common/scenes.tcl
source flow/common/clock.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build_dir/reports/cts
read_scenes $modes $::env(SDC_FILE) [list slow $::env(KIT_SLOW_LIBS)]

# forwarded clock off the root
# The pin would load the root with the whole height of the partition, so it is cut off
# here and fed from a tap of the finished tree.
set forwarded_pin [$block findBTerm $forwarded_clock_port]
set port_clock_net [pin_net $port_clock_root]
$forwarded_pin disconnect
$port_clock_net rename $port_clock_net_name
set forwarded_net [odb::dbNet_create $block $forwarded_clock_port]
$forwarded_net setSigType CLOCK
$forwarded_pin connect $forwarded_net

# trees
set mux_side_nets {}
foreach pin $clock_mux_sides {
    lappend mux_side_nets [[pin_net $pin] getName]
}
set_cts_config -skip_nets $mux_side_nets
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]

# register clock nets
# Every net that clocks registers must come from a buffer or a clock gate. The builder
# leaves clocks of ten registers or fewer as they are, and the mux's sides are left out above.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend register_pins [$net getName] $pin
}
set mended 0
dict for {net_name pins} $register_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && ([is_repeater $driver] || [is_clock_gate $driver])} {
        continue
    }
    set source [expr {$driver eq "" ? "a port" : [$driver getName]}]
    puts "clock net $net_name: [llength $pins] registers driven by $source, buffered"
    insert_buffer -buffer_cell $clock_mend_buffer -load_pins $pins -buffer_name clock_mend -net_name clock_mend
    incr mended
}
puts "clock nets: [dict size $register_pins] nets clock registers, $mended mended"

# root delay
# Buffers between the mux's output net and the tree's root delay every register of the
# port clock and leave the mux's output net, the earliest tap, where it is.
proc root_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        sta::db_to_sta_pin $iterm
    }]
}
foreach cell $port_clock_root_delay {
    insert_buffer -buffer_cell $cell -load_pins [root_loads $port_clock_net] \
        -buffer_name port_clock_delay -net_name port_clock_delay
}
set delay_cells [get_cells port_clock_delay*]
puts "root delay: [llength $delay_cells] buffers between $port_clock_net_name and the tree"
set_dont_touch $delay_cells

# forwarded clock tap
estimate_parasitics -placement
lassign [arrival_summary rate_a_slow pclk_a $port_clock_root] count mean spread latest
set target [expr {$mean - $forwarded_clock_lead}]
puts [format "port clock: %d registers, mean %.1f ps, spread %.1f ps; qw_clk aimed at %.1f ps" \
    $count $mean $spread $target]

# Taps are tried from the best guess on (25 ps for the buffer and 0.4 ps a micron of wire),
# with the buffer beside the tap's driver and its wire run to the pin.
set pin_box [$forwarded_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set candidates {}
foreach net [tree_nets_ungated $port_clock_net] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set times [clock_arrival rate_a_slow pclk_a [sta::db_to_sta_pin $iterm]]
        if {![llength $times]} {
            continue
        }
        set middle [expr {[tcl::mathop::+ {*}$times] / 2.0}]
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x / double($units) - $pin_x) + abs($y / double($units) - $pin_y)}]
        set guess [expr {$middle + 25.0 + 0.4 * $distance}]
        if {$middle < $target} {
            lappend candidates [list [expr {abs($guess - $target)}] $net $iterm]
        }
    }
}
set candidates [lsort -real -index 0 $candidates]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $forwarded_clock_buffer] forwarded_clock_buffer]
[$buffer findITerm Y] connect $forwarded_net
set best {}
foreach candidate [lrange $candidates 0 [expr {$forwarded_clock_trials - 1}]] {
    lassign $candidate estimate net driver
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set times [clock_arrival rate_a_slow $forwarded_clock_port [get_ports $forwarded_clock_port]]
    set arrival [expr {[tcl::mathop::+ {*}$times] / 2.0}]
    puts [format "qw_clk tap %s: %.1f ps" [$net getName] $arrival]
    if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $net $x $y]
    }
    [$buffer findITerm A] disconnect
}
lassign $best miss net x y
$buffer setLocation $x $y
[$buffer findITerm A] connect $net
set_dont_touch [get_cells forwarded_clock_buffer]
source flow/common/supply.tcl

# legalize
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
set summary [open ${reports}_clocks.txt w]
foreach {mode clock} {rate_a pclk_a rate_b pclk_b scan_shift scan_clk} {
    lassign [arrival_summary ${mode}_slow $clock $port_clock_root] count mean spread latest
    set times [clock_arrival ${mode}_slow $forwarded_clock_port [get_ports $forwarded_clock_port]]
    set forwarded [expr {[tcl::mathop::+ {*}$times] / 2.0}]
    puts $summary [format "%-10s %-8s port clock: %d registers, mean %.1f ps, spread %.1f ps, latest %.1f ps; qw_clk %.1f ps, %.1f ps ahead of the mean" \
        $mode $clock $count $mean $spread $latest $forwarded [expr {$mean - $forwarded}]]
}
foreach {mode clock} {rate_a rclk scan_shift scan_clk} {
    lassign [arrival_summary ${mode}_slow $clock $ring_clock_root] count mean spread latest
    puts $summary [format "%-10s %-8s ring clock: %d registers, mean %.1f ps, spread %.1f ps, latest %.1f ps" \
        $mode $clock $count $mean $spread $latest]
}
puts $summary "qw_clk tap: [$net getName]"
close $summary
puts [read [set handle [open ${reports}_clocks.txt]]]
close $handle
report_clock_skew > ${reports}_skew.txt
report_cell_usage -verbose > ${reports}_cells.txt

source flow/common/save.tcl
