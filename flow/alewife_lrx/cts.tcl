source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl

# design
read_db $results/scan_stitch.odb
set libs [corner_libs slow]
read_corner_libs $libs
read_modes $modes [list slow $libs]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set skew_limit {}
if {$cts_skew_option ne ""} {
  set skew_limit [list $cts_skew_option $clock_max_skew]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# pins in clusters of at most size, strip by strip and upwards in each strip; a cluster
# also ends where its next pin would stretch it over the cluster span
proc clusters {iterms size} {
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend keyed [list [expr {$x / [ord::microns_to_dbu $::cluster_column]}] $y $x $iterm]
  }
  set span [ord::microns_to_dbu $::cluster_span]
  set found {}
  set cluster {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item strip y x iterm
    if {[llength $cluster]} {
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    if {[llength $cluster] && ([llength $cluster] >= $size || $x_high - $x_low + $y_high - $y_low > $span)} {
      lappend found $cluster
      set cluster {}
    }
    if {![llength $cluster]} {
      lassign [list $x $x $y $y] x_low x_high y_low y_high
    }
    lappend cluster $iterm
  }
  if {[llength $cluster]} {
    lappend found $cluster
  }
  return $found
}

proc middle_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc buffer_sinks {iterms cell name} {
  set pins [get_pins [lmap iterm $iterms {iterm_name $iterm}]]
  set location [lmap value [middle_of $iterms] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
}

# A copy of a clock gate for each cluster of its registers, beside the cluster, so that
# no gate drives more than one cluster and the gated registers need no tree of their own.
proc clone_gate {gate} {
  $gate swapMaster [[ord::get_db] findMaster $::gate_cell]
  set groups [clusters [loads_of [[$gate findITerm GCLK] getNet]] $::cluster_size]
  set index 0
  foreach members [lrange $groups 1 end] {
    set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] [$gate getName]_[incr index]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_clock_net [$copy getName]_clk]
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      move_pin $iterm $net
    }
    $copy setLocation {*}[middle_of $members]
    $copy setPlacementStatus PLACED
  }
  $gate setLocation {*}[middle_of [lindex $groups 0]]
}

# Two levels below a clock net: its gates are copied for each cluster of their
# registers and its other registers get a leaf buffer for each cluster, then a branch
# buffer drives each group of gates and leaf buffers. A gated and an ungated register
# are both two cells behind the net.
proc branch_tree {net name} {
  set registers {}
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[is_clock_gate $master]} {
      clone_gate [$iterm getInst]
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    }
  }
  set index 0
  foreach members [clusters $registers $::cluster_size] {
    buffer_sinks $members $::leaf_buffer ${name}_leaf[incr index]
  }
  set index 0
  foreach members [clusters [loads_of $net] $::branch_size] {
    buffer_sinks $members $::branch_buffer ${name}_branch[incr index]
  }
}

# port columns, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set column_pitch [expr {[lindex $partitions 1 0] - [lindex $partitions 0 0]}]
set column_left [expr {[lindex $partitions 0 0] - ($column_pitch - ([lindex $partitions 0 1] - [lindex $partitions 0 0])) / 2}]
proc column_of {x} {
  return [expr {max(0, min(7, int(floor(double($x - $::column_left) / $::column_pitch))))}]
}

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, out of step with the
# registers. Their clock pins are taken off here and hung on the register trees below.
set sram_pins [dict create wclk {} rclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_pins $pin $iterm
    $iterm disconnect
  }
}

