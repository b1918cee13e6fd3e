# pimc_branch: one receive-branch partition of Nzega-PIMC (four copies at the top)
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_br"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
