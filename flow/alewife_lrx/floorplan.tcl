source [file join [file dirname [info script]] settings.tcl]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
read_verilog $::env(TOP_NETLIST)
link_design $design

# outline
# Every size follows from the LEF of the partition and of the SRAM, so a new
# partition view changes the die without a change here.
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $sram_master] sram_width sram_height
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]

# The pitch also holds an SRAM quad, whose channels sit half a track off the
# grid (see macros.tcl), with a track to spare on each side.
set logic_channel [expr {[snap_up $sram_channel $track_pitch] - $track_pitch / 2}]
set quad_width [expr {4 * $sram_width + 2 * $logic_channel}]
set partition_pitch [snap_up [expr {max($partition_width + $partition_channel, $quad_width + 2 * $track_pitch)}] $track_pitch]
set core_width [snap_up [expr {8 * $partition_pitch}] $site_width]
set sram_y [snap_up [expr {$core_margin + $port_row_band + $partition_height + $sram_gap}] $track_pitch]
set core_top [snap_up [expr {$sram_y + $sram_height + $egress_band}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $tracks_script

set outline [open $reports/outline.txt w]
puts $outline [format "die %.3f x %.3f um" $die_width $die_height]
puts $outline [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $partition_width $partition_height $partition_pitch [expr {$partition_pitch - $partition_width}]]
close $outline

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl

# results
write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
