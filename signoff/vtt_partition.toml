include = "signoff/vtt_partition.limits.toml"
design = "designs/vtt_partition.json"

# The ECO round's variant (make eco-partition) is the partition's final database: column-eco at the column
# floorplan's outline (the default), eco at release 1.1's band outline.
[vars]
results = "build/vtt_partition/results/ihp-sg13g2/vtt_partition/column-eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vtt_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtt_partition_shift.sdc"]

# Memory BIST runs at the core clock with scan off, so its SDC reads the functional one.
[[mode]]
name = "bist"
sdc = ["constraints/vtt_partition_bist.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The bench runs the whole top, so its correlation banks need their model here too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flow swaps every flop for its scan twin at the floorplan and stitches four chains after global placement"

# PORT BUDGETS
# The partition's budgets are shares of the top's cycle, counted from the mean clock arrival at the partition's registers.
# Canceller channel: the top's 3.8 ns outside its south pins, plus 0.2 ns for the top's port buffer and the short wire
# to the partition in the strip below it, plus 0.1 ns for antenna diodes and hold buffers at the top, is 4.1 ns.
# North pins: driven and received by top registers across the north channel. The top's path is about 2.4 ns (0.5 ns
# clock-to-output, 1.0 ns for up to 2 mm of repeated wire, 0.6 ns of host return bus logic, 0.3 ns of skew between the
# trees). The top gets 5.0 ns and the partition 3.24 ns for its one hop between pin and register.
# Reset: straight from the top's reset synchronizer, about 1.8 ns at the top, which gets 3.5 ns.
# Shift: the scan ports run through the other partitions' chains and the top at 25 MHz, and each side gets 10 ns.

[[timing.port]]
name = ["coef_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["clk", "partition_index*", "corr_*", "host_*", "bist_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# POWER
# Power, drop and current are taken over the storm phase of the workload run, with every line pending.

[power]
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"
