# POWER INTEGRITY REPORTS
# Each level's report is generated from its sign-off run and the electromigration check's log on that run. The
# record names (POWER_PARTITION_RUN, POWER_TOP_RUN) are shown beside signoff's run names when given.
POWER_REPORT = python3 scripts/power_report.py
POWER_PARTITION_RUN ?=
POWER_TOP_RUN ?=
EM_PARTITION_LOG = $(CHECKS)/em-partition/em_check.log
EM_TOP_LOG = $(CHECKS)/em-top/em_check.log

.PHONY: power-reports power-report-bad

power-reports: doc/power_vtt_partition.rst doc/power_vtt_top.rst

# The check's exit status goes into its log, so that a failing check still leaves figures for the report, and a
# crash leaves a log without a verdict, which the generator refuses.
$(EM_PARTITION_LOG): $(PARTITION_SIGNOFF)/report.json $(PARTITION_SIGNOFF)/layout/final.odb scripts/em_check.tcl
	mkdir -p $(@D)
	VTT_ODB=$(PARTITION_SIGNOFF)/layout/final.odb VTT_CURRENTS=$(PARTITION_SIGNOFF)/ir \
	  $(CHECK_OPENROAD) scripts/em_check.tcl > $@.tmp 2>&1; echo "em_check exit $$?" >> $@.tmp
	mv $@.tmp $@
	tail -2 $@

$(EM_TOP_LOG): $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/layout/final.odb scripts/em_check.tcl
	mkdir -p $(@D)
	VTT_ODB=$(TOP_SIGNOFF)/layout/final.odb VTT_CURRENTS=$(TOP_SIGNOFF)/ir \
	  $(CHECK_OPENROAD) scripts/em_check.tcl > $@.tmp 2>&1; echo "em_check exit $$?" >> $@.tmp
	mv $@.tmp $@
	tail -2 $@

doc/power_vtt_partition.rst: $(PARTITION_SIGNOFF)/report.json $(EM_PARTITION_LOG) scripts/power_report.py
	$(POWER_REPORT) --run $(PARTITION_SIGNOFF) --em $(EM_PARTITION_LOG) --label "$(POWER_PARTITION_RUN)" --out $@

doc/power_vtt_top.rst: $(TOP_SIGNOFF)/report.json $(PARTITION_SIGNOFF)/report.json $(EM_TOP_LOG) scripts/power_report.py
	$(POWER_REPORT) --run $(TOP_SIGNOFF) --partition-run $(PARTITION_SIGNOFF) --em $(EM_TOP_LOG) \
	  --label "$(POWER_TOP_RUN)" --partition-label "$(POWER_PARTITION_RUN)" --out $@

# The bad case is the partition's run with the ir check taken out of its report.json, and the generator must fail.
POWER_BAD = $(CHECKS)/power-bad
power-report-bad: $(EM_PARTITION_LOG)
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/run
	for entry in $(PARTITION_SIGNOFF)/*; do ln -s $$entry $(POWER_BAD)/run/; done
	rm $(POWER_BAD)/run/report.json
	jq 'del(.checks.ir)' $(PARTITION_SIGNOFF)/report.json > $(POWER_BAD)/run/report.json
	cp $(EM_PARTITION_LOG) $(POWER_BAD)/em_check.log
	if $(POWER_REPORT) --run $(POWER_BAD)/run --em $(POWER_BAD)/em_check.log --out $(POWER_BAD)/power.rst; then \
	  echo "power-report-bad: the report was written without the IR section"; exit 1; \
	else echo "power-report-bad: the generator failed on the missing IR section, as it must"; fi

# WORST PATHS
# The worst setup and hold paths of each mode and corner, from each level's sign-off run (scripts/paths_report.py).
# The bad case points the generator at a run folder without path reports, and it must fail.
PATHS_REPORT = python3 scripts/paths_report.py
.PHONY: paths-reports paths-report-bad
paths-reports: doc/paths_vtt_partition.rst doc/paths_vtt_top.rst

doc/paths_vtt_partition.rst: $(PARTITION_SIGNOFF)/report.json scripts/paths_report.py
	$(PATHS_REPORT) --run $(PARTITION_SIGNOFF) --label "$(or $(POWER_PARTITION_RUN),vtt_partition)" --out $@

doc/paths_vtt_top.rst: $(TOP_SIGNOFF)/report.json scripts/paths_report.py
	$(PATHS_REPORT) --run $(TOP_SIGNOFF) --label "$(or $(POWER_TOP_RUN),vtt_top)" --out $@

paths-report-bad:
	rm -rf $(CHECKS)/paths-bad
	mkdir -p $(CHECKS)/paths-bad/run
	if $(PATHS_REPORT) --run $(CHECKS)/paths-bad/run --label bad --out $(CHECKS)/paths-bad/paths.rst; then \
	  echo "paths-report-bad: a page was written without path reports"; exit 1; \
	else echo "paths-report-bad: the generator failed without path reports, as it must"; fi
