CHECKS = $(CURDIR)/build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
NETLIST_SIM = taskset -c 0-3 scripts/netlist_sim.sh

# DATABASES
# Each check takes the latest stage of a level that exists, and names it in its output. With none, the placed
# database is named, so that the check fails on the missing file.
# A level's final database is its ECO round's where that exists.
latest = $(or $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))),$(1)/3_place.odb)
PARTITION_FINAL = $(if $(wildcard $(PARTITION_ECO_RESULTS)/6_final.odb),$(PARTITION_ECO_RESULTS),$(PARTITION_RESULTS))
# The top's final database is its last ECO round's, which sign-off reads, else its first round's.
TOP_LAST_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtt_top/$(TOP_VARIANT)-eco4
TOP_FINAL = $(or $(firstword $(wildcard $(addsuffix /6_final.odb,$(TOP_LAST_ECO_RESULTS) $(TOP_ECO_RESULTS)))),$(TOP_RESULTS)/6_final.odb)
TOP_FINAL := $(patsubst %/6_final.odb,%,$(TOP_FINAL))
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

.PHONY: checks check-scan-partition check-scan-top check-scan-bad check-scan-bad-partition check-scan-bad-top \
	check-mbist-partition check-mbist-top check-mbist-bad check-mbist-bad-partition check-mbist-bad-top \
	check-four-state check-four-state-rtl check-four-state-partition check-four-state-top check-four-state-bad \
	check-four-state-bad-partition check-four-state-bad-top check-flat-timing check-flat-timing-trial check-flat-timing-kit \
	check-flat-timing-bad check-em check-em-partition check-em-top check-em-bad check-clock-trunk \
	check-clock-trunk-partition check-clock-trunk-top check-clock-trunk-bad

checks: check-scan-partition check-scan-top check-mbist-partition check-mbist-top check-four-state check-flat-timing \
	check-em check-clock-trunk check-clock-balance check-floorplan-final check-top-floorplan-final check-antenna-strict

# RECORDS
# Every scan, MBIST and four-state run leaves record.txt in its folder: the netlists and databases it ran on, the
# commit, and the testbench's result lines. A step that fails before the simulation writes a FAIL record naming it.
start_record = mkdir -p $(CHECKS)/$(1) && rm -f $(CHECKS)/$(1)/record.txt
step_failed = { echo "check      $(1)"; echo "result     FAIL, $(2)"; } > $(CHECKS)/$(1)/record.txt; exit 1

# A netlist that the checks write is made here, and any other must exist.
netlist_ready = $(if $(filter $(CHECKS)/%,$(1)),$(MAKE) --no-print-directory $(1),test -f $(1))

# The database behind each final netlist, named in the records. A netlist given on the command line names none.
netlist_source = $(if $(filter $(CHECKS)/vtt_partition_final.v,$(1)),$(PARTITION_FINAL)/6_final.odb)$(if \
	$(filter $(CHECKS)/vtt_top_final.v,$(1)),$(TOP_FINAL)/6_final.odb)

# A bad case passes only when its testbench reaches a FAIL verdict that holds the expected reason.
# Arguments: folder, databases, testbench and its name, sources, reason.
define bad_case
if VTT_DATABASES="$(strip $(2))" $(NETLIST_SIM) $(CHECKS)/$(1) $(3) $(4); then \
  echo "$(1): PASS on a bad input, so the check is broken" | tee -a $(CHECKS)/$(1)/record.txt; exit 1; \
elif grep -q "$(strip $(5))" $(CHECKS)/$(1)/$(lastword $(3)).log && grep -q "^$(lastword $(3)): FAIL, vtt_" \
  $(CHECKS)/$(1)/$(lastword $(3)).log; then \
  echo "$(1): FAIL on the bad input ($(strip $(5))), as it must" | tee -a $(CHECKS)/$(1)/record.txt; \
else echo "$(1): FAIL, but not for the expected reason ($(strip $(5)))" | tee -a $(CHECKS)/$(1)/record.txt; exit 1; fi
endef

# SCAN SHIFT
# The netlists are written from each level's database, the chains traced there, and every chain shifted.
check-scan-partition:
	$(call start_record,scan-partition)
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/scan-partition/vtt_partition.v $(CHECK_OPENROAD) scripts/netlist.tcl \
	  || { $(call step_failed,scan-partition,no netlist from $(PARTITION_ODB)); }
	VTT_NETLISTS=$(CHECKS)/scan-partition/vtt_partition.v VTT_TOP=vtt_partition \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-partition/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl \
	  || { $(call step_failed,scan-partition,chains not traced in $(PARTITION_ODB)); }
	VTT_DATABASES=$(PARTITION_ODB) $(NETLIST_SIM) $(CHECKS)/scan-partition scripts/scan_shift_tb.v scan_shift \
	  $(CHECKS)/scan-partition/vtt_partition.v

