set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(TOOL_THREADS)

# libraries
# The SRAM view is in ns and is last on the list, because the first file sets the units.
read_liberty $env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# hierarchy
# Each port's queue module is kept, so that every cell of it, made-up names
# included, carries the instance path that the layout groups it by.
set_keep_hierarchy $env(SYNTH_KEEP)

# sources
# The partitions are black boxes here, so only their port list is read. A file of
# the list that belongs to a partition alone may be absent in a top-only checkout.
set files {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
        continue
    }
    if {[file exists $line]} {
        lappend files $line
    }
}
close $list
set options [list -top $top]
foreach partition $env(SYNTH_PARTITIONS) {
    lappend options -blackbox $partition
}
read_rtl {*}$options $files
link_design $top

# constraints
set ::env(SIGNOFF_MODE) $env(SYNTH_MODE)
read_sdc -read_dir $env(SYNTH_SDC_HELPERS) $env(SYNTH_SDC)

# build
file mkdir $out/stages
synthesize -effort medium -stages $out/stages -removed $out/removed_registers.txt

# results
write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