# write stage trees
# The partition hands out qw_clk ahead of the mean clock arrival at its own registers
# by about two buffers. Only buffers beside the pin load qw_clk, so that the
# partition's own driver sees a short net. A root buffer in each of the two SRAM
# channels feeds a gate or leaf buffer for each cluster of the write stage there.
# A later write stage would hold its data at the SRAM pins with fewer delay cells, but
# the partition's data and the neighbor outputs, which count from it, then need more.
# A buffer for each facing pair of SRAMs runs straight to their write clocks, ahead of
# the registers that launch the write data, so that these keep their hold time at the
# SRAM with few or no delay cells.
set write_nets [dict create]
foreach entry $partitions {
  set partition [lindex $entry 2]
  set k [string range [$partition getName] [string length u_port] end]
  set write_net [[$partition findITerm $write_clock_pin] getNet]
  dict set write_nets $k $write_net
  set network [clock_network $write_net]
  if {[llength [dict get $network gates]] != 1} {
    error "port $k: [llength [dict get $network gates]] clock gates on $write_clock_pin"
  }
  set registers {}
  foreach iterm [loads_of $write_net] {
    set master [[$iterm getInst] getMaster]
    if {[is_clock_gate $master]} {
      clone_gate [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  set index 0
  foreach members [clusters $registers $cluster_size] {
    buffer_sinks $members $leaf_buffer write_clock${k}_leaf[incr index]
  }
  set middle [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]
  set sides [dict create west {} east {}]
  foreach iterm [loads_of $write_net] {
    dict lappend sides [expr {[lindex [iterm_location $iterm] 0] < $middle ? "west" : "east"}] $iterm
  }
  lassign [iterm_location [$partition findITerm $write_clock_pin]] x y
  set pin_location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict set write_pins $k $pin_location
  dict for {side loads} $sides {
    insert_buffer -buffer_cell $write_root_buffer -load_pins [get_pins [lmap iterm $loads {iterm_name $iterm}]] \
      -location $pin_location -buffer_name write_clock${k}_$side -net_name write_clock${k}_${side}_net
  }
}

# fclk trunk
# The test mux at the root goes beside the pin. The trunk runs from there along the
# middle of the egress band to a tap over each port column, and every sink of fclk
# moves to the tap of its column.
set mux [[$block findITerm $fabric_clock_root] getInst]
set pin_box [[lindex [[$block findBTerm $fabric_clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {($band_bottom + [$core yMax]) / 2}]
$mux setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [[$mux getMaster] getWidth]) / 2}] \
  [expr {[$core yMax] - 2 * $row_height}]

set centres {}
foreach entry $partitions {
  lappend centres [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]
}

# one node of the trunk over a run of columns: a buffer in the middle of their taps,
# which splits the run into as many branches as its level has
proc trunk_node {input_net columns level} {
  set x [expr {([lindex $::centres [lindex $columns 0]] + [lindex $::centres [lindex $columns end]]) / 2}]
  if {[llength $columns] == 1} {
    set name fclk_tap[lindex $columns 0]
    set inst [new_cell $::tap_buffer $name $x $::trunk_y]
  } else {
    set name fclk_trunk${level}_[lindex $columns 0]
    set inst [new_cell $::trunk_buffer $name $x $::trunk_y]
  }
  [$inst findITerm A] connect $input_net
  set net [new_clock_net ${name}_net]
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $name
  if {[llength $columns] == 1} {
    dict set ::tap_nets [lindex $columns 0] $net
    return
  }
  set size [expr {[llength $columns] / [lindex $::trunk_branches $level]}]
  for {set first 0} {$first < [llength $columns]} {incr first $size} {
    trunk_node $net [lrange $columns $first [expr {$first + $size - 1}]] [expr {$level + 1}]
  }
}

set fabric_net [driven_net $fabric_clock_root]
set fabric_sinks [loads_of $fabric_net]
set trunk_cells {}
set tap_nets [dict create]
trunk_node $fabric_net {0 1 2 3 4 5 6 7} 0
foreach iterm $fabric_sinks {
  lassign [iterm_location $iterm] x y
  move_pin $iterm [dict get $tap_nets [column_of $x]]
}

# fclk below the taps
dict for {k net} $tap_nets {
  branch_tree $net fclk_column$k
}
detailed_placement
foreach name [concat $trunk_cells [list [$mux getName]]] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ring clock
# The tree builder takes the ring clock to the partitions and, behind the test mux,
# to the top's ring node.
set ring_nets [list [[$block findBTerm rclk] getNet] [driven_net $ring_clock_root]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $ring_nets {$net getName}] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$skew_limit
set_propagated_clock [all_clocks]

# SRAM clock pins back on the trees
# Each facing pair of SRAMs gets a buffer of its own: in the channel between them on
# the tap of its column for the read clocks, and beside the qw_clk pin for the write
# clocks. Both come ahead of the registers around them, so a read has more time and
# the write data keep their hold time.
set pairs [dict create]
set pins_by_column [dict create]
foreach pin {rclk wclk} {
  foreach iterm [dict get $sram_pins $pin] {
    lassign [iterm_location $iterm] x y
    set k [column_of $x]
    if {$pin eq "rclk"} {
      $iterm connect [dict get $tap_nets $k]
    } else {
      $iterm connect [dict get $write_nets $k]
    }
    dict lappend pins_by_column "$pin $k" [list $x $iterm]
  }
}
dict for {key entries} $pins_by_column {
  set index 0
  foreach {first second} [lsort -integer -index 0 $entries] {
    dict set pairs "$key [incr index]" [list [lindex $first 1] [lindex $second 1]]
  }
}
dict for {key iterms} $pairs {
  lassign $key pin k place
  set name sram_${pin}${k}_$place
  if {$pin eq "rclk"} {
    buffer_sinks $iterms $sram_clock_buffer $name
  } else {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [lmap iterm $iterms {iterm_name $iterm}]] \
      -location [dict get $write_pins $k] -buffer_name $name -net_name ${name}_net
  }
}
set_dont_touch [get_cells $trunk_cells]

# scan clock
# In scan shift the test muxes put scan_clk on the fabric and ring trees, and each
# partition takes it at its own pin. Placement buffered its net as data; the tree
# builder takes it over from the bare net, balanced at those pins.
set_mode scan_shift
set scan_net [[$block findBTerm scan_clk] getNet]
set repeaters [list $scan_net]
while {[llength $repeaters]} {
  set net [lindex $repeaters 0]
  set repeaters [lrange $repeaters 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set output [[$inst findITerm Y] getNet]
      set loads [loads_of $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach load $loads {
        $load connect $scan_net
      }
      lappend repeaters $scan_net
      break
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -no_insertion_delay \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$skew_limit
set_propagated_clock [all_clocks]

# scan clock balance
# The partitions take scan_clk at their pins and the top's registers behind the test
# muxes, so the tree above balances only the pins. Scan ports are timed against the
# top's mean register arrival, and the partitions' registers sit well behind their pins,
# so each test mux input is delayed by a chain of buffers until the registers behind it
# come level with the partitions' mean arrival.
estimate_parasitics -placement
set scene scan_shift_slow
set partition_arrivals {}
foreach entry $partitions {
  set pin [clock_arrival $scene scan_clk [get_pins [[lindex $entry 2] getName]/scan_clk]]
  lappend partition_arrivals [expr {[tcl::mathop::+ {*}$pin] / 2.0 + [partition_mean scan_shift slow]}]
}
set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals] + $scan_balance_offset}]
foreach root [list $fabric_clock_root $ring_clock_root] {
  set mux [[$block findITerm $root] getInst]
  set registers [dict get [clock_network [driven_net $root]] registers]
  lassign [$mux getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  while {1} {
    lassign [arrival_summary $scene scan_clk $registers] count mean
    if {$mean >= $target - $scan_balance_step / 2 || $stages >= $scan_balance_limit} {
      break
    }
    insert_buffer -buffer_cell $scan_balance_buffer -load_pins [get_pins [$mux getName]/B1] -location $location \
      -buffer_name scan_balance -net_name scan_balance
    estimate_parasitics -placement
    incr stages
  }
  puts [format "scan clock at %s: %d buffers, registers at %.1f ps against the partitions' %.1f ps" \
    [$mux getName] $stages $mean $target]
}
set_mode [lindex $modes 0]

# clock nets typed as clocks
# Nets made by buffer insertion are signal nets, and the estimate prices those on the
# signal layers' mean, about twice the resistance of the clock layers that the router
# gives them. The SRAM write clocks' nets then took 95 ps at FF in the repair's estimate
# against 49 ps once routed, and hold repair delayed every write pin.
set clock_roots [list [driven_net $fabric_clock_root] [driven_net $ring_clock_root]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {fclk rclk scan_clk} || [string match pclk_* [$bterm getName]]} {
    lappend clock_roots [$bterm getNet]
  }
}
set clock_roots [concat $clock_roots [dict values $write_nets]]
set typed 0
foreach root $clock_roots {
  foreach net [dict get [clock_network $root] nets] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr typed
    }
  }
}
puts "clock nets typed as clocks: $typed"

# legalize
detailed_placement
global_connect
check_placement -verbose

# results
write_db $results/cts.odb
write_def $results/cts.def
estimate_parasitics -placement
write_clock_report $reports/cts_clocks.txt [lindex $modes 0] slow $write_nets
report_clock_skew -scene [lindex $modes 0]_slow > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt
