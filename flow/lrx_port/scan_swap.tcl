set skip_constraints 1
source flow/common/open.tcl
source flow/common/scan.tcl

set swapped [scan_swap $scan_swap $scan_enable_port]
puts "scan swap: $swapped flip-flops replaced by scan cells"
source flow/common/supply.tcl

report_design_area
source flow/common/save.tcl
