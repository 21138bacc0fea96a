proc text_of {command} {
  with_output_to_variable text $command
  return $text
}

# rising arrival {early late} of a clock at a pin, in ps
proc rise_arrival {clock pin} {
  set text [text_of [list report_arrival -digits 1 $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc middle {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

# delay of each edge through a cell arc, as {edge delay ...}
proc arc_delays {from to} {
  set text [text_of [list report_dcalc -from $from -to $to -digits 1]]
  set found {}
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ ([\^v]) -> \S+ [\^v]} $line -> mark]} {
      set edge [dict get {^ rise v fall} $mark]
    } elseif {$edge ne "" && [regexp {^Delay = (-?[0-9.]+)} $line -> delay]} {
      dict set found $edge $delay
      set edge ""
    }
  }
  return $found
}

# min and max clock tree path of a clock pin in a Liberty view, in the view's unit (ps)
proc view_tree_path {lib_file pin_name} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set next [string first "    pin(" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  set found {min {} max {}}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $block]
    if {$at >= 0 && [regexp {values\("([-0-9.eE]+)} [string range $block $at end] -> value]} {
      dict set found $side $value
    }
  }
  return $found
}

# mean register arrival of a partition clock in a mode, from the partition's clock report
proc reported_mean {report_file mode clock} {
  if {$report_file eq "" || ![file exists $report_file]} {
    return ""
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp "^$mode\\s+$clock\\s+port clock: .*mean (-?\[0-9.\]+) ps" $line -> mean]} {
      return $mean
    }
  }
  return ""
}

# the worst path, one line, with its slack
proc worst_line {side args} {
  set text [text_of [concat report_checks -path_delay $side -format end -digits 1 $args]]
  foreach line [split $text "\n"] {
    if {[regexp {\((MET|VIOLATED)\)} $line]} {
      return [string trim $line]
    }
  }
  return "no path"
}

proc write_budget_report {file_name mode k sdc_file} {
  set side [dict get {rate_a a rate_b b} $mode]
  set clock pclk_$side$k
  set partition u_port$k
  set write_stage "u_queue$k.u_write_stage."
  set pcs_inputs [concat [port_slice pcs_rx_data 256 $k] [port_slice pcs_rx_valid 1 $k] [port_slice pcs_rx_restart 1 $k]]
  set neighbor_inputs [concat [port_slice nbr_tag_valid 1 $k] [port_slice nbr_tag 8 $k]]
  set neighbor_outputs [concat [port_slice nbr_match_valid 2 $k] [port_slice nbr_match_tag 16 $k] \
                            [port_slice nbr_credit_slots 18 $k] [port_slice nbr_credit_restart 1 $k]]
  set names [lmap port [concat $pcs_inputs $neighbor_inputs $neighbor_outputs] { get_full_name $port }]

  # port delays as written out by the timer
  set handle [open $sdc_file]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> way port] && $port in $names} {
      lappend lines $line
    }
  }
  close $handle
  set referenced {}
  set references {}
  foreach line $lines {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      lappend referenced $line
      if {$pin ni $references} {
        lappend references $pin
      }
    }
  }

  set out [open $file_name w]
  puts $out "Port budgets of port $k in $mode, clock $clock"
  puts $out ""
  puts $out "Port delays as applied"
  puts $out "  [llength $referenced] of [llength $lines] set_input_delay and set_output_delay lines on the port's pcs_ and nbr_ pins carry -reference_pin"
  foreach port [list [lindex $names 0] [get_full_name [lindex $neighbor_inputs 0]] [get_full_name [lindex $neighbor_outputs 0]]] {
    foreach line $lines {
      if {[string first "\{$port\}\]" $line] >= 0} {
        puts $out "  $line"
      }
    }
  }

  puts $out ""
  set reference [lindex $references 0]
  set on_write_stage [expr {[llength $references] == 1 && [string match "$write_stage*" $reference]}]
  set reference_arrival {}
  if {$reference ne ""} {
    set reference_arrival [rise_arrival $clock [get_pins $reference]]
    puts $out "Reference pin $reference"
    puts $out [format "  clock arrival %.1f early, %.1f late, %.1f mean (ps)" {*}$reference_arrival [middle $reference_arrival]]
    puts $out [format "  mean arrival of %s at the top's registers %.1f ps" $clock [mean_clock_arrival $clock]]
  } else {
    puts $out "No reference pin: the port delays count from the ideal clock edge"
  }

  puts $out ""
  puts $out "Partition view"
  set arcs [arc_delays [get_pins $partition/pclk_$side] [get_pins $partition/qw_clk]]
  puts $out [format "  %s/pclk_%s -> qw_clk arc %.1f ps rising, %.1f ps falling" $partition $side \
    [dict get $arcs rise] [dict get $arcs fall]]
  set pin_arrival [rise_arrival $clock [get_pins $partition/pclk_$side]]
  puts $out [format "  clock arrival at %s/pclk_%s %.1f early, %.1f late (ps)" $partition $side {*}$pin_arrival]
  set tree [view_tree_path [lindex $::partition_libs 0] pclk_$side]
  set insertion ""
  if {[dict get $tree max] ne ""} {
    set insertion [middle [list [dict get $tree min] [dict get $tree max]]]
    puts $out [format "  clock tree path in the view %.1f min, %.1f max (ps)" [dict get $tree min] [dict get $tree max]]
  }
  set mean [reported_mean $::partition_clocks $mode pclk_$side]
  if {$mean ne ""} {
    set insertion $mean
    puts $out [format "  mean register arrival in the partition's clock report %.1f ps (%s)" $mean $::partition_clocks]
  }
  set partition_arrival {}
  if {$insertion ne ""} {
    set partition_arrival [expr {[middle $pin_arrival] + $insertion}]
    puts $out [format "  partition registers' arrival %.1f ps (pin arrival plus %.1f ps inside)" $partition_arrival $insertion]
  }

  puts $out ""
  puts $out "Worst paths (endpoint, required, arrival, slack in ps)"
  puts $out "  pcs_ input setup   [worst_line max -from $pcs_inputs]"
  puts $out "  pcs_ input hold    [worst_line min -from $pcs_inputs]"
  puts $out "  nbr_ input setup   [worst_line max -from $neighbor_inputs]"
  puts $out "  nbr_ input hold    [worst_line min -from $neighbor_inputs]"
  puts $out "  nbr_ output setup  [worst_line max -to $neighbor_outputs]"
  puts $out "  nbr_ output hold   [worst_line min -to $neighbor_outputs]"
  puts $out ""
  puts $out [text_of [list report_checks -path_delay max -from $pcs_inputs -fields {slew cap} -digits 1]]
  puts $out [text_of [list report_checks -path_delay max -to $neighbor_outputs -fields {slew cap} -digits 1]]

  puts $out "Verdict"
  set measured [expr {$on_write_stage && [llength $referenced] == [llength $lines]}]
  puts $out "  budgets counted from the write stage's clock arrival: [expr {$measured ? "yes" : "no"}]"
  set close 0
  if {[llength $reference_arrival] && $partition_arrival ne ""} {
    set offset [expr {[middle $reference_arrival] - $partition_arrival}]
    set close [expr {abs($offset) <= 100.0}]
    puts $out [format "  write stage arrival less the partition registers' arrival %.1f ps (at most 100 ps either way): %s" \
      $offset [expr {$close ? "within" : "outside"}]]
  } else {
    puts $out "  write stage against the partition registers: not measured"
  }
  puts $out "  R7 [expr {$measured && $close ? "holds" : "does not hold"}] in $mode"
  close $out
}
