source [file join [file dirname [info script]] settings.tcl]

# design
read_db $results/route.odb
set block [ord::get_db_block]

# fclk trunk and taps
# The repair stage gave them the low threshold voltage. Nothing is changed here, but the
# stage fails if a later stage has put another master in their place.
set checked 0
foreach inst [$block getInsts] {
  foreach pattern $fast_clock_cells {
    if {[string match $pattern [$inst getName]]} {
      if {![string match *$fast_flavor [[$inst getMaster] getName]]} {
        error "[$inst getName] is [[$inst getMaster] getName], not of the flavor $fast_flavor"
      }
      incr checked
    }
  }
}
if {!$checked} {
  error "no cell matches $fast_clock_cells"
}
puts "fclk cells of the flavor $fast_flavor: $checked"

# results
write_db $results/eco.odb
write_def $results/eco.def
