include = "signoff/lrx_port.limits.toml"
design = "designs/lrx_port.json"

[files]
synth = "build/lrx_port/synth.v"
def = "build/lrx_port/final.def"
gds = "build/lrx_port/final.gds"

# the SRAMs stand in the rest of the RTL that the top's bench needs
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the partition alone, with a model of the top's side of the queue
[[extra_bench]]
top = "lrx_port_tb"
files = ["model/lrx_model_pkg.sv", "tb/lrx_tb_pkg.sv", "tb/lrx_port_tb_pkg.sv", "tb/lrx_port_tb.sv"]
plusargs = ["+test=stream", "+test=rate_b", "+test=restart", "+test=credit_latency", "+test=count_clear"]

[[mode]]
name = "rate_a"
sdc = ["constraints/lrx_port.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/lrx_port.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lrx_port.sdc"]

# partition budgets
[[timing.port]]
name = "pcs_*"
modes = ["rate_a"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "pcs_*"
modes = ["rate_b"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = "nbr_*"
modes = ["rate_a"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "nbr_*"
modes = ["rate_b"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "q_*"
modes = ["rate_a"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "q_*"
modes = ["rate_b"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "ring_*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "port_id*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_port_n", "rst_ring_n"]
modes = ["rate_a", "rate_b"]
reason = "port and ring resets are asynchronous pins, each taken through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_b"]
reason = "the rate select is an asynchronous pin, synchronized on each side of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["q_rptr_gray"]
reason = "read pointers in Gray code from the fabric clock, synchronized in two stages on the port clock"

[[crossing]]
scheme = "synchroniser"
from = ["q_fab_req", "q_fab_ack", "q_fab_clear"]
reason = "queue restart handshake levels from the fabric clock, synchronized in two stages on the port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "each side of the clock mux synchronizes the other side's enable before it opens its own gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_stable*"]
reason = "the ring's configuration-stable level, synchronized in two stages on the port clock before the port takes the region registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_region*", "u_ring_node.config_valid*"]
gated_by = ["u_queue_port_control.u_sync_config_stable.stage2*"]
reason = "region registers on rclk, captured by the port clock only while the synchronized stable level is high; the ring node lowers that level one rclk cycle before any region register or the valid flag changes, at a region write and at a ring reset, and raises it one cycle after they have settled, so the port's two-stage synchronizer, at most three port cycles and 0.9 ns behind, never shows the level high while a bit changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_toggle.event_toggle*"]
reason = "status events cross to the ring as toggles, each synchronized in two stages on rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_response_matcher.u_mismatch_count.count_gray*", "u_response_matcher.u_orphan_count.count_gray*"]
reason = "error counts cross to the ring in Gray code that moves one bit a port cycle, up with the count and back down to zero after a port reset, synchronized in two stages on rclk; it clears in one step only at a port reset while the port sees the ring node's count request high, and the node's reads take codes held from before the request until the port's copy of the request has been seen low, so no sample taken while a code changes in more than one bit reaches a read"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.count_request*"]
reason = "the ring node's count request, raised at a ring reset, synchronized in two stages on the port clock; only while the port sees it high may a port reset clear the error counts' Gray code in one step"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_count_request.stage2*"]
reason = "the port's copy of the count request, returned to the ring node and synchronized there in two stages on rclk; the node lowers the request only on a copy sampled two cycles after its rise, and takes live count codes again one sample after the copy is seen low, when no one-step clear can still be under way"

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
