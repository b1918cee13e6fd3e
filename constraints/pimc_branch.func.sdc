set here [file dirname [info script]]

# clock
create_clock -name clk_br -period 6.451 [get_ports clk_br]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.194 [get_clocks clk_br]
set_clock_uncertainty -hold 0.05 [get_clocks clk_br]

# functional mode
# Scan shift is off, so the resets and test muxes take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here pimc_branch.ports.sdc]

# branch reset
# rst_n is asserted asynchronously and released through the partition's own synchronizer, so its paths are bounded
# to one clock period with the clock latency left out, and removal is left to the synchronizer.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
