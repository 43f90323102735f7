kind = "block"
kit = "sky130hd"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 9.09

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# ABUTTING NEIGHBORS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# OUTLINE
# The die that the 50% starting utilization gives, scan flops counted.
[[goal]]
figure = "die_area_um2"
max = 4988000

# SUSTAINED WORKLOAD
[[goal]]
figure = "bench_cycles_per_fragment"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 640
