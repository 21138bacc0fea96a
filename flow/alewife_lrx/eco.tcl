source [file join [file dirname [info script]] settings.tcl]

# design
read_db $results/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# fclk trunk and taps in the low threshold voltage
# The new master must have the old one's size and pins, so that no wire moves. The
# trunk is kept from repairs, and is released only for the swap.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set chosen 0
  foreach pattern $eco_fast_clock_cells {
    if {[string match $pattern $name]} {
      set chosen 1
    }
  }
  if {!$chosen} {
    continue
  }
  set master [$inst getMaster]
  if {![regsub {_[A-Z]+$} [$master getName] $eco_fast_flavor new_name]} {
    error "$name: no flavor in [$master getName]"
  }
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "$name: no master $new_name"
  }
  if {[$new_master getWidth] != [$master getWidth] || [$new_master getHeight] != [$master getHeight]} {
    error "$name: $new_name differs in size from [$master getName]"
  }
  foreach mterm [$master getMTerms] {
    if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
      error "$name: $new_name has no pin [$mterm getName]"
    }
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $new_master]} {
    error "$name: swap to $new_name refused"
  }
  $inst setDoNotTouch $kept
  lappend swapped "$name $new_name"
}
if {![llength $swapped]} {
  error "no cell matches $eco_fast_clock_cells"
}
puts "fclk cells swapped: [llength $swapped]"
foreach entry $swapped {
  puts "  $entry"
}

# results
write_db $results/eco.odb
write_def $results/eco.def
