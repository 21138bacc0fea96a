proc driven_net {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  return [$iterm getNet]
}

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_repeater {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Walks a clock network from its root net through repeaters and clock gates. Returns a
# dict with the register clock pins, the macro clock pins, the gates' clock pins and
# the nets passed.
proc clock_network {root_net} {
  set found [dict create registers {} macros {} gates {} nets {}]
  set nets [list $root_net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend found nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend found macros $iterm
      } elseif {[is_clock_gate $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend found gates $iterm
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        dict lappend found registers $iterm
      }
    }
  }
  return $found
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# early and late rising arrival of a clock at a pin in a scene; empty if it has none
proc clock_arrival {scene clock pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# count, mean of early and late, spread of those means, earliest early and latest late
proc arrival_summary {scene clock iterms} {
  set middles {}
  set earliest ""
  set latest ""
  foreach iterm $iterms {
    set times [clock_arrival $scene $clock [get_pins [iterm_name $iterm]]]
    if {![llength $times]} {
      continue
    }
    lassign $times early late
    lappend middles [expr {($early + $late) / 2.0}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  if {![llength $middles]} {
    return [list 0 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  return [list [llength $middles] $mean $spread $earliest $latest]
}

# mean register arrival of the port clock inside the partition, from the arrivals that
# its routed run wrote at each corner
proc partition_mean {mode corner} {
  set file_name [file join $::partition_reports final_arrivals_${mode}_$corner.tsv]
  if {![file exists $file_name]} {
    return ""
  }
  set handle [open $file_name]
  gets $handle
  set total 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] clock domain pin early late
    if {$domain eq "port"} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  close $handle
  return [expr {$count ? $total / $count : ""}]
}

# Arrivals of the fabric and ring clocks at the top's registers, and of each port clock
# at its write stage and SRAM write clocks against the partition's registers.
proc write_clock_report {file_name mode corner write_roots} {
  set block [ord::get_db_block]
  set side [dict get {rate_a a rate_b b} $mode]
  set out [open $file_name w]
  puts $out [format "%-10s %-9s %-16s %6s %8s %8s %8s %8s" mode clock sinks count mean spread earliest latest]
  foreach {clock root} [list fclk $::fabric_clock_root rclk $::ring_clock_root] {
    set network [clock_network [driven_net $root]]
    foreach kind {registers macros} {
      lassign [arrival_summary ${mode}_$corner $clock [dict get $network $kind]] count mean spread earliest latest
      puts $out [format "%-10s %-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock $kind $count $mean $spread $earliest $latest]
    }
  }
  dict for {k root_net} $write_roots {
    set clock pclk_$side$k
    set partition [$block findInst u_port$k]
    set network [clock_network [[$partition findITerm $::write_clock_pin] getNet]]
    lassign [arrival_summary ${mode}_$corner $clock [dict get $network registers]] count mean spread earliest latest
    puts $out [format "%-10s %-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock "write stage" $count $mean $spread $earliest $latest]
    set register_mean $mean
    lassign [arrival_summary ${mode}_$corner $clock [dict get $network macros]] count mean spread earliest latest
    puts $out [format "%-10s %-9s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $mode $clock "SRAM wclk" $count $mean $spread $earliest $latest]
    set sram_mean $mean
    set inside [partition_mean $mode $corner]
    set pin [clock_arrival ${mode}_$corner $clock [get_pins u_port$k/pclk_$side]]
    if {$inside ne "" && [llength $pin]} {
      set partition_arrival [expr {[tcl::mathop::+ {*}$pin] / 2.0 + $inside}]
      puts $out [format "%-10s %-9s %-16s %6s %8.1f   write stage %+.1f ps, SRAM wclk %+.1f ps from it" $mode $clock "partition" - \
        $partition_arrival [expr {$register_mean - $partition_arrival}] [expr {$sram_mean - $partition_arrival}]]
    }
  }
  close $out
  set handle [open $file_name]
  puts [read $handle]
  close $handle
}
