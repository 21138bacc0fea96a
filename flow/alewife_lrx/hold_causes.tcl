source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl
set stage $::env(CAUSES_STAGE)
set out_name $::env(CAUSES_OUT)

# design as the hold repair sees it
read_db $results/$stage.odb
read_corner_libs [corner_libs slow]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_built_modes $modes $repair_corners
estimate_parasitics -placement

# class of a hold endpoint from its pin and cell
proc endpoint_class {name cell} {
  if {$cell eq "output"} {
    return "output port"
  }
  if {$cell eq $::sram_master} {
    set pin [lindex [split $name /] end]
    if {[string match wdata_in* $pin]} {
      return "SRAM wdata_in"
    }
    return "SRAM address and enable"
  }
  if {[string match */SI $name]} {
    return "flip-flop scan input"
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  return "flip-flop data input"
}

# every endpoint below the repair margin, by class
proc hold_endpoints {scene limit} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -format end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
        -> name cell required actual slack]} {
      dict lappend found [endpoint_class $name $cell] [list $slack $name]
    }
  }
  return $found
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

set handle [open $out_name w]
set classes {"SRAM wdata_in" "SRAM address and enable" "flip-flop data input" "flip-flop scan input" "output port" "clock gate"}
puts $handle "hold endpoints after the $stage stage, slack below the repair margin of $hold_margin ps"
puts $handle "need: margin less slack, the delay that repair must add at the pin (ps)"
puts $handle ""
puts $handle [format "%-20s %-24s %7s %9s %9s %11s %11s" scene class pins worst median "need mean" "need worst"]
set details {}
foreach corner $repair_corners {
  foreach mode $modes {
    set scene ${mode}_$corner
    set found [hold_endpoints $scene $hold_margin]
    foreach class $classes {
      if {![dict exists $found $class]} {
        puts $handle [format "%-20s %-24s %7d" $scene $class 0]
        continue
      }
      set entries [lsort -real -index 0 [dict get $found $class]]
      set slacks [lmap entry $entries {lindex $entry 0}]
      set median [lindex $slacks [expr {[llength $slacks] / 2}]]
      set need [expr {$hold_margin * [llength $slacks] - [tcl::mathop::+ {*}$slacks]}]
      puts $handle [format "%-20s %-24s %7d %9.1f %9.1f %11.1f %11.1f" $scene $class [llength $slacks] \
        [lindex $slacks 0] $median [expr {$need / [llength $slacks]}] [expr {$hold_margin - [lindex $slacks 0]}]]
      if {$mode ne "rate_b"} {
        lappend details $scene $class worst [lindex $entries 0 1] [lindex $entries 0 0]
        set middle [lindex $entries [expr {[llength $entries] / 2}]]
        lappend details $scene $class median [lindex $middle 1] [lindex $middle 0]
      }
    }
  }
}

# the worst and the median path of each class
foreach {scene class which name slack} $details {
  puts $handle ""
  puts $handle "== $scene, $class, $which endpoint ($slack ps)"
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min -to [endpoint_object $name] \
    -format full_clock -digits 1]
  puts $handle $text
}
close $handle
