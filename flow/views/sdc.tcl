set mode $::env(VIEWS_MODE)

# routed level with its parasitics
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read as after the clock tree and written with the reference pin
# that they found.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_CONSTRAINTS)
write_sdc -digits 4 $::env(VIEWS_OUT)
