# cells, blocks, routed database and its parasitics
# SDF_BLOCK_LEFS and SDF_BLOCK_LIBS name the views of the partitions that a top holds.
proc env_list {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEF) [env_list SDF_BLOCK_LEFS]] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) [env_list SDF_BLOCK_LIBS]] {
    read_liberty $lib
}
read_db $::env(SDF_DATABASE)
read_spef $::env(SDF_PARASITICS)

# constraints
# The partition reads its merged view, so that both sides of the clock mux keep their arcs.
# That view leaves out the drivers, so the mode constraints' input driver is set here.
read_sdc $::env(SDF_CONSTRAINTS)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 $::env(SDF_FILE)
