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
