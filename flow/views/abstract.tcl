read_db $::env(VIEWS_DATABASE)

# The abstract blocks every layer that the level uses over its whole area, so that
# the level above routes only over it on higher layers and reaches the pins at the edges.
if {$::env(VIEWS_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# netlist with the fill and tap cells, which the flow's netlist leaves out
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
