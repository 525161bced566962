include $(VTT_HOME)/flow/lib/ihp.mk

# SETUP
export DESIGN_NAME = vtt_partition
export DESIGN_NICKNAME = vtt_partition
export BLOCK_DIR = $(VTT_HOME)/flow/vtt_partition
DESIGN_JSON ?= $(VTT_HOME)/designs/vtt_partition.json
export VERILOG_FILES := $(addprefix $(VTT_HOME)/,$(shell $(DESIGN_FILES_CMD) $(DESIGN_JSON)))
$(eval $(call kit_macro,RM_IHPSG13_1P_512x32_c2_bm_bist))

# The flow reads the functional SDC with scan_en and test_mode free, and again after the tree (FLOW_SDC).
export SDC_FILE = $(VTT_HOME)/constraints/vtt_partition_func.sdc
export FLOW_SDC = $(SDC_FILE)
export VTT_FLOW_SCAN_FREE = 1

# SYNTHESIS
# LANES is overridden only for the size comparison, in a variant of its own. The shipped build takes the RTL's value.
ifneq ($(VTT_LANES),)
export VERILOG_TOP_PARAMS = LANES $(VTT_LANES)
endif

# SYNTHESIS HOOKS
export POST_SYNTH_TCL = $(BLOCK_DIR)/outline.tcl

# FLOORPLAN
# The outline comes from the synthesized area (outline.tcl, run after every synthesis).
OUTLINE_MK = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
-include $(OUTLINE_MK)
# The outline file changes only when the outline moves, and then the floorplan is made again.
$(OUTLINE_MK:outline.mk=2_1_floorplan.odb): $(wildcard $(OUTLINE_MK))
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export BANK_KEEPOUT = 12.0
export MACRO_ROWS_HALO_X = $(BANK_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(BANK_KEEPOUT)
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_LIB)/post_pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/post_place.tcl
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 1000

# CLOCK TREE
# Clock nets stay on Metal3 to Metal5. The trunk's north-south Metal5 run closes Metal5 to east-west traffic along
# the north half of the middle, and with Metal4 and Metal5 alone the clock nets that cross it overflowed global
# routing (run 6), so Metal3 is open to them. After the tree the early registers are delayed toward the mean and the banks
# are checked (clock.tcl). The trunk from the clk pin to the first buffer level is then laid as double-width Metal5
# special wiring on the final placement (clock_trunk.tcl), north-south runs included.
export BLOCK_CLOCK_TCL = $(BLOCK_DIR)/clock.tcl
export BLOCK_TRUNK_TCL = $(BLOCK_DIR)/clock_trunk.tcl
# The tree builder pads the banks' branch to their Liberty insertion delay, which clocked them up to 0.18 ns after
# their read registers (run 3). Without that padding the banks are clocked first. CTS_ARGS replaces the stock
# arguments, so the kit's fanout limit is given again here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -no_insertion_delay
export CLOCK_ROUTING_LAYERS = Metal3-Metal5

# REPAIR MARGINS
# Routed wires loaded the banks' data inputs 5% past the repair's estimate (0.63 ns against the SRAM's 0.60 ns in
# run 5), so slew and capacitance are repaired to 80% of their limits. Run 5's routed setup slack at the slow corner
# was -0.04 ns with the extracted capacitance and resistance 11% up, and its fast hold slack 0.00 ns with both 11%
# down, so setup and hold are repaired to 0.1 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
# Setup repair strung 23 single-fanout rebuffer cells (2.7 ns) ahead of one lane register, which then missed setup
# by 0.107 ns after extraction (run 7). Chains of three or more are removed after each repair, and repaired again.
export REBUFFER_CHAIN_LENGTH = 3

# GLOBAL ROUTE
# The global-route stage ends with a chain removal, a last slew and capacitance repair and a diode at each bank input
# (flow/lib/post_grt.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_grt.tcl
export GRT_FINAL_REPAIR_DESIGN = 1
export ANTENNA_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
# Each driven bank input gets a driver of its own beside its pin, outside the keep-out, after placement
# (flow/lib/post_place.tcl).
export BANK_INPUT_DRIVER = sg13g2_buf_4
export BANK_INPUT_DRIVER_KEEPOUT = $(BANK_KEEPOUT)

# ROUTING
# Extraction reads regular wiring of ordinary nets only, so the trunk becomes one after detailed routing.
export POST_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/clock_trunk_routed.tcl

# About one cycle's switched charge of the partition, placed where the static drop is worst.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LIB)/decap.tcl
export DECAP_TARGET_PF = 100

# ECO
# A round on the routed partition (eco.tcl) repairs setup to ECO_SETUP_MARGIN on sign-off's parasitics. Bank inputs
# over the slew margin of their 0.595 ns limit get a buffer at the pin.
# At the column outline (PARTITION_SHAPE=column) the round estimates the nets it changes from placement, repairs setup
# to 0.2 ns without buffering: the changed nets read 0.066 ns better on their estimates than on sign-off's extraction
# after the route in run partition-route-11 (+0.019 ns at repair, -0.047 ns at sign-off) and 0.101 ns better in run
# partition-route-14 (+0.087 ns at repair against a margin of 0.1 ns, -0.014 ns at sign-off, a lane path), and with
# buffering the repair strung rebuffer chains. Removing a buffer stopped the incremental global
# router with GRT-0703 on the partition of the arithmetic repair (run partition-route-12), so the round only sizes and
# swaps pins. The band partition of release 1.1 keeps its round as it was signed off (0.03 ns, every move, no
# estimates) until the column floorplan replaces it.
ifeq ($(VTT_PARTITION_SHAPE),column)
export ECO_SETUP_MARGIN = 0.2
export ECO_SETUP_SEQUENCE = sizeup,swap
export ECO_PLACEMENT_ESTIMATES = 1
export ECO_DRIVER_SLEW = 0.45
else
export ECO_SETUP_MARGIN = 0.03
export ECO_SETUP_SEQUENCE =
export ECO_PLACEMENT_ESTIMATES = 0
export ECO_DRIVER_SLEW =
endif
export ECO_DRIVER_BUFFER = sg13g2_buf_4
export ECO_PIN_SLEW = 0.5952
export ECO_PIN_BUFFER = sg13g2_buf_4
