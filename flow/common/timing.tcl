# timing reports of every mode, each in a scene of its own at the slow corner
# A mode whose constraints can't be read is reported and left out, so that the
# stage keeps its database; the CI checks fail on it.
proc report_modes {modes sdc_file prefix path_count parasitics {limits {}} {limit_modes {}}} {
    set timed {}
    foreach mode $modes {
        if {$mode ni [get_modes]} {
            set ::env(SIGNOFF_MODE) $mode
            if {[catch {read_sdc -mode $mode $sdc_file} message]} {
                puts "timing: mode $mode is not timed, its constraints stop: $message"
                continue
            }
        }
        if {$mode ni [get_scenes]} {
            define_scene $mode -mode $mode -liberty $::env(KIT_SLOW_LIBS)
        }
        lappend timed $mode
    }
    estimate_parasitics $parasitics
    foreach mode $timed {
        set_mode $mode
        report_checks -scenes $mode -path_delay max -group_path_count $path_count -format json > ${prefix}_${mode}_paths.json
        report_checks -scenes $mode -path_delay max -group_path_count 100000 -slack_max 0 -format end > ${prefix}_${mode}_failing.txt
        report_checks -scenes $mode -path_delay max -group_path_count 1 -format end > ${prefix}_${mode}_groups.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_${mode}_limits.txt
        check_setup -verbose > ${prefix}_${mode}_check_setup.txt
    }
    set_mode [lindex $modes 0]
    set options {}
    foreach {clock slack} $limits {
        lappend options --limit $clock=$slack
    }
    puts [exec python3 flow/common/timing_summary.py $prefix {*}$timed {*}$options --limit-modes $limit_modes]
}
