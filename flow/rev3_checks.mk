# clock slew and mean clock arrival of revision 3, from its routed layout and
# its sign-off run, and the checkers seen to fail on their own cases

# slew at every pin of both clock trees, one session per corner and mode
CLOCK_SLEW_LAYOUT ?= build/rev3/orfs/results/ihp-sg13g2/edch_sic/base/6_final.odb
CLOCK_SLEW_PARASITICS ?= build/signoff/rev3/parasitics
CLOCK_SLEW_SDC_func ?= flow/edch_sic_rev3.sdc
CLOCK_SLEW_SDC_shift ?= flow/edch_sic_shift.sdc
CLOCK_SLEW_DIR ?= build/rev3/final/clock_slew
# The session fails on any register clock pin that its walk misses, and the
# checker on a table with fewer sinks than this (6,361 in the first revision,
# 6,362 in the third revision's tree).
CLOCK_SLEW_MIN_SINKS ?= 6300
CLOCK_SLEW_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

CLOCK_SLEW_CORNERS := slow typ fast
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_NAME_slow := slow_1p08V_125C
CLOCK_SLEW_NAME_typ := typ_1p20V_25C
CLOCK_SLEW_NAME_fast := fast_1p32V_m40C
CLOCK_SLEW_MACRO_LIBS_slow = $(ADDITIONAL_SLOW_LIBS)
CLOCK_SLEW_MACRO_LIBS_typ = $(ADDITIONAL_TYP_LIBS)
CLOCK_SLEW_MACRO_LIBS_fast = $(ADDITIONAL_FAST_LIBS)
CLOCK_SLEW_LIBERTY = $(CLOCK_SLEW_CELL_LIBS)/sg13g2_stdcell_$(CLOCK_SLEW_NAME_$(1)).lib $(CLOCK_SLEW_MACRO_LIBS_$(1))
CLOCK_SLEW_SPEF = $(if $(filter placement,$(CLOCK_SLEW_PARASITICS)),placement,$(abspath \
  $(CLOCK_SLEW_PARASITICS)/$(CLOCK_SLEW_NAME_$(1)).spef))

# The slow limit is the clock-path transition of flow/edch_sic_rev3.sdc, the
# typical one the sign-off's own. Fast is reported only.
CLOCK_SLEW_CHECK = $(PYTHON) scripts/clock_slew.py --limit slow=0.150 --limit typ=0.150

define CLOCK_SLEW_SESSION
	TIMEFORMAT='$(1) $(2) took %R s'; time ( PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLEW_LIBERTY="$(call CLOCK_SLEW_LIBERTY,$(1))" SLEW_LAYOUT=$(abspath $(CLOCK_SLEW_LAYOUT)) \
	  SLEW_SDC="$(abspath $(CLOCK_SLEW_SDC_$(2)))" SLEW_SPEF=$(call CLOCK_SLEW_SPEF,$(1)) \
	  SLEW_CORNER=$(1) SLEW_MODE=$(2) SLEW_TSV=$(CLOCK_SLEW_DIR)/clock_slew_$(1)_$(2).tsv \
	  $(LAYOUT_SHELL) flow/clock_slew.tcl > $(CLOCK_SLEW_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(CLOCK_SLEW_DIR)/logs/$(1)_$(2).log; exit 1; } )

endef

.PHONY: rev3-clock-slew clock-slew-cases rev3-mean-arrival mean-arrival-cases
rev3-clock-slew:
	for file in $(CLOCK_SLEW_LAYOUT) $(foreach mode,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_SDC_$(mode))) \
	  $(foreach corner,$(CLOCK_SLEW_CORNERS),$(filter-out placement,$(call CLOCK_SLEW_SPEF,$(corner))) \
	  $(call CLOCK_SLEW_LIBERTY,$(corner))); do test -s $$file || { echo "rev3-clock-slew: no $$file"; exit 1; }; done
	rm -rf $(CLOCK_SLEW_DIR)
	mkdir -p $(CLOCK_SLEW_DIR)/logs
	$(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),$(call CLOCK_SLEW_SESSION,$(corner),$(mode))))
	$(CLOCK_SLEW_CHECK) --min-sinks $(CLOCK_SLEW_MIN_SINKS) $(CLOCK_SLEW_DIR) | tee $(CLOCK_SLEW_DIR)/clock_slew.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# each case must fail, and with its own message
clock-slew-cases:
	set -e; for case in tests/cases/clock_slew_*; do \
	  if message=$$($(CLOCK_SLEW_CHECK) --min-sinks 4 $$case 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done

# Mean clock arrival of clk in the sign-off run against the first revision's
# (specification, Revision 3: power recovery). It fails above the re-centre
# bound of 0.05 ns, inside the band of 0.1 ns, since a tree that far off must
# be re-centred before sign-off.
MEAN_ARRIVAL_REPORT ?= build/signoff/rev3/report.json
MEAN_ARRIVAL_CHECK = $(PYTHON) scripts/mean_arrival.py --reference slow=1.737 typ=1.108 fast=0.745 \
  --limit 0.1 --recentre 0.05

rev3-mean-arrival:
	$(MEAN_ARRIVAL_CHECK) $(MEAN_ARRIVAL_REPORT)

mean-arrival-cases:
	set -e; for case in tests/cases/mean_arrival_*; do \
	  if message=$$($(MEAN_ARRIVAL_CHECK) $$case/report.json 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done
