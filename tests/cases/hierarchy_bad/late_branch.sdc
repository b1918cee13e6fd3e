# read after the functional constraints: the third partition's clock arrives 4.5 ns late, as from a tree
# that missed its insertion target, so the top-to-partition skew, the partition's reset removal and the
# paths out of the partition must all fail
set_clock_latency 4.5 [get_clocks clk_br2]
