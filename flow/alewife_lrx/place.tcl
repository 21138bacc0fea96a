source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl

# design
read_db $results/scan_swap.odb
foreach lib [concat $slow_libs $partition_libs] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $::env(TOP_MODE)
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port logic in its own column
# The write stage, SRAM wrapper and read side of port K are placed in the column
# of partition K, from the SRAM row to the north edge. The regions act as fences
# on the other cells, so they leave the rows between the partitions and the SRAM
# row free for the ring node and the resets, and they are taken off again after
# global placement, so that repair buffers are legalized where they are needed.
set core [$block getCoreArea]
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set pitch [expr {([lindex $partitions end 0] - [lindex $partitions 0 0]) / ([llength $partitions] - 1)}]
set groups [dict create]
set k 0
foreach partition $partitions {
  lassign $partition left right
  set half_channel [expr {($pitch - ($right - $left)) / 2}]
  set region [odb::dbRegion_create $block port_column$k]
  odb::dbBox_create $region [expr {max($left - $half_channel, [$core xMin])}] $sram_bottom \
    [expr {min($right + $half_channel, [$core xMax])}] [$core yMax]
  dict set groups $k [odb::dbGroup_create $region port_column$k]
  incr k
}
set grouped 0
foreach inst [$block getInsts] {
  if {[regexp $port_logic_pattern [$inst getName] -> k] && [dict exists $groups $k]
      && ![[$inst getMaster] isBlock]} {
    [dict get $groups $k] addInst $inst
    incr grouped
  }
}
puts "port columns: $grouped cells in [dict size $groups] regions"

# global and detailed placement
global_placement -timing_driven -density $place_density
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# shared tie cells
# Synthesis leaves one tie cell of each kind for the whole top, and repair would give
# every tied pin its own, over 2,000 of them along the SRAMs' mask pins. Instead the tied
# pins are grouped by place, a group in a strip of the given width and at most the given
# count of pins within the given span, and each group gets one tie cell in its middle.
# The nets are kept from repair, so that it does not split them again.
proc share_ties {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set old_cells {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend old_cells $inst
      foreach iterm [[[lindex [$inst getITerms] 0] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
  }
  foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set step [ord::microns_to_dbu $::tie_span]
  set keyed {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend keyed [list [expr {$x / $step}] $y $x $iterm]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item strip y x iterm
    if {[llength $group] && ([llength $group] >= $::tie_fanout || $strip != $group_strip || $y - $group_y > $step)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_strip $strip
      set group_y $y
    }
    lappend group [list $x $y $iterm]
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set index 0
  set nets {}
  foreach group $groups {
    set name tie_[string tolower [string range $master_name 3 4]][incr index]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    foreach entry $group {
      [lindex $entry 2] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend nets ${name}_net
  }
  puts "tie cells $master_name: [llength $loads] pins on [llength $groups] cells, [llength $old_cells] before"
  return $nets
}
set tie_nets {}
foreach master $tie_cells {
  lappend tie_nets {*}[share_ties $master]
}
set_dont_touch [get_nets $tie_nets]
estimate_parasitics -placement
repair_design
detailed_placement

# Legalizing can move repair buffers away from the long nets of the partitions' outputs,
# which once left 345 ps of slew against 320 ps at the last ring output, so slew is
# repaired again on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# limits
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# static IR drop
# Each SRAM counts 1.5 mW. The partitions' own power comes from their run later,
# and until then each counts the estimate in the settings. The top is fed along
# its M7 straps, which are its supply pins.
source flow/common/power.tcl
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  } elseif {$master eq $partition_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  }
}
set ir [open $reports/place_ir.txt w]
foreach net {VDD VSS} {
  foreach spacing [list 2.0 $bump_pitch] {
    set drop [supply_drop $net M7 $supply_voltage $spacing $reports/place_ir_${net}_$spacing]
    puts $ir [format "%s fed every %.0f um along the M7 straps: %.2f%% of %.2f V (limit %.1f%%)" \
      $net $spacing $drop $supply_voltage $ir_drop_limit]
  }
}
close $ir

# results
write_db $results/place.odb
write_def $results/place.def

# congestion, after the database is saved so that it holds no routes
file delete $reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
