# where a sign-off run's power goes: classes, units, flops, clock gates and the scan flop's clock-pin energy
POWER_RUN ?= build/signoff/rev2
POWER_DIR ?= build/power/rev2
POWER_CASES_DIR ?= build/power/cases
POWER_REPORT = $(PYTHON) scripts/power_report.py --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --register-suffix '$(REGISTER_SUFFIX)'

.PHONY: power-report power-report-cases
power-report:
	mkdir -p $(POWER_DIR)
	$(POWER_REPORT) --run $(POWER_RUN) --out $(POWER_DIR) | tee $(POWER_DIR)/power_report.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# every case must fail, and with the message in its expect file
power-report-cases:
	mkdir -p $(POWER_CASES_DIR)
	set -e; for case in tests/cases/power_report_*; do \
	  log=$(POWER_CASES_DIR)/$$(basename $$case).log; \
	  if $(POWER_REPORT) --run $$case --out $(POWER_CASES_DIR)/$$(basename $$case) > $$log 2>&1; then \
	    echo "FAIL $$case passed"; exit 1; fi; \
	  if ! grep -E -f $$case/expect $$log; then echo "FAIL $$case failed for another reason"; cat $$log; exit 1; fi; \
	  echo "PASS $$case fails as it must"; done

# what finer clock gating would save, group by group, from the hold share of
# the workload run and the power report of the same revision
GATING_COUNT = $(PYTHON) scripts/gating_count.py --enable-kind '$(REGISTER_ENABLE)'

.PHONY: gating-count gating-count-cases power-analysis
gating-count:
	$(GATING_COUNT) --hold $(HOLD_SHARE_DIR)/hold_share.tsv --flops $(POWER_DIR)/flops.tsv \
	  --gates $(POWER_DIR)/gates.tsv --out $(POWER_DIR)/gating.tsv | tee $(POWER_DIR)/gating.txt; \
	  test $${PIPESTATUS[0]} -eq 0

gating-count-cases:
	mkdir -p $(POWER_CASES_DIR)
	$(GATING_COUNT) --hold tests/power/gating_good/hold_share.tsv --flops tests/power/gating_good/flops.tsv \
	  --gates tests/power/gating_good/gates.tsv --out $(POWER_CASES_DIR)/gating_good.tsv
	set -e; for case in tests/cases/gating_count_*; do \
	  log=$(POWER_CASES_DIR)/$$(basename $$case).log; \
	  if $(GATING_COUNT) --hold $$case/hold_share.tsv --flops $$case/flops.tsv --gates $$case/gates.tsv \
	    --out $(POWER_CASES_DIR)/$$(basename $$case).tsv > $$log 2>&1; then echo "FAIL $$case passed"; exit 1; fi; \
	  grep -F -f $$case/expect $$log; echo "PASS $$case fails as it must"; done

# every count of a revision's power from its sign-off run and routed database
power-analysis:
	$(MAKE) power-report clock-network sizing-count hold-share \
	  CLOCK_RUN=$(POWER_RUN) CLOCK_DIR=$(POWER_DIR)/clock SIZING_DIR=$(POWER_DIR)/sizing
	$(MAKE) gating-count
