source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl
source $flow_dir/clocks.tcl

# design
read_db $results/cts.odb
foreach lib [concat $slow_libs $partition_libs] {
  read_liberty $lib
}
set block [ord::get_db_block]

# clock domain and clock leaf of each scan flip-flop
# The leaf is the cell that drives the flip-flop's clock pin: a clock gate's copy or a
# leaf buffer of the tree.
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
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "scan: no clock driver for [$inst getName]"
}

# chains as stitched after placement
set chains [dict create]
set handle [open $results/scan_chains.txt]
while {[gets $handle line] >= 0} {
  lassign $line k name
  dict lappend chains $k $name
}
close $handle

# Within each run of one clock domain, the flip-flops of one leaf are taken together,
# leaves in the order in which the chain first met them, and each leaf's flip-flops in
# the chain's order. A synchronizer's two stages stay together. Neighbors in a chain then
# share a leaf, apart from one step between leaves, and shift needs few hold cells.
proc reorder {units} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [leaf_of [lindex $unit 0]] $unit
  }
  return [concat {*}[dict values $leaves]]
}

set file [open $results/scan_order_chains.txt w]
set moved 0
dict for {k names} $chains {
  set units {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $partition_master} {
      puts $file "$k $name"
      continue
    }
    if {[regexp $synchronizer_first_stage [$inst getName]]} {
      lappend units [list $inst]
    } elseif {[llength $units] && [regexp $synchronizer_first_stage [[lindex $units end 0] getName]]
              && [llength [lindex $units end]] == 1} {
      if {[string map {\\ {}} [regsub {stage1} [[lindex $units end 0] getName] stage2]] ne [string map {\\ {}} $name]} {
        error "scan: chain $k has $name behind [[lindex $units end 0] getName]"
      }
      lset units end [list [lindex $units end 0] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  set runs {}
  set run {}
  set run_domain ""
  foreach unit $units {
    set domain [dict get $domain_of [[lindex $unit 0] getName]]
    if {$domain ne $run_domain && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_domain $domain
    lappend run $unit
  }
  lappend runs $run
  set ordered {}
  foreach run $runs {
    lappend ordered {*}[reorder $run]
  }
  set flops [concat {*}$ordered]
  set old_flops [concat {*}$units]
  if {[llength $flops] != [llength $old_flops]} {
    error "scan: chain $k lost flip-flops in reordering"
  }

  # restitch from the chain head to the scan output
  # The head buffer's net is kept from repairs, and is released while its load changes.
  set source [[[lindex $old_flops 0] findITerm SI] getNet]
  set head_kept [$source isDoNotTouch]
  $source setDoNotTouch 0
  set head $source
  set bterm [$block findBTerm "$scan_out_port\[$k\]"]
  $bterm disconnect
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne $source} {
      incr moved
    }
    $iterm disconnect
    $iterm connect $source
    set source [output_net $block $inst QN]
    puts $file "$k [$inst getName]"
  }
  $head setDoNotTouch $head_kept
  $bterm connect $source
  set last [lindex $flops end]
  if {[regexp $synchronizer_first_stage [$last getName]]} {
    error "scan: chain $k ends on [$last getName]"
  }
  set steps 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} {
      incr steps
    }
  }
  puts "scan chain $k: [llength $flops] flip-flops of the top in [llength $runs] domain runs, $steps steps between leaves"
}
close $file
puts "scan inputs reconnected: $moved"

# results
write_db $results/scan_order.odb
write_def $results/scan_order.def
