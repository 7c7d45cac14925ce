# Revision 5: revision 4's sources synthesized and laid out afresh under the
# settings of flow/rev5.mk, in build/rev5 (make rev5-synth, rev5-place, ...).
# Its design.json is revision 4's with the flow's settings of revision 5, so
# the bench runs revision 4's RTL copy with revision 4's vectors.
REV5_CONFIG := flow/rev5.mk
REV5_DIR := build/rev5
REV5_BUILD := $(PROJECT_DIR)/$(REV5_DIR)
REV5_RESULTS := $(REV5_BUILD)/orfs/results/ihp-sg13g2/edch_sic/base
SIGNOFF_OUT_REV5 ?= build/signoff/rev5

.PHONY: rev5 rev5-layout
rev5: $(REV5_DIR)/design.json

$(REV5_DIR)/design.json: $(REV4_DIR)/design.json
	mkdir -p $(REV5_DIR)
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['flow'] = {'config': '$(REV5_CONFIG)', 'sdc': ['flow/edch_sic_rev3.sdc']}; \
	  json.dump(d, open(sys.argv[2], 'w'), indent=2)" $< $@.tmp
	mv $@.tmp $@

rev5-layout: $(REV5_DIR)/design.json
	$(MAKE) rev5-final

rev5-%: $(REV5_DIR)/design.json
	$(MAKE) $* FLOW_CONFIG=$(REV5_CONFIG) DESIGN_JSON=$(REV5_DIR)/design.json

# pins of the compact outline, moved from the released ones
ifdef OUTLINE_PINS
$(FOOTPRINT_TCL): flow/edch_sic_pins.tcl flow/outline_pins.py $(FLOW_CONFIG)
	mkdir -p $(dir $@)
	$(PYTHON) flow/outline_pins.py flow/edch_sic_pins.tcl --lef $(ADDITIONAL_LEFS) \
	  --from-core $(RELEASED_CORE) --from-channel $(RELEASED_CHANNEL) --core $(FLOORPLAN_CORE) \
	  --channel $(RESIDUAL_CHANNEL) --margin $(FLOORPLAN_MARGIN) --gap $(RESIDUAL_COLUMN_GAP) --halo $(MACRO_HALO) \
	  --out $@.tmp
	mv $@.tmp $@
endif

# Revision 5's own checks, each after the layout and, for the figures of the
# parasitics, after its sign-off run. The clock slew check holds it to
# revision 3's limits; its mean clock arrival is its own, given to the top
# by the integration notes and the timing models, and is not held to the
# first revision's.
.PHONY: rev5-checks-layout rev5-checks-signoff rev5-clock-slew rev5-liberty-slack rev5-handoff
rev5-checks-layout:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,rev5-supply-check,$(MAKE) rev5-supply-check)
	$(call project_check,rev5-check-floorplan,$(MAKE) rev5-check-floorplan rev5-check-floorplan-cases)
	$(call project_check,rev5-overflow,$(MAKE) rev5-overflow-check)
	$(call project_check,rev5-reset-x,$(MAKE) reset-x RESET_X_DESIGN=$(REV5_DIR)/design.json RESET_X_DIR=$(REV5_DIR)/reset_x)
	$(call project_check,rev5-clock-report,$(MAKE) rev5-clock-report rev5-clock-report-cases)
	$(call project_check,rev5-scan-shift,$(MAKE) rev5-scan-shift SCAN_NETLIST=$(REV5_DIR)/final/edch_sic.v \
	  SCAN_DIR=$(REV5_DIR)/final/scan)
	$(call project_check,rev5-equivalence-final,$(MAKE) rev5-equivalence-final)
	$(call project_check,rev5-decks,$(MAKE) -j 2 rev5-antenna-strict rev5-density)
	$(call project_check,rev5-spare-check,$(MAKE) rev5-spare-check)
	$(call project_check,rev5-base-record-check,$(MAKE) rev5-base-record-check)

rev5-checks-signoff:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,rev5-ir-report,$(MAKE) rev5-ir-report SIGNOFF_OUT=$(SIGNOFF_OUT_REV5))
	$(call project_check,rev5-clock-slew,$(MAKE) rev5-clock-slew)

rev5-clock-slew:
	$(MAKE) rev3-clock-slew CLOCK_SLEW_LAYOUT=$(REV5_RESULTS)/6_final.odb \
	  CLOCK_SLEW_PARASITICS=$(SIGNOFF_OUT_REV5)/parasitics CLOCK_SLEW_DIR=$(REV5_DIR)/final/clock_slew

# setup slack at slow on the sign-off's parasitics with the cell Liberty of
# every step and with the kit's newer revision, as a recorded figure
rev5-liberty-slack:
	mkdir -p $(REV5_DIR)/final/liberty
	for pair in flow:$(FLOW_HOME)/platforms/ihp-sg13g2/lib kit:$(KIT)/sg13g2_stdcell/lib; do \
	  name=$${pair%%:*}; copy=$${pair#*:}; \
	  SLACK_LIBERTY="$$copy/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  SLACK_NETLIST=$(REV5_DIR)/final/edch_sic.v SLACK_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  SLACK_SPEF=$(SIGNOFF_OUT_REV5)/parasitics/slow_1p08V_125C.spef \
	  $(LAYOUT_SHELL) flow/liberty_slack.tcl > $(REV5_DIR)/final/liberty/$$name.txt 2>&1 \
	    || { tail -5 $(REV5_DIR)/final/liberty/$$name.txt; exit 1; }; \
	  grep -h 'cell liberty\|worst' $(REV5_DIR)/final/liberty/$$name.txt; done

# hand-off views of revision 5, with its base record beside them
rev5-handoff:
	$(MAKE) rev5-handoff-revision HANDOFF_FUNC_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  HANDOFF_FUNC_EXTRA=$(abspath flow/edch_sic_rev2.sdc) SIGNOFF_PARASITICS=$(SIGNOFF_OUT_REV5)/parasitics \
	  -o $(REV5_BUILD)/final/edch_sic.gds
	cp runs/base-rev5.tsv runs/base-rev5-layers.txt $(REV5_DIR)/handoff/

# pictures of revision 5's placed and routed layout, its congestion map, its
# clock trees, its pool and its units
.PHONY: rev5-pictures
rev5-pictures:
	$(MAKE) rev5-picture rev5-route-pictures rev5-clock-picture rev5-spare-picture -o $(REV5_BUILD)/final/edch_sic.gds
	$(MAKE) unit-picture UNIT_LAYOUT=$(REV5_DIR)/final
