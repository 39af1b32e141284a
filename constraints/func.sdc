# Functional mode
set here [file dirname [info script]]

# Clocks
create_clock -name clk_servo -period 7.1428 [get_ports clk_servo]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift and the reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $here shared.tcl]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set servo [at_mean_arrival clk_servo]
set reg [at_mean_arrival clk_reg]
set servo_half [expr {0.5 * 7.1428}]
set reg_half [expr {0.5 * 20.0}]

# clk_servo: metrology stream
set_input_delay {*}$servo -max 3.2 [get_ports {met_valid met_last met_data[*]}]
set_input_delay {*}$servo -min 0.0 [get_ports {met_valid met_last met_data[*]}]
set_output_delay {*}$servo -max 3.2 [get_ports met_ready]
set_output_delay {*}$servo -min 0.0 [get_ports met_ready]

# clk_servo: trajectory stream
set_input_delay {*}$servo -max 2.9 [get_ports {trj_valid trj_last trj_data[*]}]
set_input_delay {*}$servo -min 0.0 [get_ports {trj_valid trj_last trj_data[*]}]
set_output_delay {*}$servo -max 2.9 [get_ports trj_ready]
set_output_delay {*}$servo -min 0.0 [get_ports trj_ready]

# clk_servo: actuator stream
set_input_delay {*}$servo -max 3.6 [get_ports act_ready]
set_input_delay {*}$servo -min 0.0 [get_ports act_ready]
set_output_delay {*}$servo -max 3.6 [get_ports {act_valid act_data[*] act_index[*]}]
set_output_delay {*}$servo -min 0.0 [get_ports {act_valid act_data[*] act_index[*]}]

# clk_servo: strobe, status, reset and test pins
set servo_inputs [get_ports {sample_strobe rst_servo_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set servo_outputs [get_ports {status_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}]
set_input_delay {*}$servo -max $servo_half $servo_inputs
set_input_delay {*}$servo -min 0.0 $servo_inputs
set_output_delay {*}$servo -max $servo_half $servo_outputs
set_output_delay {*}$servo -min 0.0 $servo_outputs

# clk_reg: register port
set_input_delay {*}$reg -max 8.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# clk_reg: reset and the ninth scan chain
set_input_delay {*}$reg -max $reg_half [get_ports {rst_reg_n scan_in[8]}]
set_input_delay {*}$reg -min 0.0 [get_ports {rst_reg_n scan_in[8]}]
set_output_delay {*}$reg -max $reg_half [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[8]}]

source [file join $here crossing.tcl]
