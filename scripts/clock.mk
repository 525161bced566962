# CLOCK BALANCE
# Insertion delay and skew of clk at each level and between the top's registers and the partitions', at the slow and
# fast corners.
CLOCK_BALANCE = $(CHECKS)/clock-balance
CLOCK_CORNERS = slow fast
CLOCK_EXTRACTION_slow = slow_1p08V_125C
CLOCK_EXTRACTION_fast = fast_1p32V_m40C

# Limits in ns
CLOCK_MEAN_SKEW_LIMIT = 0.30
CLOCK_BANK_SKEW_LIMIT = 0.00
CLOCK_TOP_LATER_LIMIT_slow = 0.78
CLOCK_TOP_LATER_LIMIT_fast = 0.27
CLOCK_PARTITION_LATER_LIMIT_slow = 0.58
CLOCK_PARTITION_LATER_LIMIT_fast = 0.22

# Sign-off's parasitics of a level serve only when sign-off's layout is the very database checked. Otherwise the
# script estimates them from placement and says so.
clock_spef = $(if $(shell cmp -s $(1) $(2)/layout/final.odb && echo same),$(2)/parasitics/$(CLOCK_EXTRACTION_$(3)).spef)

# One run of the partition and one of the top at a corner. The partition's run writes the arrivals that the top's run
# reads, so it goes first. A failed run marks the target failed and the others still run.
define clock_balance_partition
VTT_ODB=$(PARTITION_ODB) VTT_SDC=constraints/vtt_partition_func.sdc VTT_CORNER=$(1) \
  VTT_SPEF=$(call clock_spef,$(PARTITION_ODB),$(PARTITION_SIGNOFF),$(1)) \
  VTT_ARRIVALS=$(CLOCK_BALANCE)/vtt_partition_$(1).arrivals VTT_BANK_SKEW_LIMIT=$(CLOCK_BANK_SKEW_LIMIT) \
  $(CHECK_OPENROAD) scripts/clock_balance.tcl > $(CLOCK_BALANCE)/vtt_partition_$(1).log 2>&1 || touch $(CLOCK_BALANCE)/failed
grep "^clock_balance:" $(CLOCK_BALANCE)/vtt_partition_$(1).log || tail -5 $(CLOCK_BALANCE)/vtt_partition_$(1).log

endef

define clock_balance_top
VTT_ODB=$(TOP_ODB) VTT_SDC=constraints/vtt_top.sdc VTT_CORNER=$(1) \
  VTT_SPEF=$(call clock_spef,$(TOP_ODB),$(TOP_SIGNOFF),$(1)) \
  VTT_PARTITION_VIEWS=$(PARTITION_VIEWS) VTT_PARTITION_ARRIVALS=$(CLOCK_BALANCE)/vtt_partition_$(1).arrivals \
  VTT_BANK_SKEW_LIMIT=$(CLOCK_BANK_SKEW_LIMIT) VTT_MEAN_SKEW_LIMIT=$(CLOCK_MEAN_SKEW_LIMIT) \
  VTT_TOP_LATER_LIMIT=$(CLOCK_TOP_LATER_LIMIT_$(1)) VTT_PARTITION_LATER_LIMIT=$(CLOCK_PARTITION_LATER_LIMIT_$(1)) \
  $(CHECK_OPENROAD) scripts/clock_balance.tcl > $(CLOCK_BALANCE)/vtt_top_$(1).log 2>&1 || touch $(CLOCK_BALANCE)/failed
grep "^clock_balance:" $(CLOCK_BALANCE)/vtt_top_$(1).log || tail -5 $(CLOCK_BALANCE)/vtt_top_$(1).log

endef

.PHONY: check-clock-balance check-clock-balance-bad
check-clock-balance:
	mkdir -p $(CLOCK_BALANCE)
	rm -f $(CLOCK_BALANCE)/failed
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_balance_partition,$(corner))$(call clock_balance_top,$(corner)))
	test ! -f $(CLOCK_BALANCE)/failed

# The bad case puts three delay cells in front of u_partition2's clk pin, with sign-off's parasitics of the top and a
# short wire on each new net. The run must fail, and on a partition register after a top register in u_partition2.
CLOCK_BAD = $(CLOCK_BALANCE)/bad
CLOCK_BAD_SPEF = $(call clock_spef,$(TOP_ODB),$(TOP_SIGNOFF),slow)
check-clock-balance-bad:
	@test -n "$(CLOCK_BAD_SPEF)" || { echo "check-clock-balance-bad: sign-off's top layout is not $(TOP_ODB)"; exit 1; }
	mkdir -p $(CLOCK_BAD)
	VTT_ODB=$(PARTITION_ODB) VTT_SDC=constraints/vtt_partition_func.sdc VTT_CORNER=slow \
	  VTT_SPEF=$(call clock_spef,$(PARTITION_ODB),$(PARTITION_SIGNOFF),slow) VTT_ARRIVALS=$(CLOCK_BAD)/vtt_partition_slow.arrivals \
	  VTT_BANK_SKEW_LIMIT=$(CLOCK_BANK_SKEW_LIMIT) $(CHECK_OPENROAD) scripts/clock_balance.tcl > $(CLOCK_BAD)/vtt_partition_slow.log 2>&1; \
	  test -f $(CLOCK_BAD)/vtt_partition_slow.arrivals
	VTT_ODB=$(TOP_ODB) VTT_SPEF=$(CLOCK_BAD_SPEF) VTT_BAD_ODB=$(CLOCK_BAD)/vtt_top.odb VTT_BAD_SPEF=$(CLOCK_BAD)/vtt_top.spef \
	  $(CHECK_OPENROAD) tests/cases/clock_balance_bad.tcl
	if VTT_ODB=$(CLOCK_BAD)/vtt_top.odb VTT_SDC=constraints/vtt_top.sdc VTT_CORNER=slow VTT_SPEF=$(CLOCK_BAD)/vtt_top.spef \
	  VTT_PARTITION_VIEWS=$(PARTITION_VIEWS) VTT_PARTITION_ARRIVALS=$(CLOCK_BAD)/vtt_partition_slow.arrivals \
	  VTT_BANK_SKEW_LIMIT=$(CLOCK_BANK_SKEW_LIMIT) VTT_MEAN_SKEW_LIMIT=$(CLOCK_MEAN_SKEW_LIMIT) \
	  VTT_TOP_LATER_LIMIT=$(CLOCK_TOP_LATER_LIMIT_slow) VTT_PARTITION_LATER_LIMIT=$(CLOCK_PARTITION_LATER_LIMIT_slow) \
	  $(CHECK_OPENROAD) scripts/clock_balance.tcl > $(CLOCK_BAD)/vtt_top_slow.log 2>&1; then \
	  grep "^clock_balance:" $(CLOCK_BAD)/vtt_top_slow.log; \
	  echo "check-clock-balance-bad: the check passed a partition clock delayed by three delay cells"; exit 1; \
	fi
	grep "^clock_balance:" $(CLOCK_BAD)/vtt_top_slow.log
	grep -q "^clock_balance: FAIL, .*partition register [0-9.]* ns after a top register.*(u_partition2 against" \
	  $(CLOCK_BAD)/vtt_top_slow.log || { echo "check-clock-balance-bad: the check failed, but not on u_partition2's delay"; exit 1; }
	@echo "check-clock-balance-bad: the check failed on the delayed u_partition2 clock, as it must"
