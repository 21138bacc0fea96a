foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# The source constraints need the clock tree flag for their port budgets. The
# evaluated ones carry the reference pins and propagated clocks already.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

# worst and total slack, then the worst end of every path group
set handle [open $::env(VIEWS_OUT) w]
foreach side {max min} {
    puts $handle [format "%s worst %.2f total %.2f" $side [worst_slack -$side] [total_negative_slack -$side]]
}
close $handle
report_checks -path_delay max -group_path_count 1 -format end -digits 2 >> $::env(VIEWS_OUT)
report_checks -path_delay min -group_path_count 1 -format end -digits 2 >> $::env(VIEWS_OUT)
