source [file join [file dirname [info script]] settings.tcl]

# design
read_db $results/place.odb
foreach lib [concat $slow_libs $partition_libs] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $::env(TOP_MODE)
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# fabric, ring and port clock roots
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# write clock trees
# The partition hands out qw_clk shortly ahead of the mean arrival at its own registers,
# and a stock tree of three levels with the clock gate behind it would put the write
# stage far behind them. The write stage is clocked through one level instead: its clock
# gate is copied for each cluster of gated registers, a buffer drives each cluster of the
# others, and one root buffer drives them all.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# pins in clusters of at most size, column by column and upwards in each column
proc clusters {iterms size} {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list [expr {$x / [ord::microns_to_dbu $::write_column_width]}] $y $iterm]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set count [expr {([llength $ordered] + $size - 1) / $size}]
  set step [expr {([llength $ordered] + $count - 1) / $count}]
  set found {}
  for {set first 0} {$first < [llength $ordered]} {incr first $step} {
    lappend found [lrange $ordered $first [expr {$first + $step - 1}]]
  }
  return $found
}

proc middle_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc buffer_sinks {iterms cell name} {
  set pins [get_pins [lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  set location [lmap value [middle_of $iterms] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $write_gate_cell]
foreach partition [get_cells -filter "ref_name == $partition_master" *] {
  set name [get_full_name $partition]
  set k [string range $name [string length u_port] end]
  set write_net [[$block findITerm $name/qw_clk] getNet]
  set gate [$block findInst u_queue$k.u_write_stage.u_data_gate.u_cell]
  $gate swapMaster $gate_master

  set index 0
  foreach members [lrange [clusters [sinks_of [[$gate findITerm GCLK] getNet]] $write_cluster_size] 1 end] {
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_[incr index]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$copy getName]_clk]
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[middle_of $members]
    $copy setPlacementStatus PLACED
  }

  set others {}
  foreach iterm [sinks_of $write_net] {
    if {[[$iterm getInst] getMaster] ne $gate_master} {
      lappend others $iterm
    }
  }
  set index 0
  foreach members [clusters $others $write_cluster_size] {
    buffer_sinks $members $write_leaf_buffer write_clock${k}_[incr index]
  }
  buffer_sinks [sinks_of $write_net] $write_root_buffer write_clock${k}_root
}
detailed_placement

# port budgets against the tree
# Read again with the tree built, the constraints count the port budgets from the mean
# clock arrival at the top's registers, found with the placement estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

# results
write_db $results/cts.odb
write_def $results/cts.def
