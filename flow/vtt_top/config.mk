include $(VTT_HOME)/flow/lib/ihp.mk

# SETUP
export DESIGN_NAME = vtt_top
export DESIGN_NICKNAME = vtt_top
export TOP_DIR = $(VTT_HOME)/flow/vtt_top
DESIGN_JSON ?= $(VTT_HOME)/design.json
export VERILOG_FILES := $(addprefix $(VTT_HOME)/,$(shell $(DESIGN_FILES_CMD) $(DESIGN_JSON)))
$(eval $(call kit_macro,RM_IHPSG13_1P_512x64_c2_bm_bist))

# The partitions are hardened: the top reads their abstract (LEF and a Liberty view per corner) and synthesis keeps
# them as black boxes. PARTITION_VIEWS is the partition flow's hand-off folder, or the provisional abstract.
export PARTITION_LEF = $(PARTITION_VIEWS)/vtt_partition.lef
export ADDITIONAL_LEFS += $(PARTITION_LEF)
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/vtt_partition.gds
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/vtt_partition_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/vtt_partition_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/vtt_partition_typ.lib
export SYNTH_BLACKBOXES = vtt_partition

# The flow reads the functional SDC with scan_en and test_mode free, and again after the tree (FLOW_SDC).
export SDC_FILE = $(VTT_HOME)/constraints/vtt_top.sdc
export FLOW_SDC = $(SDC_FILE)
export VTT_FLOW_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8491.8

# FLOORPLAN
# The outline comes from the synthesized area and the partition's measured size (outline.tcl, run after synthesis).
export TARGET_UTILIZATION = 54
export PLACEMENT_GROWTH ?= 1.05
OUTLINE_MK = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
-include $(OUTLINE_MK)
$(OUTLINE_MK:outline.mk=2_1_floorplan.odb): $(wildcard $(OUTLINE_MK))
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
# Width of the west end's pocket for the APB bridge, TAP and registers, which take about 55,000 um2 with scan flops.
export VTT_WEST_POCKET ?= 350
export MACRO_ROWS_HALO_X = 10.08
export MACRO_ROWS_HALO_Y = 0.0
# Rows that end within 2 um of a correlation bank are cut beside it (rows.tcl), for the kit's N-well spacing.
export TAPCELL_TCL = $(TOP_DIR)/rows.tcl
export VTT_BANK_ROW_GAP = 2.0
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/post_pdn.tcl
# The band's supply links (band_supply.tcl) are laid in the floorplan (1) or in the first ECO round on the routed top
# (0).
export VTT_FLOORPLAN_LINKS ?= 0
export MAX_ROUTING_LAYER = TopMetal1
# A repeater at each correlation bank data output on a long net (pin_repeaters.tcl), 1 or 0.
export VTT_BANK_OUTPUT_REPEATERS ?= 1

# PARASITIC ESTIMATES
# With VTT_CORNER_RC = 1 every estimate takes each corner's wire values as sign-off extracts them, and TopMetal1 from
# the technology LEF (layer_rc.tcl). With 0 they take the platform's one nominal set, without TopMetal1.
VTT_CORNER_RC ?= 1
ifeq ($(VTT_CORNER_RC),1)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
endif

