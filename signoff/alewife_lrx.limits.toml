kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "fclk"
modes = ["rate_a", "rate_b"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk_a*"
modes = ["rate_a", "rate_b"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk_b*"
modes = ["rate_a", "rate_b"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "rclk"
modes = ["rate_a", "rate_b"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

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
name = "eg_*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_*"
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_rate_a_gbps"
min = 255.0

[[goal]]
figure = "bench_rate_b_gbps"
min = 127.5

[[goal]]
figure = "die_area_um2"
max = 76550.0
