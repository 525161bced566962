SHELL = /bin/bash
export VTT_HOME := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: help
help:
	@echo "Partition flow (vtt_partition), each stage restarts from the last saved database:"
	@echo "  make synth-partition       synthesis and the outline derived from it (results/.../outline.mk)"
	@echo "  make synth-partition LANES=1   synthesis at one lane for the size comparison, in its own variant"
	@echo "  make floorplan-partition   banks, pins, rows, power grid and scan replacement"
	@echo "  make place-partition       global placement, scan stitching, pins, repair and legal placement"
	@echo "  make cts-partition         clock tree with the Metal5 trunk, then timing repair"
	@echo "  make grt-partition         global route"
	@echo "  make route-partition       detailed route, fill and final views"
	@echo "  make finish-partition      GDS of the routed partition"
	@echo "  make eco-partition         repair round on the finished partition with sign-off's parasitics (variant eco)"
	@echo "  make views-partition       hand-off views in build/vtt_partition/views (LEF, Liberty per corner, netlist, SPEF, GDS, SDC)"
	@echo "  make views-top             hand-off views of the final top in build/vtt_top/views (the same, SDC per mode)"
	@echo "  make check-floorplan       hold the placed partition to the floorplan and scan targets"
	@echo "  make check-floorplan-final the same on the finished partition, where utilization must reach 53%"
	@echo "  make check-floorplan-bad   show that check-floorplan fails on tests/cases/floorplan_bad"
	@echo "  make early-partition       signoff --early on the placed partition"
	@echo "  make check-stage-checks    show that each stage check stops on its bad input"
	@echo "  make paths-partition       worst setup paths of the placed partition with their logic depth"
	@echo "  make signoff               both levels to GDS, views, a whole sign-off run of each level and the own checks"
	@echo "  make ci                   CI: function checks, partition placement and checks, early sign-off of both levels"
	@echo "  make ci-partition          the partition's CI: placement, the checks above and early sign-off"
	@echo "  make image-partition       layout picture of the placed partition"
	@echo "  make image-routed-partition  layout picture of the finished partition"
	@echo "  make clean-STAGE-partition remove one stage and those after it (synth floorplan place cts route)"

# PARTITION
PARTITION_WORK = $(CURDIR)/build/vtt_partition
PARTITION_CONFIG = $(CURDIR)/flow/vtt_partition/config.mk

# The column floorplan of the top (doc/plan.rst), the default, takes a narrower, taller partition of the same area,
# built in a variant of its own (PARTITION_SHAPE=column); PARTITION_SHAPE=band builds the partition of release 1.1.
# The shape follows the top's floorplan (TOP_FLOORPLAN, flow/vtt_top/top.mk) unless set.
TOP_FLOORPLAN ?= column
PARTITION_SHAPE ?= $(TOP_FLOORPLAN)
export VTT_PARTITION_SHAPE = $(PARTITION_SHAPE)
PARTITION_COLUMN_DIE_WIDTH = 1085.76
PARTITION_COLUMN_DIE_HEIGHT = 1039.50
ifneq ($(LANES),)
PARTITION_VARIANT = lanes$(LANES)
else ifeq ($(PARTITION_SHAPE),column)
PARTITION_VARIANT = column
else
PARTITION_VARIANT = base
endif

PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/vtt_partition/$(PARTITION_VARIANT)
PARTITION_LOGS = $(PARTITION_WORK)/logs/ihp-sg13g2/vtt_partition/$(PARTITION_VARIANT)
PARTITION_REPORTS = $(PARTITION_WORK)/reports/ihp-sg13g2/vtt_partition/$(PARTITION_VARIANT)
# The flow's own make runs serially (-j1): under CI's parallel make it looked for 2_1_floorplan.sdc, a side product
# of the floorplan step, before that step had ended, and stopped on a clean checkout.
PARTITION_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
	WORK_HOME=$(PARTITION_WORK) FLOW_VARIANT=$(PARTITION_VARIANT) NUM_CORES=$(NUM_CORES) \
	$(if $(LANES),VTT_LANES=$(LANES)) \
	$(if $(filter column,$(PARTITION_SHAPE)),VTT_PARTITION_DIE_WIDTH=$(PARTITION_COLUMN_DIE_WIDTH) \
	  VTT_PARTITION_DIE_HEIGHT=$(PARTITION_COLUMN_DIE_HEIGHT))

