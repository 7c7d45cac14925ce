# Hold share of each register group of the second revision: the share of the
# workload run's clock edges at which the group keeps its value, measured on the
# RTL by a probe bound into the locked bench, one TSV row per group of the
# synthesized netlist's flops. scripts/hold_share.py says how edges are counted.

HOLD_SHARE_DIR ?= build/power/hold_share
HOLD_SHARE_REV ?= build/rev2
HOLD_SHARE_DESIGN ?= $(HOLD_SHARE_REV)/design.json
HOLD_SHARE_NETLIST ?= $(HOLD_SHARE_REV)/synth/edch_sic.v
HOLD_SHARE_BENCH_MK ?= $(HOLD_SHARE_REV)/tb/bench.mk
HOLD_SHARE_TB ?= $(HOLD_SHARE_REV)/tb/edch_sic_tb.sv
HOLD_SHARE_MACROS ?= $(BENCH_MACROS)
HOLD_SHARE_RUN_ARGS ?= +test=workload +period_ns=8.68 +vectors=$(HOLD_SHARE_REV)/tb/vectors

# the simulator (HOLD_SHARE_SIM, from tools/tools.mk), its options for a check
# of the sources and for a build, and the program that the build makes
HOLD_SHARE_JOBS ?= 4
HOLD_SHARE_SIM_FLAGS ?= --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top edch_sic_tb
HOLD_SHARE_LINT_FLAGS ?= --lint-only
HOLD_SHARE_BUILD_FLAGS ?= --binary -j $(HOLD_SHARE_JOBS) -Mdir $(HOLD_SHARE_DIR)/obj
HOLD_SHARE_BIN ?= $(HOLD_SHARE_DIR)/obj/Vedch_sic_tb

# the synthesis suffix after a flop's RTL name, from tools/tools.mk
HOLD_SHARE_SUFFIX ?= $(REGISTER_SUFFIX)
# each root clock with its domain's synchronized reset, which cuts out the reset phase
HOLD_SHARE_DOMAINS ?= clk:rst_core_n clk_smp:rst_smp_n
HOLD_SHARE_UNITS ?= u_front.u_symbol u_front.u_decoder
# enable input of the RTL clock-gate module, sampled to count the edges that pass a gate
HOLD_SHARE_GATE_ENABLE ?= enable

HOLD_SHARE = $(PYTHON) scripts/hold_share.py
HOLD_SHARE_NETLIST_ARGS = --register-suffix '$(HOLD_SHARE_SUFFIX)' $(addprefix --domain ,$(HOLD_SHARE_DOMAINS))
HOLD_SHARE_TABLE_ARGS = $(HOLD_SHARE_NETLIST_ARGS) --require-line 'BENCH PASS' --reject-prefix 'BENCH FAIL' \
  $(addprefix --split-unit ,$(HOLD_SHARE_UNITS))
HOLD_SHARE_PROBE_ARGS = $(HOLD_SHARE_NETLIST_ARGS) --scope edch_sic_tb.dut --bind edch_sic_tb \
  --gate-enable $(HOLD_SHARE_GATE_ENABLE)
HOLD_SHARE_SOURCES = $(HOLD_SHARE_TB) \
  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(HOLD_SHARE_DESIGN)'))['files']))") \
  $(HOLD_SHARE_MACROS) $(HOLD_SHARE_DIR)/cells.sv
HOLD_SHARE_NOW = date +%s.%N
HOLD_SHARE_SINCE = awk -v a=$$1 -v b=$$($(HOLD_SHARE_NOW)) 'BEGIN { printf "%.1f", b - a }'

.PHONY: hold-share hold-share-cases
hold-share: $(HOLD_SHARE_DIR)/hold_share.tsv

