# four-state reset simulation on the simulator
SIM_TOOL ?= poppy
SIM_THREADS ?= 3
RESET_X_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),build)/reset_x
RESET_X_TB = tests/reset_x/edch_sic_reset_x_tb.sv
RESET_X_FAULT = tests/reset_x/ready_without_reset.patch

KIT_SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_X_MODELS = \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_CELL_VERILOG)/sg13g2_udp.v

# file list: RTL of design.json under root $(1), kit models, bench
reset_x_files = { \
	python3 -c "import json; print('\n'.join('$(1)/' + f for f in json.load(open('design.json'))['files']))" && \
	for model in $(RESET_X_MODELS); do echo $$model; done && \
	echo "-v $(KIT_CELL_VERILOG)/sg13g2_stdcell.v" && \
	echo $(RESET_X_TB); }

# simulation of file list $(1) into log $(2); the exit status is kept in the log
reset_x_run = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ns/1ps +define+FUNCTIONAL -f $(1) --top edch_sic_reset_x_tb > $(2) 2>&1; \
	echo "exit status $$?" >> $(2)

.PHONY: reset-x reset-x-fault

reset-x:
	mkdir -p $(RESET_X_DIR)
	$(call reset_x_files,.) > $(RESET_X_DIR)/files.f
	for file in $$(grep -v '^-v' $(RESET_X_DIR)/files.f) $(KIT_CELL_VERILOG)/sg13g2_stdcell.v; do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call reset_x_run,$(RESET_X_DIR)/files.f,$(RESET_X_DIR)/reset_x.log)
	cat $(RESET_X_DIR)/reset_x.log
	grep -qx 'exit status 0' $(RESET_X_DIR)/reset_x.log
	grep -q '^RESET-X PASS' $(RESET_X_DIR)/reset_x.log
	! grep -q 'RESET-X FAIL' $(RESET_X_DIR)/reset_x.log

# the ready flop without reset must be reported unknown
reset-x-fault:
	rm -rf $(RESET_X_DIR)/fault
	mkdir -p $(RESET_X_DIR)/fault
	cp -r rtl $(RESET_X_DIR)/fault/
	patch -p1 -d $(RESET_X_DIR)/fault < $(RESET_X_FAULT)
	$(call reset_x_files,$(RESET_X_DIR)/fault) > $(RESET_X_DIR)/fault/files.f
	$(call reset_x_run,$(RESET_X_DIR)/fault/files.f,$(RESET_X_DIR)/fault/reset_x.log)
	cat $(RESET_X_DIR)/fault/reset_x.log
	grep -q '^RESET-X FAIL.* est_ready' $(RESET_X_DIR)/fault/reset_x.log
	! grep -q 'RESET-X PASS' $(RESET_X_DIR)/fault/reset_x.log
