# Anianiau-BF lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000 instances

[limits]
ir_drop_pct = 1.0              # the lane's share of the 2.5% per rail

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412             # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_fclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.10]
