# four-state reset simulation on the simulator
SIM_TOOL ?= poppy
SIM_THREADS ?= 3
RESET_X_DIR ?= $(if $(BUILD_DIR),$(BUILD_DIR),build)/reset_x
RESET_X_DESIGN ?= design.json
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

# file list: RTL of $(RESET_X_DESIGN) under root $(1), kit models, bench
reset_x_files = { \
	python3 -c "import json; print('\n'.join('$(1)/' + f for f in json.load(open('$(RESET_X_DESIGN)'))['files']))" && \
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

# scan shift through every chain of a netlist, on the kit's cell models, against
# the chain order that the stitching step wrote beside it
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(BUILD_DIR)/place/edch_sic.v
SCAN_ORDER ?= $(dir $(SCAN_NETLIST))edch_sic.scan_chains
SCAN_STITCH_LOG ?= $(LAYOUT_DIR)/logs/ihp-sg13g2/edch_sic/base/3_1_place_gp_skip_io.log
SCAN_TB = tests/scan/edch_sic_scan_tb.sv
SCAN_FAULT_CHAINS = 1 2
SCAN_ORDER_CASE = tests/cases/scan_order_swapped

# file list: kit models, netlist $(1), include folder $(2), bench
scan_files = { \
	for model in $(RESET_X_MODELS); do echo $$model; done && \
	echo "-v $(KIT_CELL_VERILOG)/sg13g2_stdcell.v" && \
	echo $(1) && \
	echo "+incdir+$(2)" && \
	echo $(SCAN_TB); }

# netlist simulation of file list $(1) into log $(2)
scan_run = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
	--timescale 1ns/1ps -f $(1) --top edch_sic_scan_tb > $(2) 2>&1; \
	echo "exit status $$?" >> $(2)

.PHONY: scan-shift scan-shift-fault scan-order-fault

scan-shift:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/scan_order.svh
	test -s $(SCAN_NETLIST)
	test -s $(SCAN_ORDER)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(if $(SCAN_STITCH_LOG),--report $(SCAN_STITCH_LOG)) \
	  --order $(SCAN_ORDER) --include $(SCAN_DIR)/scan_order.svh | tee $(SCAN_DIR)/chains.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call scan_files,$(SCAN_NETLIST),$(abspath $(SCAN_DIR))) > $(SCAN_DIR)/files.f
	for file in $$(grep -v '^+incdir' $(SCAN_DIR)/files.f | sed 's/^-v //'); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call scan_run,$(SCAN_DIR)/files.f,$(SCAN_DIR)/scan_shift.log)
	cat $(SCAN_DIR)/scan_shift.log
	grep -qx 'exit status 0' $(SCAN_DIR)/scan_shift.log
	test $$(grep -c '^SCAN PASS chain' $(SCAN_DIR)/scan_shift.log) -eq $(SCAN_CHAINS)
	! grep -q 'SCAN FAIL' $(SCAN_DIR)/scan_shift.log

# two chains trading one flop must fail both in the trace and in the simulation
scan-shift-fault:
	rm -rf $(SCAN_DIR)/fault
	mkdir -p $(SCAN_DIR)/fault
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --order $(SCAN_ORDER) --include $(SCAN_DIR)/fault/scan_order.svh
	python3 tests/scan/swap_scan.py $(SCAN_NETLIST) $(SCAN_DIR)/fault/edch_sic.v --chains $(SCAN_CHAINS) \
	  --first $(word 1,$(SCAN_FAULT_CHAINS)) --second $(word 2,$(SCAN_FAULT_CHAINS))
	! python3 tests/scan/scan_chains.py $(SCAN_DIR)/fault/edch_sic.v --chains $(SCAN_CHAINS) \
	  > $(SCAN_DIR)/fault/chains.txt
	cat $(SCAN_DIR)/fault/chains.txt
	grep -q 'chain $(word 1,$(SCAN_FAULT_CHAINS)): ends at scan_out' $(SCAN_DIR)/fault/chains.txt
	$(call scan_files,$(SCAN_DIR)/fault/edch_sic.v,$(abspath $(SCAN_DIR)/fault)) > $(SCAN_DIR)/fault/files.f
	$(call scan_run,$(SCAN_DIR)/fault/files.f,$(SCAN_DIR)/fault/scan_shift.log)
	cat $(SCAN_DIR)/fault/scan_shift.log
	! grep -qx 'exit status 0' $(SCAN_DIR)/fault/scan_shift.log
	for chain in $(SCAN_FAULT_CHAINS); do \
	  grep -q "^SCAN FAIL chain $$chain:" $(SCAN_DIR)/fault/scan_shift.log || exit 1; done
	test $$(grep -c '^SCAN PASS chain' $(SCAN_DIR)/fault/scan_shift.log) -eq $$(($(SCAN_CHAINS) - 2))

# an order with two flops of one chain swapped must fail in the trace and in
# the simulation, at both positions, and leave the other chains passing
scan-order-fault:
	rm -rf $(SCAN_DIR)/order_fault
	mkdir -p $(SCAN_DIR)/order_fault
	python3 tests/scan/swap_order.py $(SCAN_ORDER) $(SCAN_DIR)/order_fault/edch_sic.scan_chains --case $(SCAN_ORDER_CASE)
	! python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --order $(SCAN_DIR)/order_fault/edch_sic.scan_chains --include $(SCAN_DIR)/order_fault/scan_order.svh \
	  > $(SCAN_DIR)/order_fault/chains.txt
	cat $(SCAN_DIR)/order_fault/chains.txt
	$(call scan_files,$(SCAN_NETLIST),$(abspath $(SCAN_DIR)/order_fault)) > $(SCAN_DIR)/order_fault/files.f
	$(call scan_run,$(SCAN_DIR)/order_fault/files.f,$(SCAN_DIR)/order_fault/scan_shift.log)
	cat $(SCAN_DIR)/order_fault/scan_shift.log
	! grep -qx 'exit status 0' $(SCAN_DIR)/order_fault/scan_shift.log
	python3 -c "import json, sys; print('\n'.join(json.load(sys.stdin)['expect']))" \
	  < $(SCAN_ORDER_CASE)/case.json > $(SCAN_DIR)/order_fault/expect.txt
	test -s $(SCAN_DIR)/order_fault/expect.txt
	while read -r pattern; do \
	  cat $(SCAN_DIR)/order_fault/chains.txt $(SCAN_DIR)/order_fault/scan_shift.log | grep -qE "$$pattern" \
	    || { echo "no line matches '$$pattern'"; exit 1; }; done < $(SCAN_DIR)/order_fault/expect.txt
	test $$(grep -c '^SCAN PASS chain' $(SCAN_DIR)/order_fault/scan_shift.log) -eq $$(($(SCAN_CHAINS) - 1))
