include = "signoff/alewife_lrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/alewife_lrx/synth.v"
def = "build/alewife_lrx/final.def"
gds = "build/alewife_lrx/final.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lrx_port"
lef = "build/lrx_port/views/lrx_port.lef"
gds = "build/lrx_port/views/lrx_port.gds"
lib = { slow = "build/lrx_port/views/lrx_port_slow.lib", typical = "build/lrx_port/views/lrx_port_typical.lib", fast = "build/lrx_port/views/lrx_port_fast.lib" }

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

# the matcher without the drop of tags that arrive during a restart, the drop inverted and stuck
[[fault]]
patch = "tests/cases/tag_drop_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tag_drop_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tag_drop_always.patch"
fails = "bench"

# a port reset released within one link round trip of a fall that followed its assertion
[[fault]]
patch = "tests/cases/bench_release_inside_round_trip.patch"
fails = "bench"

# two reset faults: regions loaded at the edge at which config_stable falls, and
# waiting status events cleared by a port reset
[[fault]]
patch = "tests/cases/ring_reset_regions_same_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_event_dropped_at_port_reset.patch"
fails = "bench"
