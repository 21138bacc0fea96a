set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set placed [dict create]

proc place_at {bterm layer x y} {
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set ::placed [$bterm getName] 1
}

# pins facing the partitions
# A top pin wired straight to a pin on a partition's south edge goes just below
# it on the same track. So does a west pin wired to the westmost partition.
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $partitions $k]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [pin_center $iterm] x y
    set pin_box [$iterm getBBox]
    foreach bterm [$net getBTerms] {
      if {[dict exists $placed [$bterm getName]]} {
        continue
      }
      if {[$pin_box yMin] <= [$box yMin]} {
        place_at $bterm $pin_layer_vertical $x 0
      } elseif {$k == 0 && [$pin_box xMin] <= [$box xMin]} {
        place_at $bterm $pin_layer_horizontal 0 $y
      }
    }
  }
}

# egress pins above their own column
# Top buses carry the port index outermost, so bit i of a bus that is 8 * w wide
# belongs to port i / w.
set egress [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match eg_* $name] && [regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set k [expr {$bit / ([dict get $bus_width $bus] / 8)}]
    dict lappend egress $k $name
  }
}
dict for {k names} $egress {
  set inst [dict get $partitions $k]
  set box [$inst getBBox]
  set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set names [lsort -dictionary $names]
  set x [expr {$center - ([llength $names] - 1) * $egress_pin_pitch / 2}]
  foreach name $names {
    place_at [$block findBTerm $name] $pin_layer_vertical $x $die_top
    set x [expr {$x + $egress_pin_pitch}]
  }
}

# fabric clock at the middle of the north edge
place_at [$block findBTerm fclk] $pin_layer_vertical [expr {$die_right / 2}] $die_top

# ring, test and the rest on the west edge, beside the egress band
# The SRAMs block the layers below M5, so pins in front of the SRAM row sent every
# wire through the gap west of the first SRAM into the band above the partitions,
# where port 0's write data are buffered, and the router left markers there.
set rest {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend rest [$bterm getName]
  }
}
set sram_top [expr {$sram_y + $sram_height}]
set y [expr {$sram_top + ($core_top - $sram_top - [llength $rest] * $west_pin_pitch) / 2}]
set y [expr {round($y / $west_pin_pitch) * $west_pin_pitch}]
foreach name [lsort -dictionary $rest] {
  place_at [$block findBTerm $name] $pin_layer_horizontal 0 $y
  set y [expr {$y + $west_pin_pitch}]
}

set count [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] <= 0} {
      dict incr count south
    } elseif {[$box xMin] <= 0} {
      dict incr count west
    } elseif {[$box yMax] >= [$die yMax]} {
      dict incr count north
    } else {
      dict incr count east
    }
  }
}
set outline [open $reports/outline.txt a]
puts $outline "pins: $count"
close $outline
