# Bosna-ACE, level ace: the specification's limits

kind = "block"
kit = "sky130hd"
# planned size: the first synthesis at two clipper lanes (136,979 cells)
cells = 137000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.594
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 25.188
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# cell input
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# cell output
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# registers, against axil_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# fixed latency, last cell in to first cell out
[[goal]]
figure = "bench_min_latency_cycles"
min = 45000

[[goal]]
figure = "bench_max_latency_cycles"
max = 45000

# throughput: a 1K symbol with guard interval 1/16 in a 1.7 MHz channel at 79.4 MHz
[[goal]]
figure = "bench_symbol_cycles"
max = 46820

# outline at RTL freeze: a 2:1 core at 45% starting utilization, die 3,836.6 x 1,929.4 um
[[goal]]
figure = "die_area_um2"
min = 7.36e6
max = 7.44e6
