source [file join [file dirname [info script]] settings.tcl]
set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
read_def $results/$stage.def
set block [ord::get_db_block]

# placed cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    gui::highlight_inst [$inst getName] 5
  }
}

# clock nets
# The fclk trunk, from the pin through the test mux to the taps over the port columns,
# is drawn in one colour and the clock nets between buffers and gates below it in
# another. The last nets, to the registers and SRAMs, are left out, because they
# would cover the cells. Highlights are drawn only when the tool runs with its GUI.
set trunk_nets [list [[$block findBTerm $fabric_clock_port] getNet]]
set root [$block findITerm $fabric_clock_root]
if {$root ne "NULL" && [$root getNet] ne "NULL"} {
  lappend trunk_nets [$root getNet]
}
foreach net [$block getNets] {
  if {[regexp {^fclk_(trunk|tap)} [$net getName]]} {
    lappend trunk_nets $net
  }
}
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $trunk_nets} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF|fakeregfile_|lrx_port)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    gui::highlight_net [$net getName] 7
    incr tree_nets
  }
}
foreach net $trunk_nets {
  gui::highlight_net [$net getName] 1
}

# The trunk's wire is thinner than a pixel, so a ruler marks it from the first tap to
# the last. The viewer adds the ruler's length to its label.
set taps {}
foreach inst [$block getInsts] {
  if {[string match fclk_tap* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $taps]} {
  set xs [lmap {x y} $taps {set x}]
  set y [lindex $taps 1]
  gui::add_ruler [tcl::mathfunc::min {*}$xs] $y [tcl::mathfunc::max {*}$xs] $y "fclk trunk, first to last tap, um" fclk_trunk 0
}
puts "clock nets highlighted: [llength $trunk_nets] on the fclk trunk, $tree_nets below it"

# bands named at the west edge
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
if {[llength $rows]} {
  set sram_top [ord::dbu_to_microns [tcl::mathfunc::max {*}$rows]]
  set sram_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}$rows]]
  set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  add_label -position [list 24 [expr {($sram_top + $die_top) / 2 + 4}]] -color white -size 11 "egress band"
  add_label -position [list 24 [expr {($sram_top + $sram_bottom) / 2}]] -color white -size 11 "SRAM row"
}

# cells and blocks over the clock nets, signal wires, supply straps and fill hidden
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set image $results/$stage.png
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution $resolution -area $area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $image
