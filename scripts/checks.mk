CHECKS = $(CURDIR)/build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
NETLIST_SIM = taskset -c 0-3 scripts/netlist_sim.sh

# DATABASES
# Each check takes the latest stage of a level that exists, and names it in its output. With none, the placed
# database is named, so that the check fails on the missing file.
# A level's final database is its ECO round's where that exists.
latest = $(or $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))),$(1)/3_place.odb)
PARTITION_FINAL = $(if $(wildcard $(PARTITION_ECO_RESULTS)/6_final.odb),$(PARTITION_ECO_RESULTS),$(PARTITION_RESULTS))
TOP_FINAL = $(if $(wildcard $(TOP_ECO_RESULTS)/6_final.odb),$(TOP_ECO_RESULTS),$(TOP_RESULTS))
PARTITION_ODB ?= $(call latest,$(PARTITION_FINAL))
TOP_ODB ?= $(call latest,$(TOP_FINAL))
PARTITION_SYNTH ?= $(PARTITION_RESULTS)/1_2_yosys.v
TOP_SYNTH ?= $(TOP_RESULTS)/1_2_yosys.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The final netlists once the flow has written them, else the synthesized ones.
final_or_synth = $(if $(wildcard $(1)/6_final.odb),$(CHECKS)/$(2)_final.v,$(1)/1_2_yosys.v)
PARTITION_NETLIST ?= $(call final_or_synth,$(PARTITION_FINAL),vtt_partition)
TOP_NETLIST ?= $(call final_or_synth,$(TOP_FINAL),vtt_top)

$(CHECKS)/vtt_partition_final.v: $(PARTITION_FINAL)/6_final.odb
	mkdir -p $(CHECKS)
	VTT_ODB=$< VTT_NETLIST=$@ $(CHECK_OPENROAD) scripts/netlist.tcl

$(CHECKS)/vtt_top_final.v: $(TOP_FINAL)/6_final.odb
	mkdir -p $(CHECKS)
	VTT_ODB=$< VTT_NETLIST=$@ $(CHECK_OPENROAD) scripts/netlist.tcl

.PHONY: checks check-scan-partition check-scan-top check-scan-bad check-mbist-partition check-mbist-top \
	check-mbist-bad check-four-state check-four-state-bad check-flat-timing check-flat-timing-trial \
	check-flat-timing-bad check-em check-em-partition check-em-top check-em-bad check-clock-trunk \
	check-clock-trunk-partition check-clock-trunk-top check-clock-trunk-bad

checks: check-scan-partition check-scan-top check-mbist-partition check-mbist-top check-four-state check-flat-timing check-em check-clock-trunk

# SCAN SHIFT
check-scan-partition:
	mkdir -p $(CHECKS)/scan-partition
	@echo "scan_shift: vtt_partition from $(PARTITION_ODB)"
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/scan-partition/vtt_partition.v $(CHECK_OPENROAD) scripts/netlist.tcl
	VTT_NETLISTS=$(CHECKS)/scan-partition/vtt_partition.v VTT_TOP=vtt_partition \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-partition/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(NETLIST_SIM) $(CHECKS)/scan-partition scripts/scan_shift_tb.v scan_shift $(CHECKS)/scan-partition/vtt_partition.v

check-scan-top:
	mkdir -p $(CHECKS)/scan-top
	@echo "scan_shift: vtt_top from $(TOP_ODB) with vtt_partition from $(PARTITION_ODB)"
	VTT_ODB=$(TOP_ODB) VTT_NETLIST=$(CHECKS)/scan-top/vtt_top.v $(CHECK_OPENROAD) scripts/netlist.tcl
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/scan-top/vtt_partition.v $(CHECK_OPENROAD) scripts/netlist.tcl
	VTT_NETLISTS="$(CHECKS)/scan-top/vtt_partition.v $(CHECKS)/scan-top/vtt_top.v" VTT_TOP=vtt_top \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-top/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(NETLIST_SIM) $(CHECKS)/scan-top scripts/scan_shift_tb.v scan_shift -DVTT_TOP \
	  $(CHECKS)/scan-top/vtt_partition.v $(CHECKS)/scan-top/vtt_top.v

