# static IR drop of a supply net fed at its pins on the strap layer; returns the
# worst drop in percent of the supply
proc supply_drop {net_name strap_layer voltage spacing report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    set level [expr {[$net getSigType] eq "GROUND" ? 0.0 : $voltage}]
    set sources [open $report.sources w]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set width [expr {([$box xMax] - [$box xMin]) / double($units)}]
            for {set y [expr {[$box yMin] / double($units)}]} {$y <= [$box yMax] / double($units)} {set y [expr {$y + $spacing}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $level]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net_name -voltage $level
    analyze_power_grid -net $net_name -vsrc $report.sources -voltage_file $report.voltages.csv -error_file $report.errors
    set worst 0.0
    set file [open $report.voltages.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ","]
        set value [string trim [lindex $fields end]]
        if {![string is double -strict $value]} {
            continue
        }
        set drop [expr {abs($value - $level)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $file
    return [expr {100.0 * $worst / $voltage}]
}
