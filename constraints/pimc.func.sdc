set here [file dirname [info script]]

# clocks
create_clock -name clk_core -period 6.451 [get_ports clk_core]
create_clock -name clk_tx -period 8.138 [get_ports clk_tx]
create_clock -name clk_rx -period 8.138 [get_ports clk_rx]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
source [file join $here pimc.gates.sdc]

set_clock_uncertainty -setup 0.194 [get_clocks {clk_core clk_br*}]
set_clock_uncertainty -setup 0.245 [get_clocks {clk_tx clk_rx}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# Scan shift is off, so the stop gates, the resets and the test muxes take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port budgets in ns
set transmit_input 3.7
set receive_input 3.3
set receive_output 3.7
set register_input 27.0
set register_output 27.0
set sleep_input 2.9
set scan_share 0.25
source [file join $here pimc.ports.sdc]

source [file join $here pimc.crossings.sdc]

# chip reset
# rst_n is asynchronous and released through each domain's synchronizer, so its paths are bounded to one clk_core
# period with the clock latency left out, and removal is left to the synchronizers.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
