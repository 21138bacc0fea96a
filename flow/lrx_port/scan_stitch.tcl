source flow/common/open.tcl
source flow/common/scan.tcl

scan_stitch $scan_chain_count $scan_in_port $scan_out_port $synchronizer_first_stage \
    $build_dir/scan_chains.txt

# loose scan buffers
# Synthesis joined each scan_in to its scan_out with a buffer. Once the chains are
# stitched, that buffer drives a net that reaches nothing and keeps the port's name,
# which a netlist written from the layout reads as a second driver of the port.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$net getName] eq [[$bterm getNet] getName] || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan stitch: $removed loose buffers removed"

source flow/common/save.tcl
