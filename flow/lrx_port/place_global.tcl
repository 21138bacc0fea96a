source flow/common/open.tcl
source flow/common/place.tcl

# clock mux at the middle of the south edge, beside the clock pins
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match $clock_mux_pattern [$inst getName]]} {
        lappend mux_cells $inst
    }
}
puts "clock mux: [llength $mux_cells] cells placed at the south edge"
place_cells_near $mux_cells [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}] \
    [expr {[$core yMin] / double($units)}] 8

global_placement -timing_driven -density $place_density

source flow/common/save.tcl
