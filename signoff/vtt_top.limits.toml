kind = "block"
kit = "ihp-sg13g2"
cells = 28000                          # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 0.64                     # the top's 0.8% of the 2% split, taken at storm power rather than 1.25 times it

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.4918                     # 117.76 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS

[[timing.port]]
name = ["err_*", "evt_*"]              # north edge
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["coef*"]                       # canceller channels, south edge
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]                 # half the 20 ns APB period
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist"]
input_ns = [0.0, 25.0]                 # half the 50 ns TCK period
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_correction_cycles"     # largest spacing of correction events, canceller ports idle, one rotator lane
max = 464

# OUTLINE

[[goal]]
figure = "die_area_um2"                # 4:1 outline at 54% utilization outside the partitions, partitions at 53%
max = 5824000
