set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(TOOL_THREADS)

# libraries
# The first file sets the units (ps, fF), so the SRAM view, which is in ns, is read last.
read_liberty $env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers
# Registers keep their names, polarity and count, so that the layout can be proved
# register by register and every flip-flop gets a scan cell.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# sources
set files {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
        continue
    }
    lappend files $line
}
close $list
set options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options $files
link_design $top

# constraints
set mode $env(SYNTH_MODE)
set ::env(SIGNOFF_MODE) $mode
set sdc_options {}
foreach folder $env(SYNTH_SDC_DIRS) {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $env(SYNTH_SDC)

# build
file mkdir $out/stages
synthesize -effort medium -stages $out/stages -removed $out/removed_registers.txt

# results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_proof.txt
