# cells, routed database and its parasitics
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(KIT_SRAM_LEF)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(SDF_DATABASE)
read_spef $::env(SDF_PARASITICS)

# merged constraints, so that both sides of the clock mux keep their arcs
# the merged view leaves out the drivers, so the mode constraints' input driver is set here
read_sdc $::env(SDF_CONSTRAINTS)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 $::env(SDF_FILE)
