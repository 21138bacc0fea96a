# constraints of every mode, each timed at each corner in a scene named MODE_CORNER;
# corners holds pairs of a name and its Liberty files, which the session has read
proc read_modes {modes corners {spef ""}} {
  foreach mode $modes {
    if {$mode ni [get_modes]} {
      set ::env(SIGNOFF_MODE) $mode
      read_sdc -mode $mode $::env(TOP_SDC)
    }
  }
  foreach {corner libs} $corners {
    foreach mode $modes {
      if {$spef eq ""} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs
      } else {
        define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $spef
      }
    }
  }
  set_mode [lindex $modes 0]
}

# Liberty files of the kit and of the partition's view at a corner
proc corner_libs {corner} {
  set libs $::env(KIT_[string toupper $corner]_LIBS)
  set view [file join $::partition_views lrx_port_$corner.lib]
  if {[file exists $view]} {
    lappend libs $view
  } elseif {$corner eq "slow"} {
    set libs [concat $libs $::partition_libs]
  }
  return $libs
}

proc read_corner_libs {libs} {
  set read {}
  foreach lib [get_libs *] {
    lappend read [get_property $lib filename]
  }
  foreach lib $libs {
    if {$lib ni $read} {
      read_liberty $lib
    }
  }
}

# Once the tree is built, every mode's constraints are read again at the named corners,
# with clocks propagated. Parasitics must be in place, as the port budgets count from
# the mean clock arrival at the registers.
proc read_built_modes {modes corner_names {spef ""}} {
  set ::clock_tree_built 1
  set corners {}
  foreach corner $corner_names {
    set libs [corner_libs $corner]
    read_corner_libs $libs
    lappend corners $corner $libs
  }
  read_modes $modes $corners $spef
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# worst slack and count of failing ends in a scene: max for setup, min for hold
proc scene_slack {scene side} {
  set worst ""
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end]
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 100000 -slack_max 0 -format end]
  return [list $worst [regexp -all -line {\(VIOLATED\)\s*$} $text]]
}

proc report_scenes {modes corners file_name} {
  set handle [open $file_name w]
  puts $handle [format "%-22s %12s %8s %12s %8s" scene "setup (ps)" failing "hold (ps)" failing]
  foreach corner $corners {
    foreach mode $modes {
      set scene ${mode}_$corner
      lassign [scene_slack $scene max] setup setup_failing
      lassign [scene_slack $scene min] hold hold_failing
      puts $handle [format "%-22s %12s %8s %12s %8s" $scene $setup $setup_failing $hold $hold_failing]
    }
  }
  close $handle
  set handle [open $file_name]
  puts [read $handle]
  close $handle
}
