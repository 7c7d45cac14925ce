# Revision 4: revision 3's copy of the sources with eco/rev4.patch, in build/rev4.
# A run with a valid tail and no staged burst subtracts its tail chips, so the
# patched model writes the copy's vectors again, as for revision 2. The copy of
# the bench reads them by default and its runs carry no +vectors argument, as
# revision 3's do, because the locked limits judge power on the run named
# test=workload.
REV4_CONFIG := flow/rev4.mk
REV4_DIR := build/rev4
REV4_MODULES := edch_sic_tail_run
REV4_BENCH = $(MAKE) -f $(REV4_DIR)/tb/bench.mk BENCH_DIR=$(REV4_DIR)/bench BENCH_DESIGN=$(REV4_DIR)/design.json \
  BENCH_TB=$(REV4_DIR)/tb/edch_sic_tb.sv

.PHONY: rev4 rev4-bench rev4-signoff-function
rev4: $(REV4_DIR)/design.json

# the new modules go into the file list ahead of the spreader, which instantiates them
$(REV4_DIR)/design.json: $(REV3_DIR)/design.json eco/rev4.patch
	rm -rf $(REV4_DIR)/next
	mkdir -p $(REV4_DIR)/next
	cp -r $(REV3_DIR)/rtl $(REV3_DIR)/model $(REV3_DIR)/tb $(REV4_DIR)/next/
	find $(REV4_DIR)/next/tb/vectors -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	patch -p1 -s --no-backup-if-mismatch -d $(REV4_DIR)/next < eco/rev4.patch
	cd $(REV4_DIR)/next && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/edch_sic_model.py
	cd $(REV4_DIR)/next && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/scenarios.py --out tb/vectors
	sed 's#$(REV3_DIR)/#$(REV4_DIR)/#g' $(REV3_DIR)/design.json > $(REV4_DIR)/next/design.json
	sed -i 's#^  string vectors = "$(REV3_DIR)/tb/vectors";#  string vectors = "$(REV4_DIR)/tb/vectors";#' \
	  $(REV4_DIR)/next/tb/edch_sic_tb.sv
	test $$(grep -c '^  string vectors = "$(REV4_DIR)/tb/vectors";' $(REV4_DIR)/next/tb/edch_sic_tb.sv) -eq 1
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); files = d['files']; \
	  at = files.index('$(REV4_DIR)/rtl/edch_sic_spreader.sv'); \
	  files[at:at] = ['$(REV4_DIR)/rtl/' + m + '.sv' for m in sys.argv[2:]]; \
	  d['flow'] = {'config': '$(REV4_CONFIG)', 'sdc': ['flow/edch_sic_rev3.sdc']}; \
	  d['bench']['plusargs'] = [' '.join(a for a in p.split() if not a.startswith('+vectors=')) \
	    for p in d['bench']['plusargs']]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(REV4_DIR)/next/design.json $(REV4_MODULES)
	for module in $(REV4_MODULES); do test -s $(REV4_DIR)/next/rtl/$$module.sv; done
	rm -rf $(REV4_DIR)/rtl $(REV4_DIR)/model $(REV4_DIR)/tb
	mv $(REV4_DIR)/next/rtl $(REV4_DIR)/next/model $(REV4_DIR)/next/tb $(REV4_DIR)/
	mv $(REV4_DIR)/next/design.json $@
	rmdir $(REV4_DIR)/next

rev4-bench: $(REV4_DIR)/design.json
	$(REV4_BENCH) bench

# sign-off's function checks on the fourth revision
rev4-signoff-function: $(REV4_DIR)/design.json $(REV4_DIR)/extra/stage_flags/cfg.hex
	$(SIGNOFF) run signoff/edch_sic_mo.toml --only lock,design,bench,mutants,coverage -j $(THREADS)

# The run stage_flags of the extra bench: bursts of user 13 cleared and then
# dropped in fill periods of staging buffer 1, written by each revision's own
# model into a folder of its copy. The copy's bench runs it with +vectors=.
STAGE_FLAGS := tests/stage_flags/stage_flags.py

define stage_flags_rule
$(1)/extra/stage_flags/cfg.hex: $(1)/design.json $(STAGE_FLAGS)
	rm -rf $(1)/extra
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(STAGE_FLAGS) --model $(1)/model --out $(1)/extra
	test -s $$@
endef

$(eval $(call stage_flags_rule,$(REV3_DIR)))
$(eval $(call stage_flags_rule,$(REV4_DIR)))

rev3-signoff-function: $(REV3_DIR)/extra/stage_flags/cfg.hex

.PHONY: rev3-stage-flags rev4-stage-flags
rev3-stage-flags: $(REV3_DIR)/extra/stage_flags/cfg.hex
	$(REV3_BENCH) bench BENCH_TESTS=stage_flags BENCH_ARGS=+vectors=$(REV3_DIR)/extra

rev4-stage-flags: $(REV4_DIR)/extra/stage_flags/cfg.hex
	$(REV4_BENCH) bench BENCH_TESTS=stage_flags BENCH_ARGS=+vectors=$(REV4_DIR)/extra

# Runs that subtract their tail alone, and the residual words that they change,
# from revision 3's and revision 4's models on revision 4's scenarios. The
# cases of tests/cases/tail_runs_* must fail with their message.
.PHONY: rev4-tail-runs tail-runs-cases
rev4-tail-runs: $(REV4_DIR)/design.json
	$(PYTHON) scripts/tail_runs.py --before $(REV3_DIR)/model --after $(REV4_DIR)/model \
	  --vectors $(REV4_DIR)/tb/vectors | tee $(REV4_DIR)/tail_runs.txt; test $${PIPESTATUS[0]} -eq 0

