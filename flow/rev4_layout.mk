# Revision 4's layout: the change of eco/rev4_change.sv mapped into the spare
# pool's cell types, put on revision 3's routed database by flow/eco_spares.tcl
# with spares alone, then the final report and GDS of the flow in build/rev4.
REV4_BUILD := $(PROJECT_DIR)/$(REV4_DIR)
REV4_BASE := $(PROJECT_DIR)/build/rev3/orfs/results/ihp-sg13g2/edch_sic/base
REV4_LAYOUT_DIR := $(REV4_BUILD)/orfs
REV4_RESULTS := $(REV4_LAYOUT_DIR)/results/ihp-sg13g2/edch_sic/base
REV4_LAYOUT := $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/rev4.mk) WORK_HOME=$(REV4_LAYOUT_DIR)
REV4_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: rev4-change rev4-eco
rev4-change: $(REV4_DIR)/change/change.tcl

$(REV4_DIR)/change/change.tcl: eco/rev4_change.sv tools/synth_spares.tcl flow/eco_change.py flow/change.sdc
	rm -rf $(REV4_DIR)/change
	mkdir -p $(REV4_DIR)/change
	STDCELL_LIB_DIR=$(REV4_LIBERTY) $(SYNTHESIZE_SPARES) $(REV4_BUILD)/change edch_sic_rev4_change flow/change.sdc \
	  eco/rev4_change.sv > $(REV4_DIR)/change/synth.log 2>&1 || (tail -20 $(REV4_DIR)/change/synth.log; false)
	$(PYTHON) flow/eco_change.py $(REV4_DIR)/change/edch_sic_rev4_change.v --module edch_sic_rev4_change --out $@

rev4-eco: $(REV4_DIR)/final/edch_sic.gds

$(REV4_DIR)/final/edch_sic.gds: build/rev3/final/edch_sic.gds $(REV4_DIR)/change/change.tcl flow/rev4_bindings.tcl \
  flow/eco_spares.tcl flow/scan_splice.py tools/register_names.tcl
	rm -rf $(REV4_LAYOUT_DIR) $(REV4_DIR)/eco $(REV4_DIR)/final $(REV4_DIR)/floorplan
	mkdir -p $(REV4_RESULTS) $(REV4_DIR)/eco $(REV4_DIR)/final
	cp -r build/rev3/floorplan $(REV4_DIR)/floorplan
	ECO_LIBERTY="$(REV4_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  ECO_START_ODB=$(REV4_BASE)/6_final.odb ECO_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_CHANGE=$(REV4_DIR)/change/change.tcl \
	  ECO_BINDINGS=flow/rev4_bindings.tcl ECO_REGISTER_NAMES=$(REGISTER_NAMES) ECO_SPLICE=$(REV4_DIR)/eco/splice.txt \
	  ECO_REPORT_DIR=$(REV4_DIR)/eco ECO_OUT_ODB=$(REV4_RESULTS)/6_1_fill.odb \
	  $(LAYOUT_SHELL) flow/eco_spares.tcl 2>&1 | tee $(REV4_DIR)/eco/eco.log; test $${PIPESTATUS[0]} -eq 0
	cp $(REV4_BASE)/5_route.sdc $(REV4_BASE)/6_1_fill.sdc $(REV4_RESULTS)/
	$(REV4_LAYOUT) do-6_final.sdc do-6_report
	$(REV4_LAYOUT) do-gds
	cp $(REV4_RESULTS)/6_final.def $(REV4_DIR)/final/edch_sic.def
	cp $(REV4_RESULTS)/6_final.v $(REV4_DIR)/final/edch_sic.v
	$(PYTHON) flow/scan_splice.py build/rev3/final/edch_sic.scan_chains $(REV4_DIR)/eco/splice.txt \
	  --out $(REV4_DIR)/final/edch_sic.scan_chains
	$(PYTHON) tests/scan/scan_chains.py $(REV4_DIR)/final/edch_sic.v --chains $(SCAN_CHAINS) \
	  --order $(REV4_DIR)/final/edch_sic.scan_chains
	cp $(REV4_RESULTS)/6_final.gds $@

# revision 4's targets under its own settings (make rev4-synth, ...)
rev4-%: $(REV4_DIR)/design.json
	$(MAKE) $* FLOW_CONFIG=$(REV4_CONFIG) DESIGN_JSON=$(REV4_DIR)/design.json

# Revision 4's own checks, each after the layout and, for the figures of the
# parasitics, after its sign-off run. The clock slew and mean arrival checks
# hold it to revision 3's limits.
SIGNOFF_OUT_REV4 ?= build/signoff/rev4
.PHONY: rev4-checks-layout rev4-checks-signoff rev4-clock-slew rev4-mean-arrival rev4-decks
rev4-checks-layout:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,rev4-supply-check,$(MAKE) rev4-supply-check)
	$(call project_check,rev4-reset-x,$(MAKE) reset-x RESET_X_DESIGN=$(REV4_DIR)/design.json RESET_X_DIR=$(REV4_DIR)/reset_x)
	$(call project_check,rev4-clock-report,$(MAKE) rev4-clock-report)
	$(call project_check,rev4-scan-shift,$(MAKE) rev4-scan-shift SCAN_NETLIST=$(REV4_DIR)/final/edch_sic.v \
	  SCAN_DIR=$(REV4_DIR)/final/scan SCAN_STITCH_LOG=)
	$(call project_check,rev4-equivalence-final,$(MAKE) rev4-equivalence-final)
	$(call project_check,rev4-decks,$(MAKE) -j 2 rev4-antenna-strict rev4-density)

rev4-checks-signoff:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,rev4-ir-report,$(MAKE) rev4-ir-report SIGNOFF_OUT=$(SIGNOFF_OUT_REV4))
	$(call project_check,rev4-clock-slew,$(MAKE) rev4-clock-slew)
	$(call project_check,rev4-mean-arrival,$(MAKE) rev4-mean-arrival)

rev4-clock-slew:
	$(MAKE) rev3-clock-slew CLOCK_SLEW_LAYOUT=$(REV4_RESULTS)/6_final.odb \
	  CLOCK_SLEW_PARASITICS=$(SIGNOFF_OUT_REV4)/parasitics CLOCK_SLEW_DIR=$(REV4_DIR)/final/clock_slew

rev4-mean-arrival:
	$(MAKE) rev3-mean-arrival MEAN_ARRIVAL_REPORT=$(SIGNOFF_OUT_REV4)/report.json
