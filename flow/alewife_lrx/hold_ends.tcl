# scenes of the modes at the corners
proc scene_names {modes corners} {
  set names {}
  foreach corner $corners {
    foreach mode $modes {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# hold ends below a slack, each with its worst slack over the given scenes
proc hold_ends {scenes limit} {
  set ends [dict create]
  foreach scene $scenes {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -format end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
        continue
      }
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# worst setup slack at each of the pins over the given scenes
proc setup_slacks {scenes pins} {
  set slacks [dict create]
  foreach scene $scenes {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay max \
      -to [get_pins $pins] -group_path_count 1000000 -endpoint_path_count 1 -format end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
        continue
      }
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}

# One delay cell at each end that misses the hold margin, the smallest that
# reaches it. The repair builds a delay from the smallest free cell and chains
# it, and at about 1,100 SRAM pins it refused a single larger cell that met
# both hold and setup there. Ends whose setup slack could not take the largest
# cell are left to the repair.
proc pad_hold_ends {hold_scenes setup_scenes margin setup_room sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ends [hold_ends $hold_scenes $margin]
  if {![dict size $ends]} {
    return 0
  }
  set setups [setup_slacks $setup_scenes [dict keys $ends]]
  set cells [dict create]
  foreach pin [dict keys $ends] {
    if {![dict exists $setups $pin] || [dict get $setups $pin] < $setup_room} {
      continue
    }
    if {[[[$block findITerm $pin] getNet] isDoNotTouch]} {
      continue
    }
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $pin] \
      -buffer_name hold_end -net_name hold_end_net
    set iterm [$block findITerm $pin]
    dict set cells $pin [[[$iterm getNet] getFirstOutput] getInst]
  }
  estimate_parasitics -placement
  foreach size [lrange $sizes 1 end] {
    set short [hold_ends $hold_scenes $margin]
    set master [$db findMaster $size]
    set grown 0
    dict for {pin inst} $cells {
      if {[dict exists $short $pin]} {
        $inst swapMaster $master
        incr grown
      }
    }
    estimate_parasitics -placement
    puts "hold ends: $grown cells grown to $size"
  }
  puts "hold ends: [dict size $cells] delay cells of [dict size $ends] ends below the margin"
  return [dict size $cells]
}
