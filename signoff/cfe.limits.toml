kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the workload power is 1.6% at that power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.326

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.326
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "mbist"]
period_ns = 38.462
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# ANTENNA STREAMS
[[timing.port]]
name = ["rx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"

# EQUALIZER LINK
[[timing.port]]
name = ["eq_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

# REGISTER PORT
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# CLOCKS AND RESETS
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# about 300 cycles a search round and 3,300 for the rest: 9,900 with three lanes
[[goal]]
figure = "burst_cycles_over_search"
value = "bench_burst_cycles - 300 * bench_search_rounds"
max = 3300

# MACROS
# eight 256x48, four 256x64 and one 64x64 macro: 990,010 um2
[[goal]]
figure = "macro_area_um2"
min = 990000
