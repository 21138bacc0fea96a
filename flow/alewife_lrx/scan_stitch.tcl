source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl
source $flow_dir/clocks.tcl

# design
read_db $results/place.odb
foreach lib [concat $slow_libs $partition_libs] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $::env(TOP_MODE)
read_sdc $::env(TOP_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock domains of the scan flip-flops
# In the rate modes the kit's scan flip-flops keep a check on SI, so a chain runs
# through one domain at a time and changes domain only where the constraints bound
# the crossing: fclk to a port clock and back, and fclk to rclk.
set domain_of [dict create]
set roots [list fabric [driven_net $fabric_clock_root] ring [driven_net $ring_clock_root]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend roots [$inst getName] [[$inst findITerm $write_clock_pin] getNet]
  }
}
foreach {domain net} $roots {
  foreach iterm [dict get [clock_network $net] registers] {
    dict set domain_of [[$iterm getInst] getName] $domain
  }
}

# units: a flip-flop, or a synchronizer's first stage with its second stage behind it
set scan_insts [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_insts [$inst getName] $inst
  }
}
set second_stages {}
dict for {name inst} $scan_insts {
  if {[regexp $synchronizer_first_stage $name]} {
    set partner [regsub {stage1} $name stage2]
    if {![dict exists $scan_insts $partner]} {
      error "scan: no second stage for $name"
    }
    lappend second_stages $partner
  }
}
set units [dict create fabric {} ring {}]
set flop_count 0
dict for {name inst} $scan_insts {
  if {$name in $second_stages} {
    continue
  }
  if {![dict exists $domain_of $name]} {
    error "scan: $name is on none of the top's clock roots"
  }
  set members [list $inst]
  if {[regexp $synchronizer_first_stage $name]} {
    lappend members [dict get $scan_insts [regsub {stage1} $name stage2]]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain_of $name] [list $x $y $members]
  incr flop_count [llength $members]
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# strips of a given width from east to west, each swept alternately upwards and downwards
proc sweep {units strip_width} {
  set step [ord::microns_to_dbu $strip_width]
  set keyed {}
  foreach unit $units {
    set strip [expr {-([lindex $unit 0] / $step)}]
    set y [lindex $unit 1]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# whether a chain may go on from a flip-flop of one domain to one of another: the
# constraints bound fclk to and from a port clock, fclk to rclk, and the last
# partition's clocks to fclk
proc linked {from to} {
  if {$from eq "partition"} {
    return [expr {$to eq "fabric"}]
  }
  return [expr {$from eq $to || ($from eq "fabric" && $to ne "fabric") || ($to eq "fabric" && $from ne "ring")}]
}

# chains
# Chain k takes band k of the top's flip-flops, counted from the south, and every band
# holds the same count. The chain enters at the east end of its band, beside the last
# partition's scan outputs, and sweeps west to the scan outputs on the west edge. In each
# port column it takes half of the column's fabric flip-flops, then the port's write
# stage, then the other half. The ring node's flip-flops of the band come last, wherever
# they lie, so that the chain changes domain only where the constraints bound the crossing.
set partitions {}
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set partitions [lsort -dictionary $partitions]
set centres [lsort -integer $centres]
proc column_of {x} {
  set best 0
  for {set k 1} {$k < [llength $::centres]} {incr k} {
    if {abs($x - [lindex $::centres $k]) < abs($x - [lindex $::centres $best])} {
      set best $k
    }
  }
  return $best
}

set all {}
dict for {domain members} $units {
  foreach unit $members {
    lappend all [linsert $unit end $domain]
  }
}
set all [lsort -integer -index 1 $all]
set chains {}
set first 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set share [expr {($k + 1) * $flop_count / $scan_chain_count - $k * $flop_count / $scan_chain_count}]
  set band {}
  while {$first < [llength $all] && ([unit_count $band] < $share || $k == $scan_chain_count - 1)} {
    lappend band [lindex $all $first]
    incr first
  }
  set segments [dict create]
  set ring {}
  foreach unit $band {
    set domain [lindex $unit 3]
    if {$domain eq "ring"} {
      lappend ring $unit
    } else {
      dict lappend segments "[column_of [lindex $unit 0]] [expr {$domain eq "fabric" ? $domain : "port"}]" $unit
    }
  }
  set chain {}
  for {set column [expr {[llength $centres] - 1}]} {$column >= 0} {incr column -1} {
    set parts {}
    foreach kind {fabric port} {
      dict set parts $kind [expr {[dict exists $segments "$column $kind"] ? [sweep [dict get $segments "$column $kind"] $scan_strip_width] : {}}]
    }
    set fabric [dict get $parts fabric]
    set half [expr {[llength $fabric] / 2}]
    lappend chain {*}[lrange $fabric 0 [expr {$half - 1}]] {*}[dict get $parts port] {*}[lrange $fabric $half end]
  }
  # A ring flip-flop may follow only a fabric one, so the band's last fabric flip-flop
  # moves to the end when port flip-flops come after it.
  if {[llength $ring]} {
    set last [lsearch -index 3 -exact -all $chain fabric]
    if {[llength $last] && [lindex $last end] < [llength $chain] - 1} {
      set index [lindex $last end]
      set unit [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] end $unit]
    }
  }
  lappend chain {*}[sweep $ring $scan_strip_width]
  set domain partition
  foreach unit $chain {
    if {![linked $domain [lindex $unit 3]]} {
      error "scan: chain $k goes from $domain to [lindex $unit 3] at [[lindex $unit 2 0] getName]"
    }
    set domain [lindex $unit 3]
  }
  lappend chains $chain
}

# Walks back from a scan output through the buffers that placement put on its wire, takes
# them out, and returns the partition pin that drove it.
proc chain_head {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![is_repeater [$inst getMaster]] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      error "scan: [$bterm getName] is driven by [$inst getName], which is not a buffer of its own"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set file [open $results/scan_chains.txt w]
set head_nets {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set bterm [$block findBTerm "$scan_out_port\[$k\]"]
  set head [chain_head $bterm]
  if {[$head getInst] ne [$block findInst [lindex $partitions end]]} {
    error "scan: chain $k leaves [[$head getInst] getName], not [lindex $partitions end]"
  }
  foreach name $partitions {
    puts $file "$k $name"
  }
  set source [$head getNet]
  lappend head_nets [$source getName]
  set last ""
  foreach unit [lindex $chains $k] {
    foreach inst [lindex $unit 2] {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $source
      set source [output_net $block $inst QN]
      puts $file "$k [$inst getName]"
      set last $inst
    }
  }
  if {[regexp $synchronizer_first_stage [$last getName]]} {
    error "scan: chain $k ends on [$last getName]"
  }
  $bterm connect $source
  puts "scan chain $k: [unit_count [lindex $chains $k]] top flip-flops after [llength $partitions] partitions, ends on [$last getName]"
}
close $file

# chain heads
# The link from the last partition to the first flip-flop of each chain is bounded at
# 900 ps in the rate modes, of which the partition's own arc takes about 600. One strong
# buffer beside the partition pin drives the rest, so that the wire can run over the
# partition on M6 and M7. The repeater chain that repairs once put into the narrow rows
# east of the partition cost 300 ps, and the bare wire broke the slew limit.
set index 0
foreach name $head_nets {
  set driver ""
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$driver getAvgXY] found x y
  set cell scan_head[incr index]
  insert_buffer -buffer_cell $scan_head_buffer -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $cell -net_name ${cell}_net
}
set head_cells {}
set kept_nets $head_nets
foreach name $head_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend head_cells [$inst getName]
      lappend kept_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
}
set_dont_touch [get_cells $head_cells]
set_dont_touch [get_nets $kept_nets]

# scan enable and test mode trees
# Case analysis holds both pins in every mode, so repairs under the constraints leave
# their nets alone. They are buffered here with the case analysis lifted, and kept.
unset_case_analysis [get_ports $static_ports]
estimate_parasitics -placement
repair_design
set static_cells {}
set nets [lmap name $static_ports {[$block findBTerm $name] getNet}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]] && [$inst getName] ni $static_cells} {
      lappend static_cells [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_cells $static_cells]
puts "static nets: [llength $static_cells] buffers on $static_ports kept"
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_electrical.txt

# results
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
