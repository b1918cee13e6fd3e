# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF, in the library's unit
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# a tenth of the period, and the end of the memories' slew tables
set_max_transition 0.6 [current_design]

source /opt/signoff/sdc.tcl

# port budgets
# Every port is registered at the partition edge, so the partition needs only a port buffer and an edge register
# (under 1 ns at the slow corner). The top's side of each path crosses up to about 1.2 mm of the central cross and
# absorbs up to 0.8 ns of skew between top and partition flops, so it gets 57% of the period (3.7 ns in func).
set outside [at_mean_arrival clk_br]
set budget [expr {0.57 * [get_property [get_clocks clk_br] period]}]
set inputs {}
set outputs {}

# basis samples
lappend inputs {*}[get_ports {basis_valid basis_index* basis_data*}]

# receive samples
lappend inputs {*}[get_ports {rx_valid rx_index* rx_data*}]
lappend outputs {*}[get_ports {out_valid out_data* out_corrected}]

# configuration bus
lappend inputs {*}[get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
lappend outputs {*}[get_ports {cfg_ack cfg_rdata*}]

# tap fetch
lappend inputs {*}[get_ports {tap_valid tap_data*}]
lappend outputs {*}[get_ports {tap_req tap_phase*}]

# branch control
lappend inputs {*}[get_ports restart]
lappend outputs {*}[get_ports idle]

# scan chains
# scan_en is held by case analysis in every mode; its budget serves a layout flow that leaves it free.
lappend inputs {*}[get_ports {scan_en scan_in*}]
lappend outputs {*}[get_ports scan_out*]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
