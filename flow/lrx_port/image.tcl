read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# placed cells
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    gui::highlight_inst [$inst getName] 7
  }
}

# clock nets
# Nets from the clock pins through the mux and the tree's buffers are drawn. The last
# nets, to the registers, are left out, because they would cover the cells.
set tree_nets 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaf_nets
  } else {
    gui::highlight_net [$net getName] 1
    incr tree_nets
  }
}
puts "clock nets highlighted: $tree_nets in the tree, $leaf_nets to the registers left out"
if {$tree_nets == 0} {
  error "no clock net in $::env(IMAGE_DEF)"
}

# The picture needs an area in the window that the GUI opens in batch.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_OUT)
