# Anianiau-BF top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram7_64x28 = 1.0
fakeram7_256x256 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412             # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = ["rx_fclk_*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = ["tx_fclk"]
modes = ["func"]
period_ns = 3.7648             # core_clk divided by 4
uncertainty_ns = [0.10, 0.10]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.10]

# Digitizer links: valid from 320 ps before to 320 ps after each forwarded-clock edge
[[timing.port]]
name = ["rx_data_*", "rx_frame_*"]
modes = ["func"]
input_ns = [0.32, 0.68]
both_edges = true
against = "pin"

# Output link: valid 700 ps before and after each tx_fclk edge
[[timing.port]]
name = ["tx_data"]
modes = ["func"]
output_ns = [-0.70, 0.70]
both_edges = true
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one 64-sample snapshot every 68 core cycles; the half cycle covers the bench's clock rounding
[[goal]]
figure = "bench_snapshot_cycles"
max = 68.5

# Latency: at most 72 core cycles, varying by at most one across resets
[[goal]]
figure = "bench_max_latency_cycles"
max = 72

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 1