# The bad case takes the scan enable off one flop of chain 2, and the shift must fail.
check-scan-bad:
	mkdir -p $(CHECKS)/scan-bad
	VTT_ODB=$(PARTITION_ODB) VTT_SCAN_REPORT=$(PARTITION_REPORTS)/scan_chains.txt \
	  VTT_NETLIST=$(CHECKS)/scan-bad/vtt_partition.v $(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl
	VTT_NETLISTS=$(CHECKS)/scan-bad/vtt_partition.v VTT_TOP=vtt_partition \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-bad/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl
	if $(NETLIST_SIM) $(CHECKS)/scan-bad scripts/scan_shift_tb.v scan_shift $(CHECKS)/scan-bad/vtt_partition.v; then \
	  echo "check-scan-bad: the shift passed a broken chain"; exit 1; \
	else echo "check-scan-bad: the shift failed on the broken chain, as it must"; fi

# MEMORY BIST
check-mbist-partition: $(filter $(CHECKS)/%,$(PARTITION_NETLIST))
	@echo "mbist: vtt_partition from $(PARTITION_NETLIST)"
	$(NETLIST_SIM) $(CHECKS)/mbist-partition scripts/mbist_tb.v mbist $(PARTITION_NETLIST)

check-mbist-top: $(filter $(CHECKS)/%,$(PARTITION_NETLIST) $(TOP_NETLIST))
	@echo "mbist: vtt_top from $(TOP_NETLIST) with vtt_partition from $(PARTITION_NETLIST)"
	$(NETLIST_SIM) $(CHECKS)/mbist-top scripts/mbist_tb.v mbist -DVTT_TOP $(PARTITION_NETLIST) $(TOP_NETLIST)

# The bad case ties one BIST write data bit of a coefficient bank low, and the partition's run must fail.
check-mbist-bad:
	mkdir -p $(CHECKS)/mbist-bad
	VTT_ODB=$(PARTITION_RESULTS)/1_synth.odb VTT_NETLIST=$(CHECKS)/mbist-bad/vtt_partition.v \
	  $(CHECK_OPENROAD) tests/cases/mbist_bad.tcl
	if $(NETLIST_SIM) $(CHECKS)/mbist-bad scripts/mbist_tb.v mbist $(CHECKS)/mbist-bad/vtt_partition.v; then \
	  echo "check-mbist-bad: MBIST passed a stuck data bit"; exit 1; \
	else echo "check-mbist-bad: MBIST failed on the stuck data bit, as it must"; fi

# FOUR-STATE
# The RTL and the synthesized netlists, each level alone and the top with its partitions.
check-four-state:
	$(NETLIST_SIM) $(CHECKS)/four-state-rtl-partition scripts/four_state_tb.v four_state $(RTL_FILES)
	$(NETLIST_SIM) $(CHECKS)/four-state-rtl-top scripts/four_state_tb.v four_state -DVTT_TOP $(RTL_FILES)
	$(NETLIST_SIM) $(CHECKS)/four-state-partition scripts/four_state_tb.v four_state $(PARTITION_SYNTH)
	$(NETLIST_SIM) $(CHECKS)/four-state-top scripts/four_state_tb.v four_state -DVTT_TOP $(PARTITION_SYNTH) $(TOP_SYNTH)

# The bad case takes the reset off the flop behind host_ready, and the run must fail.
check-four-state-bad:
	mkdir -p $(CHECKS)/four-state-bad
	VTT_ODB=$(PARTITION_RESULTS)/1_synth.odb VTT_NETLIST=$(CHECKS)/four-state-bad/vtt_partition.v \
	  $(CHECK_OPENROAD) tests/cases/four_state_bad.tcl
	if $(NETLIST_SIM) $(CHECKS)/four-state-bad scripts/four_state_tb.v four_state $(CHECKS)/four-state-bad/vtt_partition.v; then \
	  echo "check-four-state-bad: the run passed an unknown host_ready"; exit 1; \
	else echo "check-four-state-bad: the run failed on the unknown host_ready, as it must"; fi

# FLAT TIMING
# One sta session for each mode and corner, on the views that signoff writes for each level.
PARTITION_SIGNOFF ?= $(CURDIR)/build/signoff/vtt_partition
TOP_SIGNOFF ?= $(CURDIR)/build/signoff/vtt_top
FLAT_MODES = func shift bist
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_STA = taskset -c 0-3 sta -no_init -no_splash -threads 4 -exit

check-flat-timing:
	mkdir -p $(CHECKS)/flat
	failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  VTT_MODE=$$mode VTT_CORNER=$$corner VTT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	  VTT_PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v VTT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  VTT_PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$corner.spef \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^flat_timing:" $(CHECKS)/flat/$${mode}_$$corner.log; \
	done; done; exit $$failed

# A trial on whatever netlists exist, without parasitics and with ideal clocks. Its figures are estimates and it
# always ends in FAIL.
check-flat-timing-trial:
	mkdir -p $(CHECKS)/flat
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/flat/vtt_partition_trial.v $(CHECK_OPENROAD) scripts/netlist.tcl
	-for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  VTT_TRIAL=1 VTT_MODE=$$mode VTT_CORNER=$$corner VTT_TOP_NETLIST=$(TOP_SYNTH) \
	  VTT_PARTITION_NETLIST=$(CHECKS)/flat/vtt_partition_trial.v VTT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  VTT_PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$corner.spef \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/trial_$${mode}_$$corner.log 2>&1; \
	  grep "^flat_timing: .*worst" $(CHECKS)/flat/trial_$${mode}_$$corner.log; \
	done; done

# The bad case names a partition SPEF that does not exist, and the session must fail.
check-flat-timing-bad:
	mkdir -p $(CHECKS)/flat
	if VTT_MODE=func VTT_CORNER=slow_1p08V_125C VTT_TOP_NETLIST=$(TOP_SYNTH) VTT_PARTITION_NETLIST=$(PARTITION_SYNTH) \
	  VTT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef VTT_PARTITION_SPEF=$(CHECKS)/flat/missing.spef \
	  $(FLAT_STA) scripts/flat_timing.tcl; then \
	  echo "check-flat-timing-bad: flat timing passed without a SPEF"; exit 1; \
	else echo "check-flat-timing-bad: flat timing failed on the missing SPEF, as it must"; fi

# ELECTROMIGRATION
# Signoff's ir check leaves a current file for each supply net beside its database.
check-em: check-em-partition check-em-top

check-em-partition:
	VTT_ODB=$(PARTITION_SIGNOFF)/layout/final.odb VTT_CURRENTS=$(PARTITION_SIGNOFF)/ir $(CHECK_OPENROAD) scripts/em_check.tcl

check-em-top:
	VTT_ODB=$(TOP_SIGNOFF)/layout/final.odb VTT_CURRENTS=$(TOP_SIGNOFF)/ir $(CHECK_OPENROAD) scripts/em_check.tcl

# The bad case is a current file with one Metal5 segment at twice the derated limit and one short line.
check-em-bad:
	rm -rf $(CHECKS)/em-bad
	VTT_ODB=$(PARTITION_ODB) VTT_CURRENTS=$(CHECKS)/em-bad $(CHECK_OPENROAD) tests/cases/em_bad.tcl
	if VTT_ODB=$(PARTITION_ODB) VTT_CURRENTS=$(CHECKS)/em-bad $(CHECK_OPENROAD) scripts/em_check.tcl; then \
	  echo "check-em-bad: the check passed a segment over its limit"; exit 1; \
	else echo "check-em-bad: the check failed on the segment over its limit, as it must"; fi

# CLOCK TRUNKS
check-clock-trunk: check-clock-trunk-partition check-clock-trunk-top

check-clock-trunk-partition:
	@echo "check_clock_trunk: vtt_partition from $(PARTITION_ODB)"
	VTT_ODB=$(PARTITION_ODB) $(CHECK_OPENROAD) scripts/check_clock_trunk.tcl

check-clock-trunk-top:
	@echo "check_clock_trunk: vtt_top from $(TOP_ODB)"
	VTT_ODB=$(TOP_ODB) $(CHECK_OPENROAD) scripts/check_clock_trunk.tcl

# The bad case narrows the trunk's rule to single width on the top's floorplan with its pre-routed spine
# (make spine-top), and the check must fail.
TRUNK_BAD_SOURCE ?= $(CURDIR)/build/flowt/spine.odb
check-clock-trunk-bad:
	mkdir -p $(CHECKS)/trunk
	VTT_ODB=$(TRUNK_BAD_SOURCE) VTT_BAD_ODB=$(CHECKS)/trunk/bad.odb $(CHECK_OPENROAD) tests/cases/clock_trunk_bad.tcl
	if VTT_ODB=$(CHECKS)/trunk/bad.odb $(CHECK_OPENROAD) scripts/check_clock_trunk.tcl; then \
	  echo "check-clock-trunk-bad: the check passed a single-width trunk"; exit 1; \
	else echo "check-clock-trunk-bad: the check failed on the single-width trunk, as it must"; fi
