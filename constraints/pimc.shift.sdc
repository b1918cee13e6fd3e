set here [file dirname [info script]]

# clocks from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
source [file join $here pimc.gates.sdc]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift
# The tester holds test_mode and scan_en high through shift, which opens the stop gates and takes every reset
# straight from the pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port budgets: the tester drives and strobes every pin at a quarter of the period
set scan_share 0.25
set transmit_input [expr {$scan_share * 40.0}]
set receive_input $transmit_input
set receive_output $transmit_input
set register_input $transmit_input
set register_output $transmit_input
set sleep_input $transmit_input
source [file join $here pimc.ports.sdc]

source [file join $here pimc.crossings.sdc]

# chip reset
# With test_mode high the reset pin reaches every flop through the bypass muxes. The tester releases it half a
# period ahead of the first shift edge, so those paths are bounded to 20 ns and have no removal check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
