source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl
source $flow_dir/hold_ends.tcl

# design
read_db $results/scan_order.odb
read_corner_libs [corner_libs slow]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# fclk trunk and taps in the low threshold voltage
# The swap comes before repair, so that hold is repaired on the clocks as they will be.
# Made after the route, it moved every fclk register 37 ps earlier at FF and left scan
# inputs behind fabric flip-flops short of hold. The new master must have the old one's
# size and pins. The trunk is kept from repairs, and is released only for the swap.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set chosen 0
  foreach pattern $fast_clock_cells {
    if {[string match $pattern $name]} {
      set chosen 1
    }
  }
  if {!$chosen} {
    continue
  }
  set master [$inst getMaster]
  if {![regsub {_[A-Z]+$} [$master getName] $fast_flavor new_name]} {
    error "$name: no flavor in [$master getName]"
  }
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "$name: no master $new_name"
  }
  if {[$new_master getWidth] != [$master getWidth] || [$new_master getHeight] != [$master getHeight]} {
    error "$name: $new_name differs in size from [$master getName]"
  }
  foreach mterm [$master getMTerms] {
    if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
      error "$name: $new_name has no pin [$mterm getName]"
    }
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $new_master]} {
    error "$name: swap to $new_name refused"
  }
  $inst setDoNotTouch $kept
  lappend swapped "$name $new_name"
}
if {![llength $swapped]} {
  error "no cell matches $fast_clock_cells"
}
puts "fclk cells swapped: [llength $swapped]"
foreach entry $swapped {
  puts "  $entry"
}

# clock networks kept
# The trees are built by hand or by the tree builder with a skew limit; repairs leave
# every cell and net on them as they are.
set clock_cells {}
set clock_nets {}
set roots [list [driven_net $fabric_clock_root] [driven_net $ring_clock_root]]
foreach name {fclk rclk scan_clk} {
  lappend roots [[$block findBTerm $name] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend roots [[$inst findITerm $write_clock_pin] getNet]
  }
}
foreach root $roots {
  foreach net [dict get [clock_network $root] nets] {
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
        lappend clock_cells [$inst getName]
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets [lsort -unique $clock_nets]]
puts "clock networks: [llength $clock_cells] cells and [llength [lsort -unique $clock_nets]] nets kept"

# constraints after the tree
estimate_parasitics -placement
read_built_modes $modes $repair_corners
estimate_parasitics -placement
report_scenes $modes $repair_corners $reports/repair_before.txt

# port buffers
# Every port that meets logic or a partition pin gets a buffer of its own, in the
# rows below the partitions for the ports of the south edge.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $static_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![is_repeater $master]} {
      set logic 1
    }
  }
  if {!$logic || [llength [$net getITerms]] == 0} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_buffer
  }
  incr buffered
}
puts "port buffers: $buffered ports buffered"
if {$buffered} {
  set_dont_touch [get_cells port_buffer*]
}

# setup, then hold in every mode at both corners
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {"repair" in $hold_repair_stages} {
  unset_dont_use $hold_cells
  pad_hold_ends [scene_names $modes $repair_corners] [scene_names $modes slow] $hold_margin $hold_setup_room $hold_end_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
  set_dont_use $hold_cells
}

# legalize
detailed_placement
global_connect
check_placement -verbose

# results
write_db $results/repair.odb
write_def $results/repair.def
estimate_parasitics -placement
report_scenes $modes $repair_corners $reports/repair_after.txt
foreach corner $repair_corners {
  foreach mode $modes {
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 5 -format end > $reports/repair_${mode}_${corner}_setup.txt
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -format end > $reports/repair_${mode}_${corner}_hold.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits.txt
report_design_area > $reports/repair_area.txt
report_cell_usage -verbose > $reports/repair_cells.txt
