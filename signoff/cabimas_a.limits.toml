# Cabimas-SRV, revision A: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# Clocks by mode
[[timing.clock]]
name = "clk_servo"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Functional port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = "met_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "trj_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["sample_strobe", "status_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Scan shift: every port against the 25 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Clocks, resets and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Longest loop latency of the workload run, printed as FIGURE loop_latency_cycles
[[goal]]
figure = "bench_loop_latency_cycles"
max = 64

# Longest interval between accepted sample sets in the sustained workload, printed as FIGURE sample_interval_cycles
[[goal]]
figure = "bench_sample_interval_cycles"
max = 128

# Outline: the 2:1 die sized for the utilization of the specification (2701.50 x 1350.75 um)
[[goal]]
figure = "die_area_um2"
max = 3650000
