kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM at 5 mW (estimate)
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 13.333

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# WEST EDGE
[[timing.port]]
name = ["rx*_valid", "rx*_data", "rx*_end", "rx*_vc"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rx*_credit"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 6.0]

# EAST EDGE
[[timing.port]]
name = ["tx*_valid", "tx*_data", "tx*_end", "tx*_vc"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["tx*_credit"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.3]

# NORTH EDGE
[[timing.port]]
name = ["tc_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SOUTH EDGE
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
min = 6530000.0
max = 6544000.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_port_mbps"
min = 2400.0

[[goal]]
figure = "bench_latency_max"
max = 8

[[goal]]
figure = "latency_spread"
value = "bench_latency_max - bench_latency_min"
max = 0
