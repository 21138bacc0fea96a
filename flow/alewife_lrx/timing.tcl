source [file join [file dirname [info script]] settings.tcl]
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set prefix $reports/$stage

# design
read_db $results/$stage.odb
foreach lib [concat $slow_libs $partition_libs] {
  read_liberty $lib
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# constraints
# Once the tree is built, the port budgets count from the mean clock arrival at the top's
# registers, which needs the estimate before the constraints are read and again after.
if {$stage in $tree_stages} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# setup, hold and limits
report_checks -path_delay max -group_path_count 20 -format json > ${prefix}_${mode}_paths.json
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > ${prefix}_${mode}_failing.txt
report_checks -path_delay max -group_path_count 1 -format end > ${prefix}_${mode}_groups.txt
report_checks -path_delay min -group_path_count 1 -format end > ${prefix}_${mode}_hold.txt
set totals [open ${prefix}_${mode}_totals.txt w]
foreach side {max min} {
  puts $totals [format "%s worst %.1f ps, total %.1f ps" [dict get {max setup min hold} $side] \
    [worst_slack -$side] [total_negative_slack -$side]]
}
close $totals
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_${mode}_limits.txt
write_sdc ${prefix}_${mode}.sdc

# port budgets of the first port against its write stage
if {$stage in $tree_stages} {
  source $flow_dir/budgets.tcl
  write_budget_report $reports/r7_$mode.txt $mode 0 ${prefix}_${mode}.sdc
}
