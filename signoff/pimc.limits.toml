# pimc: the Nzega-PIMC top level, with four hardened pimc_branch partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = "clk_br*"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 27.0]
output_ns = [0.0, 27.0]

[[timing.port]]
name = "br_sleep*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[goal]]
figure = "bench_branch_msps"
min = 30.72

# the outline that 62% utilization in the partitions and 64% in the top logic give at 1.4:1, on the finished layout
[[goal]]
figure = "die_area_um2"
max = 6840000
