create_clock -name clk_br -period 6.4510 [get_ports {clk_br}]
set_clock_uncertainty -setup 0.0645 clk_br
set_timing_derate -early 0.9700
set_timing_derate -late 1.0300
