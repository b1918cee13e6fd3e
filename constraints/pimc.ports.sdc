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

# transmit stream
set outside [at_mean_arrival clk_tx]
set_input_delay {*}$outside -max $transmit_input [get_ports tx_*]
set_input_delay {*}$outside -min 0.0 [get_ports tx_*]

# receive stream
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max $receive_input [get_ports rx_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports rx_in_*]
set_output_delay {*}$outside -max $receive_output [get_ports rx_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports rx_out_*]

# register port
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $register_input $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $register_output $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# sleep pins
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $sleep_input [get_ports br_sleep*]
set_input_delay {*}$outside -min 0.0 [get_ports br_sleep*]

# scan chains
# Chains 0 to 15 run through the partitions on their branch clocks, which are timed from clk_core at this level.
# scan_en is held by case analysis in every mode; its budget serves a layout flow that leaves it free.
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {$scan_share * [get_property [get_clocks clk_core] period]}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
foreach {clock first last} {clk_core 0 19 clk_tx 20 20 clk_rx 21 21 clk_reg 22 22} {
    set outside [at_mean_arrival $clock]
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set chains {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chains $chain
    }
    set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
