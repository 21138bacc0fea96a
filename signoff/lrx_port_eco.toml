include = "signoff/lrx_port.limits.toml"
design = "designs/lrx_port_eco.json"

[files]
synth = "build/eco/lrx_port/synth.v"
def = "build/eco/lrx_port/final.def"
gds = "build/eco/lrx_port/final.gds"

# the tag drop ECO on the routed partition of release 1.1
# Targets: at most two cells added (the gate, and a buffer if the router needs one),
# none removed, moved or resized, at most twelve nets routed again, and the ports, pins,
# pin order, outline and clock tree of the release.
[frozen]
start = "build/lrx_port/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# the SRAMs stand in the rest of the RTL that the top's bench needs
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

# the partition alone, with a model of the top's side of the queue
[[extra_bench]]
top = "lrx_port_tb"
files = ["build/eco/src/model/lrx_model_pkg.sv", "build/eco/src/tb/lrx_tb_pkg.sv", "build/eco/src/tb/lrx_port_tb_pkg.sv", "build/eco/src/tb/lrx_port_tb.sv"]
plusargs = ["+test=stream", "+test=rate_b", "+test=restart", "+test=credit_latency"]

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
reason = "region registers on rclk, captured by the port clock only while the synchronized stable level shows that no ring write is settling"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_toggle.event_toggle*"]
reason = "status events cross to the ring as toggles, each synchronized in two stages on rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_response_matcher.u_mismatch_count.count_gray*", "u_response_matcher.u_orphan_count.count_gray*"]
reason = "error counts cross to the ring in Gray code that moves one step a cycle, synchronized in two stages on rclk"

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
