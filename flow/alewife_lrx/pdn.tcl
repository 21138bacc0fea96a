# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M5 pitch is half the kit's, so that every logic channel between SRAMs or
# partitions has a strap pair over it to hold its rails.
define_pdn_grid -name core -pins M7
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# partitions
# Their supply pins are the M5 straps of their own grid. The top crosses them on
# M6 and M7 only and drops vias onto those straps.
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs
# Their VDD and VSS pins run east to west on M4 across the macro. The core's M5
# straps pass over the macro, which blocks M1 to M4 only.
define_pdn_grid -name srams -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