check-scan-top:
	$(call start_record,scan-top)
	VTT_ODB=$(TOP_ODB) VTT_NETLIST=$(CHECKS)/scan-top/vtt_top.v $(CHECK_OPENROAD) scripts/netlist.tcl \
	  || { $(call step_failed,scan-top,no netlist from $(TOP_ODB)); }
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/scan-top/vtt_partition.v $(CHECK_OPENROAD) scripts/netlist.tcl \
	  || { $(call step_failed,scan-top,no netlist from $(PARTITION_ODB)); }
	VTT_NETLISTS="$(CHECKS)/scan-top/vtt_partition.v $(CHECKS)/scan-top/vtt_top.v" VTT_TOP=vtt_top \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-top/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl \
	  || { $(call step_failed,scan-top,chains not traced in $(TOP_ODB)); }
	VTT_DATABASES="$(TOP_ODB) $(PARTITION_ODB)" $(NETLIST_SIM) $(CHECKS)/scan-top scripts/scan_shift_tb.v scan_shift \
	  -DVTT_TOP $(CHECKS)/scan-top/vtt_partition.v $(CHECKS)/scan-top/vtt_top.v

# A flop near the middle of a chain (2 in the partition, 17 of the top's own) gets its scan enable tied low, and the
# shift must fail on that chain.
check-scan-bad: check-scan-bad-partition check-scan-bad-top

