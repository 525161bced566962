# TOP
TOP_WORK = $(CURDIR)/build/vtt_top
TOP_CONFIG = $(CURDIR)/flow/vtt_top/config.mk

# FLOORPLANS
# TOP_FLOORPLAN=column, the default, stands both banks turned in a column between P1 and P2, under one band over the
# whole length, with the partition narrowed to 1,085.76 um (doc/plan.rst, top floorplan). It is built at the
# specification's 54% in variant column, with its own provisional abstract, the obstruction pulled back from the pin
# edges as in the partition's own views, and the global router's Metal5 kept whole over the banks (TOP_FULL_METAL5=1,
# fastroute.tcl).
# TOP_FLOORPLAN=band is release 1.1's floorplan, in variant base: every top cell in the north band above the partitions, both banks at its top. At 54% that band is 234 um high, and global routing overflowed over both banks,
# where only Metal5 runs east-west (runs top-grt-9 to top-grt-11); at 42% it is 268 um and leaves 77 um under each
# bank, and global routing ends without overflow (run top-grt-12).
TOP_FLOORPLAN ?= column
ifeq ($(TOP_FLOORPLAN),column)
TOP_VARIANT ?= column
TOP_UTILIZATION ?= 54
TOP_FULL_METAL5 ?= 1
else
TOP_VARIANT ?= base
TOP_UTILIZATION ?= 42
TOP_FULL_METAL5 ?= 0
endif
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/vtt_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/vtt_top/$(TOP_VARIANT)

# The partition's hand-off views once its flow has written them, else the provisional abstract from its planned
# outline and pin sides.
PARTITION_HANDOFF ?= $(CURDIR)/build/vtt_partition/views
PROVISIONAL_VIEWS = $(TOP_WORK)/abstract
PROVISIONAL_SIZE =

