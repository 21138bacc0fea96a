source flow/common/open.tcl
source flow/common/scan.tcl

scan_stitch $scan_chain_count $scan_in_port $scan_out_port $synchronizer_first_stage \
    $build_dir/scan_chains.txt

source flow/common/save.tcl
