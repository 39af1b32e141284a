# Scan shift mode
set here [file dirname [info script]]

# Clocks
create_clock -name clk_servo -period 40.0 [get_ports clk_servo]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Chains shift and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $here shared.tcl]

# Every port has half the shift period outside, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set servo [at_mean_arrival clk_servo]
set reg [at_mean_arrival clk_reg]
set half [expr {0.5 * 40.0}]

# clk_servo: streams, strobe, status, reset and its eight chains
set servo_inputs [get_ports {met_valid met_last met_data[*] trj_valid trj_last trj_data[*] act_ready sample_strobe
    rst_servo_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7]}]
set servo_outputs [get_ports {met_ready trj_ready act_valid act_data[*] act_index[*] status_* scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$servo -max $half $servo_inputs
set_input_delay {*}$servo -min 0.0 $servo_inputs
set_output_delay {*}$servo -max $half $servo_outputs
set_output_delay {*}$servo -min 0.0 $servo_outputs

# clk_reg: register port, reset and the ninth chain
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[8]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$reg -max $half $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $half $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

source [file join $here crossing.tcl]