.PHONY: synth-partition outline-partition floorplan-partition place-partition cts-partition grt-partition \
	route-partition finish-partition check-floorplan check-floorplan-final check-floorplan-bad early-partition image-partition image-routed-partition
synth-partition:
	$(PARTITION_ORFS) synth

outline-partition:
	VTT_SYNTH_ODB=$(PARTITION_RESULTS)/1_synth.odb VTT_OUTLINE=$(PARTITION_RESULTS)/outline.mk \
	  $(OPENROAD) flow/vtt_partition/outline.tcl 2>&1 | tee $(PARTITION_LOGS)/1_3_outline.log; exit $${PIPESTATUS[0]}

floorplan-partition: synth-partition
	$(PARTITION_ORFS) floorplan

place-partition: floorplan-partition
	$(PARTITION_ORFS) place

cts-partition: place-partition
	$(PARTITION_ORFS) cts

grt-partition: cts-partition
	$(PARTITION_ORFS) grt

route-partition: grt-partition
	$(PARTITION_ORFS) route

finish-partition: route-partition
	$(PARTITION_ORFS) finish

# ECO ROUND
# A repair round on the finished partition with sign-off's own parasitics of it (its parasitics step alone), written
# to a flow variant of its own, whose final report and GDS the flow then makes. That variant is the partition's
# hand-off and sign-off database.
PARTITION_ECO_SOURCE ?= $(PARTITION_RESULTS)
PARTITION_ECO_VARIANT ?= $(if $(filter column,$(PARTITION_SHAPE)),column-eco,eco)
PARTITION_ECO_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/vtt_partition/$(PARTITION_ECO_VARIANT)
PARTITION_ECO_PARASITICS = $(PARTITION_WORK)/eco-parasitics/$(PARTITION_ECO_VARIANT)
PARTITION_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
	WORK_HOME=$(PARTITION_WORK) FLOW_VARIANT=$(PARTITION_ECO_VARIANT) NUM_CORES=$(NUM_CORES)
.PHONY: eco-partition
eco-partition: finish-partition
	$(MAKE) --no-print-directory $(PARTITION_ECO_RESULTS)/6_final.gds