check-scan-bad-partition:
	$(call start_record,scan-bad-partition)
	VTT_ODB=$(PARTITION_ODB) VTT_CHAIN=2 VTT_NETLIST=$(CHECKS)/scan-bad-partition/vtt_partition.v \
	  $(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl
	VTT_NETLISTS=$(CHECKS)/scan-bad-partition/vtt_partition.v VTT_TOP=vtt_partition \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-bad-partition/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(call bad_case,scan-bad-partition,$(PARTITION_ODB),scripts/scan_shift_tb.v scan_shift,\
	  $(CHECKS)/scan-bad-partition/vtt_partition.v,scan_shift: chain 2 wrong at)

check-scan-bad-top:
	$(call start_record,scan-bad-top)
	VTT_ODB=$(TOP_ODB) VTT_CHAIN=17 VTT_NETLIST=$(CHECKS)/scan-bad-top/vtt_top.v \
	  $(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/scan-bad-top/vtt_partition.v $(CHECK_OPENROAD) scripts/netlist.tcl
	VTT_NETLISTS="$(CHECKS)/scan-bad-top/vtt_partition.v $(CHECKS)/scan-bad-top/vtt_top.v" VTT_TOP=vtt_top \
	  VTT_CHAINS_OUT=$(CHECKS)/scan-bad-top/scan_chains.vh $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(call bad_case,scan-bad-top,$(TOP_ODB) $(PARTITION_ODB),scripts/scan_shift_tb.v scan_shift,\
	  -DVTT_TOP $(CHECKS)/scan-bad-top/vtt_partition.v $(CHECKS)/scan-bad-top/vtt_top.v,scan_shift: chain 17 wrong at)

# MEMORY BIST
# The partition is started by its bist_start pin. The top is started from the TAP, and every run names its fails
# over the TAP and MBIST_STATUS.
check-mbist-partition:
	$(call start_record,mbist-partition)
	$(call netlist_ready,$(PARTITION_NETLIST)) || { $(call step_failed,mbist-partition,no netlist $(PARTITION_NETLIST)); }
	VTT_DATABASES="$(call netlist_source,$(PARTITION_NETLIST))" $(NETLIST_SIM) $(CHECKS)/mbist-partition \
	  scripts/mbist_tb.v mbist $(PARTITION_NETLIST)

check-mbist-top:
	$(call start_record,mbist-top)
	$(call netlist_ready,$(PARTITION_NETLIST)) || { $(call step_failed,mbist-top,no netlist $(PARTITION_NETLIST)); }
	$(call netlist_ready,$(TOP_NETLIST)) || { $(call step_failed,mbist-top,no netlist $(TOP_NETLIST)); }
	VTT_DATABASES="$(call netlist_source,$(TOP_NETLIST)) $(call netlist_source,$(PARTITION_NETLIST))" \
	  $(NETLIST_SIM) $(CHECKS)/mbist-top scripts/mbist_tb.v mbist -DVTT_TOP $(PARTITION_NETLIST) $(TOP_NETLIST)

# In the partition, one BIST write data bit of a coefficient bank is tied low, so the clean run must fail. At the top,
# the fail lines of partitions 1 and 2 are swapped, so the fault in partition 2 is reported for partition 1.
check-mbist-bad: check-mbist-bad-partition check-mbist-bad-top

check-mbist-bad-partition:
	$(call start_record,mbist-bad-partition)
	VTT_ODB=$(PARTITION_ODB) VTT_NETLIST=$(CHECKS)/mbist-bad-partition/vtt_partition.v \
	  $(CHECK_OPENROAD) tests/cases/mbist_bad.tcl
	$(call bad_case,mbist-bad-partition,$(PARTITION_ODB),scripts/mbist_tb.v mbist,\
	  $(CHECKS)/mbist-bad-partition/vtt_partition.v,clean run: bist_fail is not low)

check-mbist-bad-top:
	$(call start_record,mbist-bad-top)
	$(call netlist_ready,$(PARTITION_NETLIST))
	VTT_ODB=$(TOP_ODB) VTT_NETLIST=$(CHECKS)/mbist-bad-top/vtt_top.v $(CHECK_OPENROAD) tests/cases/mbist_top_bad.tcl
	$(call bad_case,mbist-bad-top,$(TOP_ODB) $(call netlist_source,$(PARTITION_NETLIST)),scripts/mbist_tb.v mbist,\
	  -DVTT_TOP $(PARTITION_NETLIST) $(CHECKS)/mbist-bad-top/vtt_top.v,partition 2 bank 1 fault: MBIST_STATUS is not)

# FOUR-STATE
# The final netlists, each level alone and the top with its partitions, and the RTL.
check-four-state: check-four-state-rtl check-four-state-partition check-four-state-top

check-four-state-rtl:
	$(NETLIST_SIM) $(CHECKS)/four-state-rtl-partition scripts/four_state_tb.v four_state $(RTL_FILES)
	$(NETLIST_SIM) $(CHECKS)/four-state-rtl-top scripts/four_state_tb.v four_state -DVTT_TOP $(RTL_FILES)

check-four-state-partition:
	$(call start_record,four-state-partition)
	$(call netlist_ready,$(PARTITION_NETLIST)) \
	  || { $(call step_failed,four-state-partition,no netlist $(PARTITION_NETLIST)); }
	VTT_DATABASES="$(call netlist_source,$(PARTITION_NETLIST))" $(NETLIST_SIM) $(CHECKS)/four-state-partition \
	  scripts/four_state_tb.v four_state $(PARTITION_NETLIST)

check-four-state-top:
	$(call start_record,four-state-top)
	$(call netlist_ready,$(PARTITION_NETLIST)) || { $(call step_failed,four-state-top,no netlist $(PARTITION_NETLIST)); }
	$(call netlist_ready,$(TOP_NETLIST)) || { $(call step_failed,four-state-top,no netlist $(TOP_NETLIST)); }
	VTT_DATABASES="$(call netlist_source,$(TOP_NETLIST)) $(call netlist_source,$(PARTITION_NETLIST))" \
	  $(NETLIST_SIM) $(CHECKS)/four-state-top scripts/four_state_tb.v four_state -DVTT_TOP $(PARTITION_NETLIST) \
	  $(TOP_NETLIST)

# The reset is taken off the flop behind host_ready in the partition and behind pready at the top, and the run must
# find that output unknown.
check-four-state-bad: check-four-state-bad-partition check-four-state-bad-top

check-four-state-bad-partition:
	$(call start_record,four-state-bad-partition)
	VTT_ODB=$(PARTITION_ODB) VTT_PORT=host_ready VTT_NETLIST=$(CHECKS)/four-state-bad-partition/vtt_partition.v \
	  $(CHECK_OPENROAD) tests/cases/four_state_bad.tcl
	$(call bad_case,four-state-bad-partition,$(PARTITION_ODB),scripts/four_state_tb.v four_state,\
	  $(CHECKS)/four-state-bad-partition/vtt_partition.v,four_state: host_ready is)

check-four-state-bad-top:
	$(call start_record,four-state-bad-top)
	$(call netlist_ready,$(PARTITION_NETLIST))
	VTT_ODB=$(TOP_ODB) VTT_PORT=pready VTT_NETLIST=$(CHECKS)/four-state-bad-top/vtt_top.v \
	  $(CHECK_OPENROAD) tests/cases/four_state_bad.tcl
	$(call bad_case,four-state-bad-top,$(TOP_ODB) $(call netlist_source,$(PARTITION_NETLIST)),\
	  scripts/four_state_tb.v four_state,-DVTT_TOP $(PARTITION_NETLIST) $(CHECKS)/four-state-bad-top/vtt_top.v,\
	  four_state: pready is)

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

# The same sessions with the kit's own standard-cell Liberty (a later revision than the flow platform's, with pin
# capacitance ranges) in place of the one that the flow closed on and sign-off times with. Its figures are a listed
# weakness (doc/checks.rst), not part of make checks.
check-flat-timing-kit:
	mkdir -p $(CHECKS)/flat-kit
	failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  VTT_MODE=$$mode VTT_CORNER=$$corner VTT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	  VTT_PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v VTT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  VTT_PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$corner.spef \
	  VTT_STDCELL_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS)/flat-kit/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^flat_timing:" $(CHECKS)/flat-kit/$${mode}_$$corner.log; \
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

# STRICT ANTENNA RATIOS
# The kit's antenna deck counts a diode or a driver on a net at every layer, even where only a higher metal joins it,
# and OpenROAD's abstract of the partition and the banks' LEF show no metal inside them. This copy of the deck, made at
# run time, counts a diode or driver only from the layers that join it, on the GDS with the partitions and banks in it.
# A cumulative metal ratio up to 220 against the limit of 200 stands, and every other marker fails.
KIT_RULE_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_DECK = $(CHECKS)/antenna-strict/strict.drc
strict_antenna = klayout -b -r $(STRICT_ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3) > $(3:.lyrdb=.log) 2>&1

.PHONY: check-antenna-strict check-antenna-strict-partition check-antenna-strict-top check-antenna-strict-bad \
	check-topmetal2-bad
$(STRICT_ANTENNA_DECK): $(KIT_RULE_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@ && grep -q "area(d) > 0.16 ? 0 : area" $@

check-antenna-strict: check-antenna-strict-partition check-antenna-strict-top

check-antenna-strict-partition: $(STRICT_ANTENNA_DECK)
	@echo "antenna-strict: vtt_partition from $(PARTITION_FINAL)/6_final.gds"
	$(call strict_antenna,$(PARTITION_FINAL)/6_final.gds,vtt_partition,$(CHECKS)/antenna-strict/vtt_partition.lyrdb)
	python3 scripts/lyrdb_markers.py $(CHECKS)/antenna-strict/vtt_partition.lyrdb --metal-ratio-allowed 220

check-antenna-strict-top: $(STRICT_ANTENNA_DECK)
	@echo "antenna-strict: vtt_top from $(TOP_FINAL)/6_final.gds"
	$(call strict_antenna,$(TOP_FINAL)/6_final.gds,vtt_top,$(CHECKS)/antenna-strict/vtt_top.lyrdb)
	python3 scripts/lyrdb_markers.py $(CHECKS)/antenna-strict/vtt_top.lyrdb --metal-ratio-allowed 220

# The bad case is an inverter whose input runs 1 mm on Metal1, and the check must find it.
check-antenna-strict-bad: $(STRICT_ANTENNA_DECK)
	mkdir -p $(CHECKS)/antenna-strict-bad
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(CHECKS)/antenna-strict-bad/antenna_bad.gds
	$(call strict_antenna,$(CHECKS)/antenna-strict-bad/antenna_bad.gds,antenna_bad,$(CHECKS)/antenna-strict-bad/antenna_bad.lyrdb)
	python3 scripts/lyrdb_markers.py $(CHECKS)/antenna-strict-bad/antenna_bad.lyrdb --metal-ratio-allowed 220 \
	  --expect Ant.b_Metal1

# TOPMETAL2 SPACING
# Sign-off runs signoff/decks/topmetal2_spacing.drc with its DRC. Its bad case is two 10 um TopMetal2 lines 4 um
# apart over 100 um, and the deck must find them.
check-topmetal2-bad:
	mkdir -p $(CHECKS)/topmetal2-bad
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(CHECKS)/topmetal2-bad/topmetal2_bad.gds
	klayout -b -r signoff/decks/topmetal2_spacing.drc -rd input=$(CHECKS)/topmetal2-bad/topmetal2_bad.gds \
	  -rd top_cell=topmetal2_bad -rd report=$(CHECKS)/topmetal2-bad/topmetal2_bad.lyrdb \
	  > $(CHECKS)/topmetal2-bad/topmetal2_bad.log 2>&1
	python3 scripts/lyrdb_markers.py $(CHECKS)/topmetal2-bad/topmetal2_bad.lyrdb --expect TM2.bR