# PLACEMENT
# At 0.60 the placer spread the tracker and scheduler along the whole north channel (4.3 mm), and their paths missed
# by 1.6 ns after repair. A higher density keeps each unit together, and timing-driven placement weights the long
# nets.
export PLACE_DENSITY ?= 0.72
export GPL_TIMING_DRIVEN = 1
# The placer's routability mode spreads nets that span the die over the partitions, which it counts as congestion
# (75% of its tiles overflowed on the first run), so congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# The placement optimizer after legalization stopped with 'bad optional access' on the first run.
export ENABLE_DPO = 0
# In the column floorplan the first legalization takes the reach of the later stages (1,000 um across, 600 um up or
# down), with which every column run was placed (runs top-grt-18 and top-route-10). The band's 48% probes failed
# without it (DPL-0036 on 16 TAP and register flops, run top-grt-16); the column was not tried without it.
ifeq ($(VTT_TOP_FLOORPLAN),column)
export DETAIL_PLACEMENT_ARGS ?= -max_displacement {1000 600}
endif
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
# The correlation banks' inputs get drivers of their own (BANK_INPUT_DRIVER, none if empty) outside the 10.08 um
# keep-out beside the banks' pin edges (post_global_place.tcl).
export BANK_INPUT_DRIVER ?= sg13g2_buf_1
export BANK_INPUT_DRIVER_KEEPOUT = 10.08
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
# Repair keeps slew and capacitance 20% inside their limits. After detailed routing 12 repeaters drove up to 485 fF
# against 300 fF and 18 pins saw slews up to 3.1 ns against 2.5 ns (run top-route-2), because the wiring was longer
# than the repair's estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SCAN_MAX_LENGTH = 1000

# CLOCK TREE
# The partitions' clk pins leave the spine during the tree step (pre_cts.tcl). After it the top tree is delayed to the
# partitions' insertion delay and the banks are checked against their read registers (clock.tcl).
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export BLOCK_CLOCK_TCL = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.1
# Setup repair strung 48 single-fanout rebuffer cells in series ahead of a tracker integrator, 5.6 ns of them (run
# top-cts-4), as it had in the partition (run 7). Chains of three or more are removed after each repair, and repaired
# again.
export REBUFFER_CHAIN_LENGTH = 3

# ROUTING
# Antenna cells at the partitions' pins, and the flow's SDC again (pre_grt.tcl, from the top's own global-route step).
# The spine is held as special wiring through detailed routing and laid as regular wiring after it (post_drt.tcl).
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
# A few dozen global cells stay over capacity by at most three tracks, in the south strip and where the channel meets
# the central region (run top-grt-7). Global routing hands them to the detailed router, whose violation count is the
# judge. The step is the top's own (global_route.tcl), since the flow's stops on any overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
# Setup is repaired at global route to this margin: sign-off read 0.6 ns worse than the flow's last report on run
# top-route-1, and the ECO round on sign-off's parasitics takes what is left.
export GRT_SETUP_MARGIN = 0.2
# Repair at global route keeps slews 40% inside the slow corner's limit of 2.51 ns. The register read path of run
# top-route-3 lost 2.1 ns at sign-off in one a22oi_1 that drove 177 fF at a slew of 2.29 ns, inside the limit, which
# setup sizing cannot mend (the kit has one size of it) and the repair at 0% margin left alone.
export GRT_SLEW_MARGIN = 40
# The flow's antenna rounds after detailed routing are skipped. In run top-route-3 the router reached 0 violations
# in 75 minutes, and the first round (175 antenna violations) routed the top again from the start and had not
# converged after 150 minutes (36 violations, one tile at the east end of bank 0 on a single thread). check_antennas
# still reports what is left, and sign-off's antenna check judges it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/post_drt.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_report.tcl

# ECO
# A round on the routed top (eco.tcl) repairs setup and hold to these margins on extracted parasitics.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
# Slews are repaired to 30% inside their limit on extracted parasitics, for the reason given at GRT_SLEW_MARGIN.
export ECO_SLEW_MARGIN = 30
# The banks' input slew limit (0.595 ns at the slow corner), against which the column floorplan's round buffers bank
# inputs (eco.tcl).
export ECO_BANK_PIN_SLEW = 0.5952
# Setup repair moves of a round. Buffering is left out by default, for the reason given in eco.tcl.
export ECO_SETUP_SEQUENCE ?= unbuffer,sizeup,swap
# Cells that a round may not use, such as sg13g2_buf_1 in the third round (make signoff).
export ECO_DONT_USE ?=
# Input ports that meet logic get a buffer of their own in the third round (make signoff), where sign-off's
# port_buffers check found scan_in[17] after the second.
export ECO_BUFFER_INPUT_PORTS ?= 0
