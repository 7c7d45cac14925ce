# The change to the windows at a change of D (eco/d_change.patch) stays out of
# the signed-off revisions, because the locked vectors of config, delays and
# review hold the double subtraction that it removes. It runs here on a
# patched copy of the first revision's rtl/ and model/.
D_CHANGE_DIR := build/d_change
D_CHANGE_RUNS := config delays review
D_CHANGE_BENCH = $(MAKE) -f $(REV2_DIR)/tb/bench.mk BENCH_TB=$(REV2_DIR)/tb/edch_sic_tb.sv

$(D_CHANGE_DIR)/design.json: design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.mk) eco/d_change.patch \
  eco/rev2.patch eco/rev3.patch eco/rev4.patch
	rm -rf $(D_CHANGE_DIR)
	mkdir -p $(D_CHANGE_DIR)
	cp -r rtl model $(D_CHANGE_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(D_CHANGE_DIR) < eco/d_change.patch
	cd $(D_CHANGE_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/edch_sic_model.py
	mkdir -p $(D_CHANGE_DIR)/stack
	cp -r rtl model tb design.json $(D_CHANGE_DIR)/stack/
	rm -rf $(D_CHANGE_DIR)/stack/tb/vectors
	for change in eco/d_change.patch eco/rev2.patch eco/rev3.patch eco/rev4.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(D_CHANGE_DIR)/stack < $$change || exit 1; done
	sed 's#"rtl/#"$(D_CHANGE_DIR)/rtl/#g' design.json > $@

$(D_CHANGE_DIR)/vectors/d_change/cfg.hex: $(D_CHANGE_DIR)/design.json model/scenarios.py tests/d_change/d_change.py
	rm -rf $(D_CHANGE_DIR)/vectors
	cd $(D_CHANGE_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/scenarios.py --out vectors
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/d_change/d_change.py --model $(D_CHANGE_DIR)/model --out $(D_CHANGE_DIR)/vectors
	test -s $@

.PHONY: d-change-check
d-change-check: $(D_CHANGE_DIR)/vectors/d_change/cfg.hex $(REV2_DIR)/design.json
	rm -rf $(D_CHANGE_DIR)/logs $(D_CHANGE_DIR)/summary.txt $(D_CHANGE_DIR)/changed.txt $(D_CHANGE_DIR)/res_lines.txt
	mkdir -p $(D_CHANGE_DIR)/logs

# the run on the copy and on the first revision
	$(D_CHANGE_BENCH) bench BENCH_DIR=$(D_CHANGE_DIR)/bench BENCH_DESIGN=$(D_CHANGE_DIR)/design.json \
	  BENCH_TESTS=d_change BENCH_ARGS=+vectors=$(D_CHANGE_DIR)/vectors
	! $(D_CHANGE_BENCH) bench BENCH_DIR=$(D_CHANGE_DIR)/rev1_bench BENCH_DESIGN=design.json \
	  BENCH_TESTS=d_change BENCH_ARGS=+vectors=$(D_CHANGE_DIR)/vectors
	grep -F "$$(cat tests/d_change/expect)" $(D_CHANGE_DIR)/rev1_bench/d_change.log
	cp $(D_CHANGE_DIR)/bench/d_change.log $(D_CHANGE_DIR)/logs/d_change.copy.log
	cp $(D_CHANGE_DIR)/rev1_bench/d_change.log $(D_CHANGE_DIR)/logs/d_change.rev1.log

# the locked runs on the copy, each one on its own
	for test in $(D_CHANGE_RUNS); do \
	  ! $(D_CHANGE_BENCH) bench BENCH_DIR=$(D_CHANGE_DIR)/bench BENCH_DESIGN=$(D_CHANGE_DIR)/design.json \
	    BENCH_TESTS=$$test || exit 1; \
	  grep -q '^BENCH FAIL.*residual word' $(D_CHANGE_DIR)/bench/$$test.log || exit 1; \
	  cp $(D_CHANGE_DIR)/bench/$$test.log $(D_CHANGE_DIR)/logs/$$test.locked.log; done

# the locked files that the change alters
	diff -rq -x README.rst -x d_change tb/vectors $(D_CHANGE_DIR)/vectors | sed 's#.*tb/vectors/\([^ ]*\) .*#\1#' \
	  > $(D_CHANGE_DIR)/changed.txt
	printf '%s/res.hex\n' $(D_CHANGE_RUNS) | sort | diff - $(D_CHANGE_DIR)/changed.txt
	for test in $(D_CHANGE_RUNS); do \
	  diff tb/vectors/$$test/res.hex $(D_CHANGE_DIR)/vectors/$$test/res.hex > $(D_CHANGE_DIR)/logs/$$test.res.diff; \
	  echo "$$test/res.hex: $$(grep -c '^>' $(D_CHANGE_DIR)/logs/$$test.res.diff) of $$(wc -l < tb/vectors/$$test/res.hex) lines differ," \
	    "$$(wc -l < $(D_CHANGE_DIR)/logs/$$test.res.diff) lines of diff"; done > $(D_CHANGE_DIR)/res_lines.txt

# every locked run on the copy with the copy's vectors
	$(D_CHANGE_BENCH) bench BENCH_DIR=$(D_CHANGE_DIR)/bench BENCH_DESIGN=$(D_CHANGE_DIR)/design.json \
	  BENCH_ARGS=+vectors=$(D_CHANGE_DIR)/vectors | tee $(D_CHANGE_DIR)/logs/locked_runs.txt; \
	  test $${PIPESTATUS[0]} -eq 0

	{ echo "d_change on the copy: pass"; \
	  echo "d_change on revision 1: FAIL, $$(grep -m 1 'BENCH FAIL' $(D_CHANGE_DIR)/logs/d_change.rev1.log)"; \
	  for test in $(D_CHANGE_RUNS); do \
	    echo "$$test on the copy, locked vectors: FAIL, $$(grep -m 1 'BENCH FAIL' $(D_CHANGE_DIR)/logs/$$test.locked.log)"; done; \
	  echo "locked runs on the copy, its own vectors: $$(grep -c ' pass ' $(D_CHANGE_DIR)/logs/locked_runs.txt) of 12 pass"; \
	  cat $(D_CHANGE_DIR)/res_lines.txt; } > $(D_CHANGE_DIR)/summary.txt
	cat $(D_CHANGE_DIR)/summary.txt
