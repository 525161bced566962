kind = "block"
kit = "ihp-sg13g2"
cells = 35000                          # twice the planned 17,500 cells of one partition

[limits]
ir_drop_pct = 0.96                     # the partition's 1.2% of the 2% split, taken at storm power rather than 1.25 times it

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.4918                     # 117.76 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# OUTLINE

[[goal]]
figure = "die_area_um2"                # outline at 53% utilization
max = 1129500
