source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl

# design
read_db $results/floorplan.odb

# scan flip-flops
# The partitions are black boxes here, so only the top's own flip-flops change.
set swapped [scan_swap $scan_swap $scan_enable_port]
puts "scan swap: $swapped flip-flops replaced by scan cells"
global_connect
report_design_area

# results
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
