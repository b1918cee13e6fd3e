# clock tree
# The trees hang below hand-built roots (flow/scripts/clock_prepare.tcl), so the tree builder gets their nets.
# The kit's fanout limit of 8 binds the tree too, and CTS_ARGS replaces every other CTS variable.
CLOCK_NETS_pimc_branch = clock_registers clock_memories clock_read_registers
CLOCK_NETS_pimc = clock_core_registers clock_core_memories clock_core_read_registers clk_tx clk_rx clk_reg
export CTS_ARGS = -sink_clustering_size 8 $(CLOCK_TREE_ARGS) -clk_nets {$(CLOCK_NETS_$(DESIGN_NAME))}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_finish.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)

# register latency inside the partition; the memories' and read registers' advances stand in flow/common.mk
export CLOCK_PARTITION_LATENCY = 2.0
# buffer spacing on the top's trunk, in um
export CLOCK_TRUNK_STEP = 250

# gated banks of one group brought to its latest by buffers ahead of the earlier gates
# Only the top needs it, because its FIFO words span the east arm. The partition's banks lie inside their units
# and spread 0.24 ns.
CLOCK_BALANCE_GATES_pimc = 1
export CLOCK_BALANCE_GATES = $(or $(CLOCK_BALANCE_GATES_$(DESIGN_NAME)),0)
export CLOCK_BALANCE_CELL = sg13g2_buf_2

# timing repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
