# The floorplan's own part (its supply taps) comes from signoff/vtt_top_FLOORPLAN.toml: column (the default, at the
# specification's 54%) or band (release 1.1 at 42%, -D floorplan=band with its own results and views).
include = ["signoff/vtt_top.limits.toml", "signoff/vtt_top_$floorplan.toml"]
design = "design.json"

[vars]
floorplan = "column"
results = "build/vtt_top/results/ihp-sg13g2/vtt_top/column-eco4"
partition_views = "build/vtt_partition/views-column"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
# One SDC serves every mode: it reads SIGNOFF_MODE for the shift clocks and the case analysis of test_mode and scan_en.

[[mode]]
name = "func"
sdc = ["constraints/vtt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtt_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vtt_top.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "vtt_partition"
lef = "$partition_views/vtt_partition.lef"
gds = "$partition_views/vtt_partition.gds"
lib = { slow = "$partition_views/vtt_partition_slow.lib", typical = "$partition_views/vtt_partition_typ.lib", fast = "$partition_views/vtt_partition_fast.lib" }

# PORT BUDGETS
# Budgets beyond the locked ones. The scan ports get 2 ns against their chain's clock in every mode, presetn is timed
# like the other APB inputs, and clocks, resets and the test controls only need their driver. In shift every clock
# runs at 40 ns and every port keeps its functional budget, the tightest of which is 2 ns.

[[timing.port]]
name = ["clk", "pclk", "tck", "rst_n", "trst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["presetn"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

# DECKS
# TM2.bR, 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, is checked by a
# deck of its own. The kit's deck (run_drc.py --table=topmetal2) reports no marker for two 10 um lines 4 um apart over
# 100 um (make check-topmetal2-bad).

[decks]
own = ["signoff/decks/topmetal2_spacing.drc"]

# BENCHES
# The register map bench reads CORR_REQ after reset and after two requests, and expects 0 without an error. The main
# bench reads it in runs host and bound. Sign-off counts this bench for coverage and mutants, not at a release.

[[extra_bench]]
top = "vtt_register_map_tb"
files = ["tests/vtt_register_map_tb.sv"]
plusargs = ["+test=register_map"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties the top's scan_out[20:16] low; the flow swaps the top's flops for their scan twins and stitches chains 16 to 20 after global placement, while chains 0 to 15 pass through the partitions"

# CROSSINGS
# Each crossing ends on a two-flop synchronizer (vtt_sync) or on a word that a synchronized toggle qualifies.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb.echo*"]
reason = "APB request and echo toggles, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge*", "u_apb.flush*"]
reason = "core acknowledge and flush toggles, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write*", "u_apb.hold_addr*", "u_apb.hold_wdata*"]
reason = "the APB word is held from before the request toggles until its acknowledge returns, and the core loads it only once the request has left its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reply_rdata*", "u_apb.reply_error*"]
reason = "the core's reply is held from before the acknowledge toggles, and the APB side loads it only once the acknowledge has left its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_ctrl.mbist_busy*", "u_core.u_mbist_ctrl.mbist_done*", "u_core.u_mbist_ctrl.mbist_fail*"]
reason = "MBIST status levels into the TAP, each bit on its own synchronizer and read only in Capture-DR"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request*", "u_tap.start_acknowledge*"]
reason = "MBIST start request, tck to clk, and its acknowledge back"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted at any time; rst_n reaches only the three reset synchronizers"
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_tap_reset_clk.first_stage", "u_tap.u_tap_reset_clk.second_stage"]
modes = ["func", "bist"]
reason = "trst_n reaches the clk domain only through the clk-side synchronizer of the TAP reset"
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "trst_n is the JTAG test reset, which clears the TAP's tck registers directly as IEEE 1149.1 asks; it is released while TMS is held high, so a release near a tck edge leaves the controller in Test-Logic-Reset, where no data register shifts or captures"
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset_clk.first_stage", "u_apb.u_apb_reset_clk.second_stage"]
modes = ["func", "bist"]
reason = "presetn reaches the clk domain only through the clk-side reset synchronizer of the APB bridge"
[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func", "bist"]
reason = "presetn is the APB reset, released synchronously to pclk by the APB system and timed here as a pclk input (recovery and removal at the bridge's registers); it clears the bridge's pclk registers directly, as the APB protocol has it, so these are no crossings"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, so that shifting never resets the chains; the resets are held inactive while shifting"

# POWER
# The storm window and the supply taps are in signoff/vtt_top_band.toml and signoff/vtt_top_column.toml.
