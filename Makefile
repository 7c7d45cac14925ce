SHELL := /bin/bash

.DEFAULT_GOAL := ci-flow

include tools/tools.mk
-include tb/bench.mk
include flow/config.mk

PYTHON ?= python3
NUM_TAPS ?= 3
RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := flow/edch_sic_func.sdc flow/edch_sic_shift.sdc flow/edch_sic_common.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
LAYOUT_DIR := $(BUILD_DIR)/orfs
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/edch_sic/base
LAYOUT := $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_DIR)
FLOOR_HOOKS := flow/config.mk flow/floorplan.py flow/macros.tcl flow/macro_place.tcl flow/scan_swap.tcl \
               flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_HOOKS := flow/pins.tcl flow/scan_stitch.tcl flow/gate_density.tcl flow/place_report.tcl
SIGNOFF ?= signoff

.PHONY: synth floorplan place picture equivalence early check-floorplan check-floorplan-cases ci-flow FORCE

# synthesis
synth: $(BUILD_DIR)/synth/edch_sic.v

$(BUILD_DIR)/parameters: FORCE
	mkdir -p $(BUILD_DIR)
	echo "NUM_TAPS=$(NUM_TAPS)" | cmp -s - $@ || echo "NUM_TAPS=$(NUM_TAPS)" > $@

$(BUILD_DIR)/synth/edch_sic.v: $(RTL) $(SDC) tools/synth.tcl design.json $(BUILD_DIR)/parameters
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth
	$(SYNTHESIZE) $(BUILD_DIR)/synth $(NUM_TAPS) flow/edch_sic_func.sdc $(RTL) 2>&1 | tee $(BUILD_DIR)/synth/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -s $@

# floorplan, scan swap and power grid
floorplan: $(BUILD_DIR)/floorplan/edch_sic.def

$(BUILD_DIR)/floorplan/floorplan.mk: $(BUILD_DIR)/synth/edch_sic.v flow/floorplan.py flow/config.mk
	mkdir -p $(dir $@)
	$(PYTHON) flow/floorplan.py $< --liberty $(SLOW_LIBERTY) --macros $(MACROS) --twins $(SCAN_TWINS) \
	  --utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) --margin $(FLOORPLAN_MARGIN) --out $@

$(BUILD_DIR)/floorplan/edch_sic.def: $(BUILD_DIR)/floorplan/floorplan.mk $(FLOOR_HOOKS) $(SDC)
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BUILD_DIR)/synth/edch_sic.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath flow/edch_sic_func.sdc)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan
	LAYOUT_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_SHELL) flow/write_def.tcl

# placement, scan stitching and the slow-corner report
place: $(BUILD_DIR)/place/edch_sic.def

$(BUILD_DIR)/place/edch_sic.def: $(BUILD_DIR)/floorplan/edch_sic.def $(PLACE_HOOKS)
	rm -rf $(BUILD_DIR)/place
	mkdir -p $(BUILD_DIR)/place
	$(LAYOUT) clean_place
	$(LAYOUT) do-place
	PLACED_ODB=$(LAYOUT_RESULTS)/3_place.odb PLACED_DEF=$@.tmp PLACED_NETLIST=$(BUILD_DIR)/place/edch_sic.v \
	  FLOW_SDC=$(abspath flow/edch_sic_func.sdc) REPORT_DIR=$(BUILD_DIR)/place \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" \
	  $(LAYOUT_SHELL) flow/place_report.tcl 2>&1 | tee $(BUILD_DIR)/place/place_report.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# picture of the placed layout
OPENROAD ?= openroad
picture: $(BUILD_DIR)/place/edch_sic.png

$(BUILD_DIR)/place/edch_sic.png: $(BUILD_DIR)/place/edch_sic.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=3.4 $(OPENROAD) -exit -no_init flow/picture.tcl

# equivalence of the placed netlist with the RTL, in the real folder
EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence
equivalence: $(BUILD_DIR)/place/edch_sic.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --lib $(firstword $(SLOW_LIBERTY)) $(foreach lib,$(ADDITIONAL_SLOW_LIBS),--lib $(lib)) \
	  -G NUM_TAPS=$(NUM_TAPS) -o $(EQUIV_DIR)/in/reference.v $(RTL)
	$(PYTHON) flow/drop_ports.py $(BUILD_DIR)/place/edch_sic.v $(EQUIV_DIR)/in/edch_sic.v scan_out
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|600|' $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml

comma := ,

# constraints and taps on the placed layout
early: $(BUILD_DIR)/place/edch_sic.def
	$(SIGNOFF) run signoff/edch_sic.toml --early $<

# floorplan and scan targets, and the checker seen to fail on its own cases
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
  --floorplan $(BUILD_DIR)/floorplan/floorplan.mk --netlist $(BUILD_DIR)/synth/edch_sic.v \
  --liberty $(SLOW_LIBERTY) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

check-floorplan: $(BUILD_DIR)/place/edch_sic.def
	$(CHECK_FLOORPLAN) --def $<

check-floorplan-cases: $(BUILD_DIR)/place/edch_sic.def
	set -eo pipefail; for case in tests/cases/floorplan_*; do $(CHECK_FLOORPLAN) --case $$case --def $<; done

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases

include tools/sim.mk

# sign-off's function checks on the sources
signoff-function:
	$(SIGNOFF) run signoff/edch_sic.toml --only lock,design,bench,mutants

# the committed vectors are the model's
vectors-check:
	rm -rf $(BUILD_DIR)/vectors
	$(PYTHON) model/edch_sic_model.py
	$(PYTHON) model/scenarios.py --out $(BUILD_DIR)/vectors
	diff -r -x README.rst tb/vectors $(BUILD_DIR)/vectors

CI_STEPS := vectors-check signoff-function reset-x reset-x-fault synth floorplan place equivalence early \
  check-floorplan check-floorplan-cases

.PHONY: ci signoff-function vectors-check
ci:
	scripts/ci.sh $(CI_STEPS)