export VTT_TOP_FLOORPLAN = $(TOP_FLOORPLAN)
export VTT_GRT_FULL_METAL5 = $(TOP_FULL_METAL5)
ifeq ($(TOP_FLOORPLAN),column)
PARTITION_HANDOFF = $(CURDIR)/build/vtt_partition/views-column
PROVISIONAL_VIEWS = $(TOP_WORK)/abstract-column
PROVISIONAL_SIZE = 1085.76 1039.50 6.84
endif
export PARTITION_VIEWS ?= $(if $(wildcard $(PARTITION_HANDOFF)/vtt_partition.lef),$(PARTITION_HANDOFF),$(PROVISIONAL_VIEWS))
# Sign-off of the top's final database (the fourth ECO round) with the floorplan's own supply taps
# (signoff/vtt_top_FLOORPLAN.toml) and the partition's views.
TOP_SIGNOFF_VARS = -D floorplan=$(TOP_FLOORPLAN) -D results=$(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco4 \
	-D partition_views=$(PARTITION_HANDOFF)

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco-top abstract-top synth-top outline-top floorplan-top place-top cts-top grt-top route-top finish-top proof-top check-top-floorplan \
	check-top-floorplan-bad early-top image-top image-routed-top proof-top-bad
abstract-top:
	@if [ "$(PARTITION_VIEWS)" = "$(PROVISIONAL_VIEWS)" ]; then \
	  VTT_ABSTRACT_SIZE="$(PROVISIONAL_SIZE)" tclsh flow/vtt_top/partition_abstract.tcl $(PROVISIONAL_VIEWS); \
	else echo "top: partition views from $(PARTITION_VIEWS)"; fi

synth-top: abstract-top
	$(TOP_ORFS) synth
	$(MAKE) --no-print-directory outline-top

# The outline is written to a new file and replaces outline.mk only when its content differs: the floorplan depends on
# outline.mk's date, and a rewritten but equal file sent a finished top back to its floorplan.
outline-top:
	VTT_SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb VTT_OUTLINE=$(TOP_RESULTS)/outline.mk.new TARGET_UTILIZATION=$(TOP_UTILIZATION) PLACEMENT_GROWTH=1.05 \
	  $(OPENROAD) flow/vtt_top/outline.tcl 2>&1 | tee $(TOP_LOGS)/1_3_outline.log; test $${PIPESTATUS[0]} -eq 0
	cmp -s $(TOP_RESULTS)/outline.mk.new $(TOP_RESULTS)/outline.mk || mv $(TOP_RESULTS)/outline.mk.new $(TOP_RESULTS)/outline.mk
	rm -f $(TOP_RESULTS)/outline.mk.new

floorplan-top: synth-top
	$(TOP_ORFS) floorplan

place-top: floorplan-top
	$(TOP_ORFS) place

cts-top: place-top
	$(TOP_ORFS) cts

grt-top: cts-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vtt_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

route-top: grt-top
	$(TOP_ORFS) route

# The partition's own GDS is placed unchanged in the merged GDS (gds_partition_merge.py): the flow's merge adds the
# shapes of cells that two files define, so the partition's cell differed from its own GDS (run top-signoff-1).
TOP_GDS_LIBRARIES = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
gds_partition_merge = $(PYTHON_EXE) flow/lib/gds_partition_merge.py $(1)/6_final.gds $(PARTITION_VIEWS)/vtt_partition.gds \
	$(TOP_GDS_LIBRARIES)

finish-top: route-top
	$(TOP_ORFS) finish
	$(call gds_partition_merge,$(TOP_RESULTS))

# ECO ROUND
# A repair round on the finished top (TOP_ECO_SOURCE) with sign-off's own parasitics of it (its parasitics step alone),
# written to a flow variant of its own whose final report and GDS the flow then makes.
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_ECO_VARIANT ?= $(TOP_VARIANT)-eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_ECO_VARIANT)
TOP_ECO_PARASITICS = $(TOP_WORK)/eco-parasitics/$(TOP_ECO_VARIANT)
TOP_ECO_SPEF_SLOW ?= $(TOP_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
TOP_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(NUM_CORES)
.PHONY: eco-top
eco-top:
	test $(TOP_ECO_SPEF_SLOW) -nt $(TOP_ECO_SOURCE)/6_final.odb || \
	  signoff run signoff/vtt_top.toml -j $(NUM_CORES) --only parasitics -D floorplan=$(TOP_FLOORPLAN) -D results=$(TOP_ECO_SOURCE) \
	  -D partition_views=$(PARTITION_VIEWS) --out $(TOP_ECO_PARASITICS)
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco_grt.odb
	cp $(addprefix $(TOP_ECO_SOURCE)/,1_2_yosys.v 5_route.sdc outline.mk) $(TOP_ECO_RESULTS)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vtt_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  VTT_ODB=$(TOP_ECO_SOURCE)/6_final.odb VTT_SPEF_SLOW=$(TOP_ECO_SPEF_SLOW) VTT_SPEF_FAST=$(TOP_ECO_SPEF_FAST) \
	  VTT_ECO_GRT_ODB=$(TOP_ECO_RESULTS)/6_0_eco_grt.odb
	test -f $(TOP_ECO_RESULTS)/6_0_eco_grt.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vtt_top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  VTT_ECO_GRT_ODB=$(TOP_ECO_RESULTS)/6_0_eco_grt.odb VTT_ECO_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds
	$(call gds_partition_merge,$(TOP_ECO_RESULTS))

# SUPPLY ECO
# The band's supply links laid or mended on a finished top (TOP_ECO_SOURCE), written to a flow variant of its own
# (TOP_ECO_VARIANT) whose final report and GDS the flow then makes. Signals keep their wiring.
.PHONY: supply-eco-top
supply-eco-top:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(addprefix $(TOP_ECO_SOURCE)/,1_2_yosys.v 5_route.sdc outline.mk 6_1_fill.sdc) $(TOP_ECO_RESULTS)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vtt_top/supply_eco.tcl RUN_LOG_NAME_STEM=6_0_supply \
	  VTT_ODB=$(TOP_ECO_SOURCE)/6_1_fill.odb VTT_ECO_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds
	$(call gds_partition_merge,$(TOP_ECO_RESULTS))

# HAND-OFF VIEWS
# The views come from the final top (the third ECO round). Each corner is written in a session of its own.
TOP_VIEWS_DIR ?= $(TOP_WORK)/views
TOP_VIEWS_SOURCE ?= $(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco4
TOP_VIEWS_SETTINGS = VTT_DESIGN=vtt_top VTT_VIEWS=$(TOP_VIEWS_DIR) VTT_ODB=$(TOP_VIEWS_SOURCE)/6_final.odb \
	VTT_SDC=constraints/vtt_top.sdc VTT_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist FLOW_LIB=$(CURDIR)/flow/lib \
	VTT_BLOCK_LIBS=$(PARTITION_VIEWS)/vtt_partition_CORNER.lib VTT_BLOCK_LEFS=$(PARTITION_VIEWS)/vtt_partition.lef
.PHONY: views-top
views-top:
	mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow typ fast; do \
	  VTT_CORNER=$$corner $(TOP_VIEWS_SETTINGS) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(TOP_VIEWS_DIR)/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	for mode in func shift bist; do \
	  VTT_MODE=$$mode VTT_MODE_SDC=$(TOP_VIEWS_DIR)/vtt_top_$$mode.sdc $(TOP_VIEWS_SETTINGS) \
	    $(OPENROAD) flow/lib/mode_sdc.tcl 2>&1 | tee $(TOP_VIEWS_DIR)/mode_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	cp $(TOP_VIEWS_SOURCE)/6_final.gds $(TOP_VIEWS_DIR)/vtt_top.gds

clean-%-top:
	$(TOP_ORFS) clean_$*

# The turned banks and the clock spine are proved on the floorplan: the banks' supply pins strapped and joined to
# TopMetal1, their signal pins reached by the router, and the spine extracted as one tree with no router violation.
proof-top:
	TOP_DIR=$(CURDIR)/flow/vtt_top VTT_ODB=$(TOP_RESULTS)/2_floorplan.odb VTT_PROOF_DIR=$(TOP_REPORTS)/floorplan_proof RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) flow/vtt_top/floorplan_proof.tcl 2>&1 | tee $(TOP_LOGS)/2_5_floorplan_proof.log; exit $${PIPESTATUS[0]}

check-top-floorplan:
	VTT_ODB=$(TOP_RESULTS)/3_place.odb $(OPENROAD) scripts/check_top_floorplan.tcl

# The same on the final database, where utilization counts every finished cell.
.PHONY: check-top-floorplan-final
check-top-floorplan-final:
	VTT_ODB=$(TOP_ODB) $(OPENROAD) scripts/check_top_floorplan.tcl

# The bad case moves a partition out of the row and widens its channel. The check must fail on it.
check-top-floorplan-bad:
	mkdir -p build/flowt
	VTT_ODB=$(TOP_RESULTS)/3_place.odb VTT_BAD_ODB=build/flowt/top_floorplan_bad.odb $(OPENROAD) tests/cases/top_floorplan_bad.tcl
	if VTT_ODB=build/flowt/top_floorplan_bad.odb $(OPENROAD) scripts/check_top_floorplan.tcl; then \
	  echo "check-top-floorplan passed a bad floorplan"; exit 1; \
	else echo "check-top-floorplan failed on the bad floorplan, as it must"; fi

early-top:
	signoff run signoff/vtt_top.toml --early $(TOP_RESULTS)/3_place.odb -D floorplan=$(TOP_FLOORPLAN) --out build/signoff-early-top

image-top:
	QT_QPA_PLATFORM=offscreen VTT_ODB=$(TOP_RESULTS)/3_place.odb VTT_IMAGE=$(CURDIR)/doc/vtt_top_placed.png $(OPENROAD) flow/vtt_top/image.tcl

# The routed picture is of the last ECO round where it exists.
image-routed-top:
	QT_QPA_PLATFORM=offscreen VTT_ODB=$(or $(wildcard $(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco4/6_final.odb),$(TOP_RESULTS)/6_final.odb) VTT_IMAGE=$(CURDIR)/doc/vtt_top_routed.png VTT_IMAGE_RESOLUTION=3.5 \
	  $(OPENROAD) flow/vtt_top/image.tcl

# The bad case lays a VDD strap across the spine and removes one bank strap. The proof must fail on it.
proof-top-bad:
	mkdir -p build/flowt
	VTT_ODB=$(TOP_RESULTS)/2_floorplan.odb VTT_BAD_ODB=build/flowt/spine_short.odb $(OPENROAD) tests/cases/top_spine_short.tcl
	if TOP_DIR=$(CURDIR)/flow/vtt_top VTT_ODB=build/flowt/spine_short.odb VTT_PROOF_DIR=build/flowt/proof_bad RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) flow/vtt_top/floorplan_proof.tcl; then \
	  echo "proof-top passed a bad floorplan"; exit 1; \
	else echo "proof-top failed on the bad floorplan, as it must"; fi

# CUT COUNTS
# Demand at the binding cuts of each floorplan model in scripts/cut_plans.tcl, counted on the synthesized netlist:
# with every gate at the unit whose registers it feeds (upper bound) and with the unnamed gates free (lower bound).
CUT_PLANS = column column-east band54
.PHONY: cut-counts
cut-counts: synth-top
	mkdir -p build/cut-counts
	for plan in $(CUT_PLANS); do \
	  VTT_PLAN=$$plan VTT_ODB=$(TOP_RESULTS)/1_synth.odb VTT_DUMP=build/cut-counts/$$plan.nets \
	    $(OPENROAD) scripts/cut_count.tcl > build/cut-counts/$$plan.txt 2>&1 || exit 1; \
	  python3 scripts/cut_mincut.py build/cut-counts/$$plan.nets > build/cut-counts/$$plan.mincut.txt || exit 1; \
	  grep -A20 "^cut " build/cut-counts/$$plan.txt; cat build/cut-counts/$$plan.mincut.txt; \
	done
