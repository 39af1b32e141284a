# Register-port crossing, shared by both modes

set servo_sync [get_pins {u_regfile.u_sync_*.stage1_q*/D}]
set reg_sync [get_pins {u_regport.u_sync_*.stage1_q*/D}]
set reg_held [get_pins {u_regport.hold_*/CLK}]
set servo_held [get_pins {u_regfile.rsp_rdata*/CLK}]

# Request and reset-indication levels enter two-flop synchronizers, so only the wire to the first stage needs a
# bound. The clocks are asynchronous and a hold check between them means nothing.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_reg] -to $servo_sync
set_false_path -hold -from [get_clocks clk_reg] -to $servo_sync

# Acknowledge and reset-indication levels into the clk_reg side, bounded the same way
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_servo] -to $reg_sync
set_false_path -hold -from [get_clocks clk_servo] -to $reg_sync

# Held address, write data and direction are stable for two servo cycles before the synchronized request that
# qualifies them, so they need a bound on their delay and no hold check.
set_max_delay 7.0 -ignore_clock_latency -from $reg_held -to [get_clocks clk_servo]
set_false_path -hold -from $reg_held -to [get_clocks clk_servo]

# Held read data is stable for two clk_reg cycles before the synchronized acknowledge
set_max_delay 7.0 -ignore_clock_latency -from $servo_held -to [get_clocks clk_reg]
set_false_path -hold -from $servo_held -to [get_clocks clk_reg]
