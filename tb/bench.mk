BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_TESTS ?= workload hardbits config delays reset_words reset_traffic late ring budget \
	reset_phases packets review
BENCH_PERIOD_NS ?= 8.68

SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MACROS = \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB = tb/edch_sic_tb.sv
BENCH_BIN = $(BENCH_DIR)/obj/Vedch_sic_tb

.PHONY: vectors bench bench-build

# the vectors are committed; this remakes them from the model
vectors:
	python3 model/edch_sic_model.py
	python3 model/scenarios.py --out tb/vectors

# the kit's clock-gate model relies on timing checks that Verilator drops
$(BENCH_DIR)/cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  reg enable;' \
	  '  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

$(BENCH_BIN): $(BENCH_TB) $(BENCH_RTL) $(BENCH_DIR)/cells.sv
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top edch_sic_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_TB) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_DIR)/cells.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    printf '%-14s pass %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$test.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$test.log || true; \
	done; \
	test $$failed -eq 0
