set here [file dirname [info script]]

# clock from the tester
create_clock -name clk_br -period 40.0 [get_ports clk_br]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 1.2 [get_clocks clk_br]
set_clock_uncertainty -hold 0.05 [get_clocks clk_br]

# scan shift
# The tester holds test_mode and scan_en high through shift, which takes every reset straight from the pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here pimc_branch.ports.sdc]

# branch reset
# With test_mode high the reset pin reaches every flop through the bypass mux. The tester releases it half a
# period ahead of the first shift edge, so those paths are bounded to 20 ns and have no removal check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
