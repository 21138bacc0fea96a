set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set rule [ord::microns_to_dbu $tap_rule]
set step [ord::microns_to_dbu $tap_distance]

# rows and stock taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

proc taps_by_row {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {[$box xMin] + $::tap_width / 2}]
    }
  }
  return $taps
}

# Largest distance from any site of a row to the nearest tap in that row; the
# whole row length when it has none.
proc row_reach {row taps} {
  set box [$row getBBox]
  set y [$box yMin]
  set centers {}
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend centers $x
      }
    }
  }
  if {$centers eq ""} {
    return [list [$box dx] {}]
  }
  set centers [lsort -integer $centers]
  set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
  foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  return [list $reach $centers]
}

# taps in short rows
# The stock command leaves rows under about 14 um beside a macro without taps:
# the logic channels between facing SRAMs and the channels between partitions.
# Each such row segment gets a tap at its west end, and more every tap distance.
set taps [taps_by_row]
set added 0
set index 0
foreach row [$block getRows] {
  lassign [row_reach $row $taps] reach centers
  if {$reach <= $rule && $centers ne ""} {
    continue
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $step} {
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set free 1
    foreach center $centers {
      if {abs($center - $x - $tap_width / 2) < $tap_width} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $tap SHORT_ROW_TAP_[incr index]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}

# tap distance over every row
set taps [taps_by_row]
set short 0
set uncovered 0
set rows 0
foreach row [$block getRows] {
  incr rows
  if {[[$row getBBox] dx] < [ord::microns_to_dbu 14.0]} {
    incr short
  }
  if {[lindex [row_reach $row $taps] 0] > $rule} {
    incr uncovered
  }
}
set report [open $reports/taps.txt w]
puts $report "rows $rows, of which $short are under 14 um"
puts $report "taps added to short rows $added"
puts $report "rows with a site beyond $tap_rule um of a tap $uncovered"
close $report
if {$uncovered > 0} {
  error "$uncovered rows break the tap distance rule"
}
