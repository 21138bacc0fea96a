source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/modes.tcl
set stage $::env(GAP_STAGE)
set spef_dir $::env(GAP_SPEF_DIR)
set corner $::env(GAP_CORNER)
set out_name $::env(GAP_OUT)
set window 40.0

# hold slack of every endpoint below the window, by scene
proc endpoint_slacks {scenes limit} {
  set found [dict create]
  foreach scene $scenes {
    dict set found $scene {}
    with_output_to_variable text [list report_checks -scenes $scene -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit -format end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
          -> name cell required actual slack]} {
        dict set found $scene $name $slack
      }
    }
  }
  return $found
}

# the routed design with the repair's estimate, then with sign-off's extraction
read_db $results/$stage.odb
read_corner_libs [corner_libs $corner]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_built_modes $modes [list $corner]
estimate_parasitics -placement
set scenes [lmap mode $modes {string cat ${mode}_$corner}]
set estimated [endpoint_slacks $scenes $window]

set spef $spef_dir
if {[file isdirectory $spef_dir]} {
  set spef [file join $spef_dir [dict get {slow SS typical TT fast FF} $corner].spef]
}
if {![file exists $spef]} {
  error "no sign-off parasitics $spef"
}
read_spef $spef
set extracted [endpoint_slacks $scenes 1000.0]

# the route stage's slacks on global routes, where it wrote them
set routed [dict create]
set routed_file $reports/route_hold_ends.tsv
if {[file exists $routed_file]} {
  set handle [open $routed_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] scene name slack
    if {$scene in $scenes} {
      dict set routed $scene $name $slack
    }
  }
  close $handle
}

# gap: estimated slack less extracted slack, positive where the estimate is optimistic
set handle [open $out_name w]
puts $handle "hold slack at $corner on the $stage database, the flow's estimates against the extraction in $spef"
puts $handle "endpoints whose estimated slack is below $window ps; gap = estimated less extracted (ps), positive where the estimate is optimistic"
puts $handle ""
foreach {title source} [list "placement estimate" $estimated "global routes of the route stage" $routed] {
puts $handle ""
puts $handle "$title against extraction"
puts $handle [format "%-20s %-24s %7s %8s %8s %8s %8s %8s" scene class pins mean p1 median p99 max]
foreach scene $scenes {
  if {![dict exists $source $scene]} {
    continue
  }
  set classes [dict create]
  dict for {name slack} [dict get $source $scene] {
    if {![dict exists $extracted $scene $name]} {
      error "$scene: $name has no extracted slack"
    }
    set class [expr {[string match */SI $name] ? "scan input" :
      ([string match *wdata_in* $name] || [string match *addr_in* $name] || [string match *en_in* $name]) ? "SRAM pin" :
      ([string first / $name] < 0) ? "output port" : "other"}]
    dict lappend classes $class [expr {$slack - [dict get $extracted $scene $name]}]
    dict lappend classes all [expr {$slack - [dict get $extracted $scene $name]}]
  }
  foreach class {all "SRAM pin" other "scan input" "output port"} {
    if {![dict exists $classes $class]} {
      continue
    }
    set gaps [lsort -real [dict get $classes $class]]
    set count [llength $gaps]
    puts $handle [format "%-20s %-24s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $scene $class $count \
      [expr {[tcl::mathop::+ {*}$gaps] / $count}] [lindex $gaps [expr {$count / 100}]] \
      [lindex $gaps [expr {$count / 2}]] [lindex $gaps [expr {$count * 99 / 100}]] [lindex $gaps end]]
  }
}
}
close $handle
