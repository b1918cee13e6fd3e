# branch clocks
# Each branch clock is created on its stop gate's output as a combinational copy of clk_core, so that its latency
# is traced through the gate's clock pin alone and not through the register that drives the enable. The source is
# the clk_core port, because with the gate's own clock pin as source the timer never finished.
foreach branch {0 1 2 3} {
    create_generated_clock -name clk_br$branch -combinational -source [get_ports clk_core] \
        [get_pins u_branch_ctrl/u_gate$branch/u_cell/GCLK]
}

# A second reading after the tree has been built must leave the clocks propagated, since create_clock makes them ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