$(PARTITION_ECO_RESULTS)/6_final.gds: $(PARTITION_ECO_SOURCE)/6_final.odb flow/vtt_partition/eco.tcl
	signoff run signoff/vtt_partition.toml -j $(NUM_CORES) --only parasitics -D results=$(PARTITION_ECO_SOURCE) \
	  --out $(PARTITION_ECO_PARASITICS)
	mkdir -p $(PARTITION_ECO_RESULTS)
	rm -f $(PARTITION_ECO_RESULTS)/6_1_fill.odb
	cp $(addprefix $(PARTITION_ECO_SOURCE)/,1_2_yosys.v 5_route.sdc outline.mk) $(PARTITION_ECO_RESULTS)/
	$(PARTITION_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vtt_partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  VTT_ODB=$(PARTITION_ECO_SOURCE)/6_final.odb VTT_SPEF_DIR=$(PARTITION_ECO_PARASITICS)/parasitics \
	  VTT_ECO_ODB=$(PARTITION_ECO_RESULTS)/6_1_fill.odb
	test -f $(PARTITION_ECO_RESULTS)/6_1_fill.odb
	cp $(PARTITION_ECO_RESULTS)/5_route.sdc $(PARTITION_ECO_RESULTS)/6_1_fill.sdc
	$(PARTITION_ECO_ORFS) do-6_final.sdc do-6_report do-gds

clean-%-partition:
	$(PARTITION_ORFS) clean_$*

check-floorplan:
	VTT_ODB=$(PARTITION_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final:
	VTT_ODB=$(PARTITION_ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The bad case is a placed database whose first bank is turned and moved off its corner. The check must fail on it.
check-floorplan-bad:
	mkdir -p build/flowp
	VTT_ODB=$(PARTITION_RESULTS)/3_place.odb VTT_BAD_ODB=build/flowp/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl
	if VTT_ODB=build/flowp/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan passed a bad floorplan"; exit 1; \
	else echo "check-floorplan failed on the bad floorplan, as it must"; fi

early-partition:
	signoff run signoff/vtt_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out build/signoff-early-partition

image-partition:
	QT_QPA_PLATFORM=offscreen VTT_ODB=$(PARTITION_RESULTS)/3_place.odb VTT_IMAGE=doc/vtt_partition_placed.png VTT_IMAGE_RESOLUTION=2.0 $(OPENROAD) flow/lib/image.tcl

# The routed picture is drawn at 3 um a pixel, which keeps the file near 220 kB.
image-routed-partition:
	QT_QPA_PLATFORM=offscreen VTT_ODB=$(PARTITION_ECO_RESULTS)/6_final.odb VTT_IMAGE=doc/vtt_partition_routed.png \
	  VTT_IMAGE_RESOLUTION=3.0 $(OPENROAD) flow/lib/image.tcl

# HAND-OFF VIEWS
# Abstract LEF, Liberty and SPEF for each corner, netlist, GDS and the mode SDCs, from the finished partition. Each
# corner is written in a session of its own. The LEF's obstruction ends 6.84 um inside the north and south edges (at
# y 1,100.7 um in the north), so that the top's global router reaches the routing rows along the pin edges (run
# top-grt-4). The partition's own shapes in those bands stay obstructed.
PARTITION_VIEWS_DIR ?= $(CURDIR)/build/vtt_partition/views$(if $(filter column,$(PARTITION_SHAPE)),-column)
PARTITION_VIEWS_ODB ?= $(PARTITION_ECO_RESULTS)/6_final.odb
PARTITION_VIEWS_PULLBACK = 6.84
.PHONY: views-partition
views-partition: $(if $(filter $(PARTITION_ECO_RESULTS)/%,$(PARTITION_VIEWS_ODB)),eco-partition)
	mkdir -p $(PARTITION_VIEWS_DIR)
	for corner in slow typ fast; do \
	  VTT_CORNER=$$corner VTT_DESIGN=vtt_partition VTT_VIEWS=$(PARTITION_VIEWS_DIR) VTT_ODB=$(PARTITION_VIEWS_ODB) \
	    VTT_SDC=constraints/vtt_partition_func.sdc VTT_MACROS=RM_IHPSG13_1P_512x32_c2_bm_bist FLOW_LIB=$(CURDIR)/flow/lib \
	    VTT_VIEWS_PULLBACK=$(PARTITION_VIEWS_PULLBACK) \
	    $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(PARTITION_VIEWS_DIR)/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	cp $(dir $(PARTITION_VIEWS_ODB))6_final.gds $(PARTITION_VIEWS_DIR)/vtt_partition.gds
	cp constraints/vtt_partition_func.sdc constraints/vtt_partition_shift.sdc constraints/vtt_partition_bist.sdc \
	  $(PARTITION_VIEWS_DIR)/

# The partition's part of CI: the flow through placement with its stage checks, the floorplan and scan check and
# its failing case, and the early sign-off run on the placed database.
.PHONY: ci-partition
ci-partition: place-partition
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-stage-checks early-partition

# TOP
include flow/vtt_top/top.mk

# The stage checks stop the flow on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# and an unconnected supply. Each is spoiled here on the placed partition and must fail.
.PHONY: check-stage-checks
check-stage-checks:
	VTT_ODB=$(PARTITION_RESULTS)/3_place.odb $(OPENROAD) tests/cases/stage_checks.tcl

.PHONY: paths-partition
paths-partition:
	VTT_ODB=$(PARTITION_RESULTS)/3_place.odb VTT_SDC=constraints/vtt_partition_func.sdc $(OPENROAD) flow/lib/worst_paths.tcl

include scripts/checks.mk
include scripts/power.mk
include scripts/clock.mk

# SIGN-OFF
# Every step runs even when one before it fails, and the target fails if any did. Each stage runs at the thread count
# of its recorded run, so that its results repeat.
PARTITION_PLACE_CORES ?= 4
PARTITION_CORES ?= 6
TOP_PLACE_CORES ?= 7
TOP_CORES ?= 12
SIGNOFF_OUT = $(CURDIR)/build/signoff
# The fourth ECO round repairs setup to 0.2 ns on the top's own view. A path from a partition output reads up to
# 0.14 ns worse in flat timing than in that view (the partition's output buffer at its real load, and the spine's
# root at the partitions' real clock pins), and the earlier rounds' 0.05 ns left -0.061 ns flat (run top-route-14).
TOP_LAST_ECO_SETUP_MARGIN ?= 0.2
.PHONY: signoff
signoff:
	failed=0; \
	$(MAKE) --no-print-directory place-partition NUM_CORES=$(PARTITION_PLACE_CORES) || failed=1; \
	$(MAKE) --no-print-directory views-partition NUM_CORES=$(PARTITION_CORES) || failed=1; \
	test -f $(PARTITION_HANDOFF)/vtt_partition.lef || exit 1; \
	$(MAKE) --no-print-directory grt-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_PLACE_CORES) || failed=1; \
	$(MAKE) --no-print-directory finish-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) || failed=1; \
	$(MAKE) --no-print-directory eco-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) || failed=1; \
	$(MAKE) --no-print-directory eco-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco TOP_ECO_VARIANT=$(TOP_VARIANT)-eco2 || failed=1; \
	$(MAKE) --no-print-directory eco-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) ECO_DONT_USE=sg13g2_buf_1 ECO_BUFFER_INPUT_PORTS=1 \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco2 TOP_ECO_VARIANT=$(TOP_VARIANT)-eco3 || failed=1; \
	$(MAKE) --no-print-directory eco-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) ECO_DONT_USE=sg13g2_buf_1 ECO_BUFFER_INPUT_PORTS=1 \
	  ECO_SETUP_MARGIN=$(TOP_LAST_ECO_SETUP_MARGIN) \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco3 TOP_ECO_VARIANT=$(TOP_VARIANT)-eco4 || failed=1; \
	$(MAKE) --no-print-directory views-top PARTITION_VIEWS=$(PARTITION_HANDOFF) NUM_CORES=$(TOP_CORES) || failed=1; \
	signoff run signoff/vtt_partition.toml -j $(TOP_CORES) -D results=$(PARTITION_ECO_RESULTS) --out $(SIGNOFF_OUT)/vtt_partition || failed=1; \
	signoff run signoff/vtt_top.toml -j $(TOP_CORES) $(TOP_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/vtt_top || failed=1; \
	$(MAKE) --no-print-directory -k checks PARTITION_VIEWS=$(PARTITION_HANDOFF) TOP_SIGNOFF=$(SIGNOFF_OUT)/vtt_top || failed=1; \
	$(MAKE) --no-print-directory power-reports PARTITION_VIEWS=$(PARTITION_HANDOFF) TOP_SIGNOFF=$(SIGNOFF_OUT)/vtt_top || failed=1; \
	$(MAKE) --no-print-directory paths-reports PARTITION_VIEWS=$(PARTITION_HANDOFF) TOP_SIGNOFF=$(SIGNOFF_OUT)/vtt_top || failed=1; \
	exit $$failed

# CI
# Function checks at both levels, the partition through global placement with its stage checks, floorplan and scan
# check and early sign-off, and the top's early sign-off on its synthesized netlist, side by side.
.PHONY: ci ci-function ci-early-top
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-partition ci-early-top ci-decks

# The own layout checks outside the flow must each fail on their bad GDS.
.PHONY: ci-decks
ci-decks:
	$(MAKE) --no-print-directory check-antenna-strict-bad check-topmetal2-bad

ci-function:
	signoff run signoff/vtt_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
	signoff run signoff/vtt_partition.toml --only lock,design,bench --out build/ci/partition-function

# CI starts with no routed partition, so the top is judged against the views its flow was synthesized with.
ci-early-top: synth-top
	signoff run signoff/vtt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D floorplan=$(TOP_FLOORPLAN) -D partition_views=$(PARTITION_VIEWS) \
	  --out build/ci/top-early
