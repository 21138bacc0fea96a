set design $::env(VIEWS_DESIGN)
set library $::env(VIEWS_LIBRARY)

# one corner a session, so that no other corner's delays leak into the model
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# constraints of the mode as handed off
# Input drivers are dropped, because the model would count the clock port's driver
# into every arc. The global derate is dropped too, so that the level above derates
# the model's arcs as it does its own cells. The SRAM's derate for its typical-only
# view stays.
set handle [open $::env(VIEWS_CONSTRAINTS)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell |^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "no driver or global derate found in $::env(VIEWS_CONSTRAINTS)"
}
set model_constraints $::env(VIEWS_MODEL_CONSTRAINTS)
set handle [open $model_constraints w]
puts $handle [join $kept \n]
close $handle
puts "$dropped lines of drivers and derates left out of $model_constraints"
read_sdc $model_constraints

write_timing_model -library_name $library -cell_name $design $::env(VIEWS_OUT)
