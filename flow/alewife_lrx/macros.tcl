set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Walk from an input pin back to the partition pin that drives it, through
# buffers, inverters, clock gates and flip-flops.
proc partition_driver {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::partition_master} {
      return $driver
    }
    foreach input {D A CLK} {
      set next [$inst findITerm $input]
      if {$next ne "NULL"} {
        return [partition_driver $next [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# port index of each partition
# A partition's index is that of the top bus bits wired straight to its pins:
# pcs_rx_data[K*256+i] reaches u_portK, whatever the instance is called.
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set partitions [dict create]
foreach inst [instances_of $partition_master] {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        set per_port [expr {[dict get $bus_width $bus] / 8}]
        if {[dict get $bus_width $bus] % 8 == 0} {
          dict incr votes [expr {$bit / $per_port}]
        }
      }
    }
  }
  set index [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  if {$index eq "" || [dict exists $partitions $index]} {
    error "no port index found for [$inst getName]"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "expected 8 partitions, found [dict size $partitions]"
}

# partitions abreast along the south edge
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set partition_y [expr {$core_y + $port_row_band}]
set partition_x0 [expr {$core_x + [snap_down [expr {($partition_pitch - $partition_width) / 2}] $track_pitch]}]
set placement [open $reports/macros.txt w]
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $partitions $k]
  set x [expr {$partition_x0 + $k * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts $placement [format "%-40s %9.3f %9.3f R0" [$inst getName] $x $partition_y]
}

# SRAMs by port
# An SRAM belongs to the partition whose qw_clk reaches its write clock. Within a
# port, the SRAMs go west to east in the order of the partition pins that feed
# their write data, so that the data fan-out from the partition's north edge
# does not cross.
set srams [dict create]
foreach inst [instances_of $sram_master] {
  set driver [partition_driver [$inst findITerm wclk]]
  if {$driver eq ""} {
    error "[$inst getName]: no partition drives its write clock"
  }
  set owner [$driver getInst]
  set k [lindex [dict filter $partitions value $owner] 0]
  set data_driver [partition_driver [$inst findITerm {wdata_in[0]}]]
  set order [expr {$data_driver eq "" ? 0 : [lindex [pin_center $data_driver] 0]}]
  dict lappend srams $k [list $order [$inst getName]]
}

# SRAM quads
# Each quad is two facing pairs. The west SRAM of a pair is mirrored (MY) so that
# both pin edges face the logic channel between them, and the backs of the pairs
# meet in the middle. The pin edge of a mirrored SRAM sits half a pitch off the
# track grid, so the channel is an odd number of half pitches.
for {set k 0} {$k < 8} {incr k} {
  set members [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $srams $k]]]
  if {[llength $members] != 4} {
    error "port $k has [llength $members] SRAMs"
  }
  set partition_left [expr {$partition_x0 + $k * $partition_pitch}]
  set x [expr {$partition_left + ($partition_width - $quad_width) / 2}]
  set east_edge [expr {[snap_up [expr {$x + $sram_width}] $track_pitch] + $track_pitch / 2}]
  set positions {}
  foreach pair {0 1} {
    set west_x [expr {$east_edge - $sram_width}]
    set east_x [expr {$east_edge + $logic_channel}]
    lappend positions [list $west_x MY] [list $east_x R0]
    set east_edge [expr {[snap_up [expr {$east_x + 2 * $sram_width}] $track_pitch] + $track_pitch / 2}]
  }
  foreach member $members position $positions {
    lassign $position x orientation
    set name [lindex $member 1]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts $placement [format "%-40s %9.3f %9.3f %s" $name $x $sram_y $orientation]
  }
}
close $placement

set outline [open $reports/outline.txt a]
puts $outline [format "SRAM row at y %.3f um, %.3f um above the partitions; quad %.3f um wide, logic channel %.3f um" \
  $sram_y [expr {$sram_y - $partition_y - $partition_height}] $quad_width $logic_channel]
close $outline
