# asynchronous clocks
# clk_core, clk_tx, clk_rx and clk_reg are asynchronous to each other, and every path between two of them is a Gray
# pointer, a held word or a reset release flag behind a synchronizer. Such paths are bounded to one clk_core period
# with the clock latency left out, and have no hold check. In shift the tester's clocks share one period, but these
# paths carry no shift data, so they keep the same bound.
set asynchronous {clk_core clk_tx clk_rx clk_reg}
foreach from $asynchronous {
    foreach to $asynchronous {
        if {$from ne $to} {
            set_max_delay 6.451 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
