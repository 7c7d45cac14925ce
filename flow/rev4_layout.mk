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
	rm -rf $(REV4_LAYOUT_DIR) $(REV4_DIR)/eco $(REV4_DIR)/final $(REV4_DIR)/floorplan $(REV4_DIR)/antenna \
	  $(REV4_DIR)/density $(REV4_DIR)/ir $(REV4_DIR)/handoff
	mkdir -p $(REV4_RESULTS) $(REV4_DIR)/eco $(REV4_DIR)/final
	cp -rp build/rev3/floorplan $(REV4_DIR)/floorplan
	ECO_LIBERTY="$(REV4_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  ECO_HOLD_LIBERTY="$(REV4_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" \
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

# Revision 4's targets under its own settings (make rev4-synth, ...). Its
# floorplan is revision 3's and its final GDS comes from rev4-eco alone, never
# from the flow's own stages, so both are taken as made.
REV4_MADE := $(addprefix -o $(REV4_BUILD)/,final/edch_sic.gds floorplan/edch_sic.def floorplan/floorplan.mk)
rev4-%: $(REV4_DIR)/design.json
	$(MAKE) $* FLOW_CONFIG=$(REV4_CONFIG) DESIGN_JSON=$(REV4_DIR)/design.json $(REV4_MADE)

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
	$(call project_check,rev4-base-record-check,$(MAKE) rev4-base-record-check)
	$(call project_check,rev4-mask-layers,$(MAKE) rev4-mask-layers)
	$(call project_check,rev4-tail-state,$(MAKE) rev4-tail-state)
	$(call project_check,rev4-cur-ok-fault,$(MAKE) rev4-cur-ok-fault)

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

# Revision 4 on revision 3's released base: its instances and the layers
# outside the metal stack as the base record has them, and the layers that
# differ from revision 3, all of which must be metal or via layers
.PHONY: rev4-base-record-check rev4-mask-layers
rev4-base-record-check:
	$(PYTHON) scripts/base_record.py --def $(REV4_DIR)/final/edch_sic.def --gds $(REV4_DIR)/final/edch_sic.gds \
	  --record runs/base-rev3.tsv --layers runs/base-rev3-layers.txt --compare

rev4-mask-layers: $(REV4_DIR)/final/mask_layers.txt

$(REV4_DIR)/final/mask_layers.txt: $(REV4_DIR)/final/edch_sic.gds scripts/mask_layers.py scripts/base_record.py
	$(PYTHON) scripts/mask_layers.py build/rev3/final/edch_sic.gds $< \
	  --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@.tmp | tee $(REV4_DIR)/final/mask_layers.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# a metal change passes, a change of Activ and no change at all must fail
.PHONY: mask-layers-cases
mask-layers-cases:
	rm -rf $(REV4_DIR)/mask_cases
	mkdir -p $(REV4_DIR)/mask_cases
	$(PYTHON) tests/mask_layers/write_cases.py $(REV4_DIR)/mask_cases
	MASK_LAYERS="$(PYTHON) scripts/mask_layers.py --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"; \
	set -e; $$MASK_LAYERS $(REV4_DIR)/mask_cases/base.gds $(REV4_DIR)/mask_cases/metal.gds --out $(REV4_DIR)/mask_cases/metal.txt; \
	for case in activ same; do \
	  if $$MASK_LAYERS $(REV4_DIR)/mask_cases/base.gds $(REV4_DIR)/mask_cases/$$case.gds \
	    --out $(REV4_DIR)/mask_cases/$$case.txt > $(REV4_DIR)/mask_cases/$$case.log 2>&1; then \
	    echo "mask-layers case $$case passed"; exit 1; fi; \
	  grep FAIL $(REV4_DIR)/mask_cases/$$case.log; done

# pictures of revision 4's routed layout, whole and around the change (its
# spares lie between the spreader, about x = 380 um and y = 900 um, and the
# residual unit's run control, about x = 860 um and y = 380 um)
REV4_PICTURE_AREA ?= 250 250 1050 1050
.PHONY: rev4-route-pictures rev4-change-picture
rev4-route-pictures: $(REV4_DIR)/final/edch_sic.png

$(REV4_DIR)/final/edch_sic.png: $(REV4_DIR)/final/edch_sic.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(REV4_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=3.4 $(OPENROAD) -exit -no_init flow/picture.tcl

rev4-change-picture: $(REV4_DIR)/final/change.png

$(REV4_DIR)/final/change.png: $(REV4_DIR)/final/edch_sic.gds flow/change_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(REV4_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 PICTURE_AREA="$(REV4_PICTURE_AREA)" \
	  PICTURE_CELLS=$(REV4_DIR)/eco/spares_used.txt PICTURE_NETS=$(REV4_DIR)/eco/nets_routed.txt \
	  $(OPENROAD) -exit -no_init flow/change_picture.tcl

# Slack at the D pins that the change feeds and at the two scan hops, at
# each corner in a session of its own, on revision 4's sign-off parasitics.
# The used spare flop and the flop after it come from the change's splice.
REV4_CHANGE_PINS = u_residual.run_armed$$_DFFE_PP0P_/D u_spreader.cur_contrib$$_DFFE_PP0P_/D
.PHONY: rev4-change-timing
rev4-change-timing:
	mkdir -p $(REV4_DIR)/final/change_timing
	read -r before flop after < $(REV4_DIR)/eco/splice.txt; test -n "$$after"; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  macro_libs="$(ADDITIONAL_SLOW_LIBS)"; \
	  if [ $$corner = fast_1p32V_m40C ]; then macro_libs="$(ADDITIONAL_FAST_LIBS)"; fi; \
	  TIMING_LIBERTY="$(REV4_LIBERTY)/sg13g2_stdcell_$$corner.lib $$macro_libs" TIMING_CORNER=$$corner \
	    TIMING_NETLIST=$(REV4_DIR)/final/edch_sic.v TIMING_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	    TIMING_SPEF=$(SIGNOFF_OUT_REV4)/parasitics/$$corner.spef TIMING_PINS='$(REV4_CHANGE_PINS)'" $$flop/D" \
	    TIMING_SCAN_PINS="$$flop/SCD $$after/SCD" $(LAYOUT_SHELL) flow/change_timing.tcl \
	    > $(REV4_DIR)/final/change_timing/$$corner.log 2>&1 || { tail -5 $(REV4_DIR)/final/change_timing/$$corner.log; exit 1; }; \
	  grep -h '^corner\| max \| min ' $(REV4_DIR)/final/change_timing/$$corner.log; done