# The probe is first checked by the simulator alone: flops whose RTL name it
# cannot resolve are listed in unresolved.tsv and left out of the run, and the
# table then fails on their groups. The clock-gate cell model is the bench's.
$(HOLD_SHARE_DIR)/hold_share.tsv: $(HOLD_SHARE_NETLIST) $(HOLD_SHARE_DESIGN) $(HOLD_SHARE_TB) $(HOLD_SHARE_BENCH_MK) \
  scripts/hold_share.py flow/power.mk
	rm -rf $(HOLD_SHARE_DIR)
	mkdir -p $(HOLD_SHARE_DIR)
	test -n "$(HOLD_SHARE_MACROS)" || { echo "hold-share: no SRAM models named (HOLD_SHARE_MACROS)"; false; }
	$(MAKE) --no-print-directory -f $(HOLD_SHARE_BENCH_MK) BENCH_DIR=$(HOLD_SHARE_DIR) \
	  BENCH_DESIGN=$(HOLD_SHARE_DESIGN) $(HOLD_SHARE_DIR)/cells.sv
	$(HOLD_SHARE) probe $(HOLD_SHARE_NETLIST) $(HOLD_SHARE_PROBE_ARGS) \
	  --out $(HOLD_SHARE_DIR)/probe_all.sv --map $(HOLD_SHARE_DIR)/probe_all.json
	set -- $$($(HOLD_SHARE_NOW)); \
	if $(HOLD_SHARE_SIM) $(HOLD_SHARE_LINT_FLAGS) $(HOLD_SHARE_SIM_FLAGS) $(HOLD_SHARE_SOURCES) \
	  $(HOLD_SHARE_DIR)/probe_all.sv > $(HOLD_SHARE_DIR)/lint.log 2>&1; then : > $(HOLD_SHARE_DIR)/unresolved.tsv; \
	else $(HOLD_SHARE) unresolved $(HOLD_SHARE_DIR)/lint.log --map $(HOLD_SHARE_DIR)/probe_all.json \
	  --out $(HOLD_SHARE_DIR)/unresolved.tsv || exit 1; fi; \
	echo "source check: $$($(HOLD_SHARE_SINCE)) s" | tee $(HOLD_SHARE_DIR)/runtime.txt
	$(HOLD_SHARE) probe $(HOLD_SHARE_NETLIST) $(HOLD_SHARE_PROBE_ARGS) --exclude $(HOLD_SHARE_DIR)/unresolved.tsv \
	  --out $(HOLD_SHARE_DIR)/probe.sv --map $(HOLD_SHARE_DIR)/probe.json
	set -- $$($(HOLD_SHARE_NOW)); \
	$(HOLD_SHARE_SIM) $(HOLD_SHARE_BUILD_FLAGS) $(HOLD_SHARE_SIM_FLAGS) $(HOLD_SHARE_SOURCES) \
	  $(HOLD_SHARE_DIR)/probe.sv > $(HOLD_SHARE_DIR)/build.log 2>&1 || { tail -40 $(HOLD_SHARE_DIR)/build.log; false; }; \
	echo "build: $$($(HOLD_SHARE_SINCE)) s" | tee -a $(HOLD_SHARE_DIR)/runtime.txt
	set -- $$($(HOLD_SHARE_NOW)); \
	$(HOLD_SHARE_BIN) $(HOLD_SHARE_RUN_ARGS) > $(HOLD_SHARE_DIR)/workload.log 2>&1 \
	  || { tail -20 $(HOLD_SHARE_DIR)/workload.log; false; }; \
	echo "workload run: $$($(HOLD_SHARE_SINCE)) s" | tee -a $(HOLD_SHARE_DIR)/runtime.txt
	$(HOLD_SHARE) table $(HOLD_SHARE_NETLIST) $(HOLD_SHARE_TABLE_ARGS) --results $(HOLD_SHARE_DIR)/workload.log \
	  --unresolved $(HOLD_SHARE_DIR)/unresolved.tsv --out $@ --summary $(HOLD_SHARE_DIR)/summary.txt

# The table is seen to fail on each bad input of tests/cases/hold_share_*, with
# the message named in the case's expect file, and to pass on tests/power/good.
HOLD_SHARE_CASES = $(wildcard tests/cases/hold_share_*)

hold-share-cases:
	rm -rf $(HOLD_SHARE_DIR)/cases
	mkdir -p $(HOLD_SHARE_DIR)/cases
	test -n "$(HOLD_SHARE_CASES)" || { echo "hold-share-cases: no cases"; false; }
	$(HOLD_SHARE) table tests/power/good/netlist.v $(HOLD_SHARE_TABLE_ARGS) --results tests/power/good/results.txt \
	  --out $(HOLD_SHARE_DIR)/cases/good.tsv > $(HOLD_SHARE_DIR)/cases/good.log 2>&1 \
	  || { cat $(HOLD_SHARE_DIR)/cases/good.log; echo "tests/power/good failed"; false; }
	@echo "tests/power/good passed"
	@set -e; for case in $(HOLD_SHARE_CASES); do name=$$(basename $$case); \
	  if $(HOLD_SHARE) table $$case/netlist.v $(HOLD_SHARE_TABLE_ARGS) --results $$case/results.txt \
	    --out $(HOLD_SHARE_DIR)/cases/$$name.tsv > $(HOLD_SHARE_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$case passed"; exit 1; fi; \
	  if ! grep -F -- "$$(cat $$case/expect)" $(HOLD_SHARE_DIR)/cases/$$name.log; then \
	    cat $(HOLD_SHARE_DIR)/cases/$$name.log; echo "$$case failed without the expected message"; exit 1; fi; \
	  echo "$$case failed as expected"; done