tail-runs-cases: $(REV4_DIR)/design.json
	set -e; for case in tests/cases/tail_runs_*; do \
	  if $(PYTHON) scripts/tail_runs.py $$(cat $$case/args) > $(REV4_DIR)/tail_case.log 2>&1; then \
	    echo "$$case passed"; exit 1; fi; \
	  grep -q -F "$$(cat $$case/expect)" $(REV4_DIR)/tail_case.log || { echo "$$case failed otherwise:"; \
	    cat $(REV4_DIR)/tail_case.log; exit 1; }; \
	  echo "$$case failed as expected"; done

# V10 in the bench: each revision's RTL must fail the late run on the other
# revision's vectors
.PHONY: rev4-cross-bench
rev4-cross-bench: $(REV4_DIR)/design.json
	rm -rf $(REV4_DIR)/cross
	! $(MAKE) -f $(REV3_DIR)/tb/bench.mk bench BENCH_DIR=$(REV4_DIR)/cross/rev3 BENCH_DESIGN=$(REV3_DIR)/design.json \
	  BENCH_TB=$(REV3_DIR)/tb/edch_sic_tb.sv BENCH_TESTS=late BENCH_ARGS=+vectors=$(REV4_DIR)/tb/vectors
	! $(MAKE) -f $(REV4_DIR)/tb/bench.mk bench BENCH_DIR=$(REV4_DIR)/cross/rev4 BENCH_DESIGN=$(REV4_DIR)/design.json \
	  BENCH_TB=$(REV4_DIR)/tb/edch_sic_tb.sv BENCH_TESTS=late BENCH_ARGS=+vectors=$(REV3_DIR)/tb/vectors
	grep -h 'BENCH FAIL' $(REV4_DIR)/cross/rev3/late.log $(REV4_DIR)/cross/rev4/late.log

# The run tail_state of the extra bench: runs with a tail and no valid
# scrambling state, written by revision 4's model. The monitor beside it counts
# those runs and fails a run that contributes without a valid scrambling state.
# Its vectors are made after stage_flags, whose rule empties the folder.
TAIL_STATE := tests/tail_state/tail_state.py
TAIL_STATE_MONITOR := tests/tail_state/tail_state_monitor.sv
TAIL_STATE_BENCH = $(MAKE) -f $(REV4_DIR)/tb/bench.mk BENCH_TB="$(REV4_DIR)/tb/edch_sic_tb.sv $(TAIL_STATE_MONITOR)" \
  BENCH_TESTS=tail_state BENCH_ARGS=+vectors=$(REV4_DIR)/extra

$(REV4_DIR)/extra/tail_state/cfg.hex: $(REV4_DIR)/design.json $(REV4_DIR)/extra/stage_flags/cfg.hex $(TAIL_STATE)
	rm -rf $(REV4_DIR)/extra/tail_state
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(TAIL_STATE) --model $(REV4_DIR)/model --out $(REV4_DIR)/extra
	test -s $@

rev4-signoff-function: $(REV4_DIR)/extra/tail_state/cfg.hex

# Runs that go on from the last slot must be reached more than once. A run
# with a stored tail and no valid scrambling state must not occur, because
# the ring error in the run makes every stored state and tail invalid.
.PHONY: rev4-tail-state rev4-cur-ok-fault
rev4-tail-state: $(REV4_DIR)/extra/tail_state/cfg.hex
	$(TAIL_STATE_BENCH) bench BENCH_DIR=$(REV4_DIR)/tail_state BENCH_DESIGN=$(REV4_DIR)/design.json
	grep '^- runs with a tail' $(REV4_DIR)/tail_state/tail_state.log | tee $(REV4_DIR)/tail_state/count.txt
	sed -n 's/.*(\([0-9]*\) continued, \([0-9]*\) stored).*/\1 \2/p' $(REV4_DIR)/tail_state/count.txt \
	  | { read continued stored; test -n "$$stored" && test "$$continued" -ge 2 && test "$$stored" -eq 0; }

# cur_ok dropped from the tail term must make the monitor fail
rev4-cur-ok-fault: $(REV4_DIR)/extra/tail_state/cfg.hex
	rm -rf $(REV4_DIR)/cur_ok_fault
	mkdir -p $(REV4_DIR)/cur_ok_fault
	cp -r $(REV4_DIR)/rtl $(REV4_DIR)/cur_ok_fault/
	patch -p1 -s -d $(REV4_DIR)/cur_ok_fault < tests/tail_state/cur_ok_dropped.patch
	sed 's#$(REV4_DIR)/rtl/#$(REV4_DIR)/cur_ok_fault/rtl/#g' $(REV4_DIR)/design.json > $(REV4_DIR)/cur_ok_fault/design.json
	! $(TAIL_STATE_BENCH) bench BENCH_DIR=$(REV4_DIR)/cur_ok_fault/bench BENCH_DESIGN=$(REV4_DIR)/cur_ok_fault/design.json
	grep 'BENCH FAIL cycle [0-9]*: run of user [0-9]* contributes without a valid scrambling state' \
	  $(REV4_DIR)/cur_ok_fault/bench/tail_state.log
