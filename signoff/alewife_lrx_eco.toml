include = "signoff/alewife_lrx.limits.toml"
design = "designs/alewife_lrx_eco.json"
patience = 4

[files]
synth = "build/alewife_lrx/synth.v"
def = "build/eco/alewife_lrx/final.def"
gds = "build/eco/alewife_lrx/final.gds"

# the routed top of the release with the ECO partition
# Target: nothing of the top's own layout changes, so no cell, wire or via moves and no
# hold cell is added. Its netlist holds the partitions as blocks, so it is the release's.
# The start is the release's routed top before its finishing stage, which the ECO runs
# again with the new partition views. A start equal to the final layout is refused.
[frozen]
start = "build/alewife_lrx/eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
except = ["FILLER_*"]
reason = "the finishing stage fills the rows as the release's did, and the final DEF equals the release's byte for byte"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "rate_a"
sdc = ["constraints/alewife_lrx.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/alewife_lrx.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/alewife_lrx.sdc"]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lrx_port"
lef = "build/eco/lrx_port/views/lrx_port.lef"
gds = "build/eco/lrx_port/views/lrx_port.gds"
lib = { slow = "build/eco/lrx_port/views/lrx_port_slow.lib", typical = "build/eco/lrx_port/views/lrx_port_typical.lib", fast = "build/eco/lrx_port/views/lrx_port_fast.lib" }

# crossings
# Signals into a partition meet its synchronizers inside the hardened block, which
# the partition's own sign-off run checks. The top sees only the block's pins.
[[crossing]]
scheme = "other"
from = ["rst_port_n", "rst_ring_n", "phy_rate_b", "u_queue*.u_read.q_rptr_gray*", "u_queue*.u_read.u_fabric_control.fab_req*", "u_queue*.u_read.u_fabric_control.fab_ack*", "u_queue*.u_read.u_fabric_control.fab_clear*"]
to = ["u_port*.rst_port_n", "u_port*.rst_ring_n", "u_port*.phy_rate_b", "u_port*.q_rptr_gray", "u_port*.q_fab_req", "u_port*.q_fab_ack", "u_port*.q_fab_clear"]
reason = "each enters a two-stage synchronizer, or a reset synchronizer, inside the partition, whose own crossings check covers it"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_port*.scan_out"]
to = ["u_port*.scan_in"]
modes = ["rate_a", "rate_b"]
reason = "scan path, sampled only while scan_en is 1; the rate modes hold scan_en at 0, and scan_shift shifts every chain on scan_clk"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_ring_n"]
modes = ["rate_a", "rate_b"]
reason = "each domain's reset is an asynchronous pin, taken through a two-stage reset synchronizer in that domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue*.u_write_stage.wptr_gray*"]
reason = "write pointers in Gray code, synchronized in two stages on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue*.u_write_stage.port_halt*", "u_queue*.u_write_stage.port_clear*"]
reason = "queue restart handshake levels from the port clock, synchronized in two stages on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue*.u_read.u_fabric_control.running*"]
reason = "queue run flags from fclk, synchronized in two stages on rclk in the top's ring node"

[[crossing]]
scheme = "static"
from = ["u_port*.q_region*"]
reason = "the region configuration is held from the port's queue restart until its next one, and the fabric copies it only on its synchronized start"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after global placement"

# release 1.1's matcher, the drop condition inverted and stuck, on the ECO's sources
[[fault]]
patch = "tests/cases/eco_tag_drop_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_tag_drop_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_tag_drop_always.patch"
fails = "bench"

# a port reset released within one link round trip of a fall that followed its assertion
[[fault]]
patch = "tests/cases/eco_bench_release_inside_round_trip.patch"
fails = "bench"
