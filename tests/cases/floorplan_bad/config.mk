export DESIGN_NAME = pimc_branch
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CELLS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1
export SCAN_CHAINS = clk_br:0
