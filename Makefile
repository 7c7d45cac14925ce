SHELL := /bin/bash

.DEFAULT_GOAL := ci-flow

include tools/tools.mk
-include tb/bench.mk
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)

PYTHON ?= python3
NUM_TAPS ?= 3
DESIGN_JSON ?= design.json
RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SDC := flow/edch_sic_func.sdc flow/edch_sic_shift.sdc flow/edch_sic_common.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the cell Liberty of every step: the kit's for revisions 1 and 2, the
# sign-off's copy for revision 3 (flow/rev3.mk)
STDCELL_LIB_DIR ?= $(KIT)/sg13g2_stdcell/lib
export STDCELL_LIB_DIR
SLOW_LIBERTY := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
LAYOUT_DIR := $(BUILD_DIR)/orfs
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/edch_sic/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/edch_sic/base
LAYOUT := $(LAYOUT_FLOW) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(LAYOUT_DIR)
FLOOR_HOOKS := flow/config.mk $(FLOW_CONFIG) $(FOOTPRINT_TCL) flow/floorplan.py flow/macros.tcl flow/macro_place.tcl flow/scan_swap.tcl \
               flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_HOOKS := flow/pins.tcl flow/scan_stitch.tcl flow/gate_density.tcl flow/place_report.tcl
SIGNOFF ?= signoff

.PHONY: overflow-cases overflow-check
overflow-check:
	$(OVERFLOW_CHECK) $(LAYOUT_DIR)/logs/ihp-sg13g2/edch_sic/base/5_1_grt.log

overflow-cases:
	set -e; for case in $(OVERFLOW_CASES); do if $(OVERFLOW_CHECK) $$case; then echo "$$case passed"; exit 1; fi; done

.PHONY: synth floorplan place cts grt route final route-pictures clock-report clock-report-cases signoff picture equivalence early check-floorplan check-floorplan-cases ci-flow FORCE

# synthesis
synth: $(BUILD_DIR)/synth/edch_sic.v

$(BUILD_DIR)/parameters: FORCE
	mkdir -p $(BUILD_DIR)
	echo "NUM_TAPS=$(NUM_TAPS)" | cmp -s - $@ || echo "NUM_TAPS=$(NUM_TAPS)" > $@

$(BUILD_DIR)/synth/edch_sic.v: $(RTL) flow/edch_sic_func.sdc flow/edch_sic_common.sdc tools/synth.tcl $(DESIGN_JSON) \
  $(BUILD_DIR)/parameters
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth
	$(SYNTHESIZE) $(BUILD_DIR)/synth $(NUM_TAPS) flow/edch_sic_func.sdc $(RTL) 2>&1 | tee $(BUILD_DIR)/synth/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -s $@

# floorplan, scan swap and power grid
floorplan: $(BUILD_DIR)/floorplan/edch_sic.def

$(BUILD_DIR)/floorplan/floorplan.mk: $(BUILD_DIR)/synth/edch_sic.v flow/floorplan.py flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(dir $@)
	$(PYTHON) flow/floorplan.py $< --liberty $(SLOW_LIBERTY) --macros $(MACROS) --twins $(SCAN_TWINS) \
	  --core $(FLOORPLAN_CORE) --margin $(FLOORPLAN_MARGIN) --out $@

$(BUILD_DIR)/floorplan/edch_sic.def: $(BUILD_DIR)/floorplan/floorplan.mk $(FLOOR_HOOKS) $(SDC)
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BUILD_DIR)/synth/edch_sic.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FUNC_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan
	LAYOUT_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_SHELL) flow/write_def.tcl

# placement, scan stitching and the slow-corner report
place: $(BUILD_DIR)/place/edch_sic.def

$(BUILD_DIR)/place/edch_sic.def: $(BUILD_DIR)/floorplan/edch_sic.def $(PLACE_HOOKS)
	rm -rf $(BUILD_DIR)/place
	mkdir -p $(BUILD_DIR)/place
	$(LAYOUT) clean_place
	rm -f $(LAYOUT_RESULTS)/edch_sic.scan_chains
	$(LAYOUT) do-place
	cp $(LAYOUT_RESULTS)/edch_sic.scan_chains $(BUILD_DIR)/place/
	PLACED_ODB=$(LAYOUT_RESULTS)/3_place.odb PLACED_DEF=$@.tmp PLACED_NETLIST=$(BUILD_DIR)/place/edch_sic.v \
	  FLOW_SDC=$(FUNC_SDC) REPORT_DIR=$(BUILD_DIR)/place \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" \
	  $(LAYOUT_SHELL) flow/place_report.tcl 2>&1 | tee $(BUILD_DIR)/place/place_report.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# timing of a layout stage at both corners, and its DEF
STAGE_REPORT = $(LAYOUT_SHELL) flow/stage_report.tcl 2>&1 | tee $(1)/stage_report.log; test $${PIPESTATUS[0]} -eq 0
STAGE_ENV = FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" ADDITIONAL_FAST_LIBS="$(ADDITIONAL_FAST_LIBS)"

# clock tree, then setup and hold repair at both corners
cts: $(BUILD_DIR)/cts/edch_sic.def

$(BUILD_DIR)/cts/edch_sic.def: $(BUILD_DIR)/place/edch_sic.def flow/cts_repair.tcl $(POST_CTS_TCL) $(CTS_HOOKS) \
  flow/stage_report.tcl
	rm -rf $(BUILD_DIR)/cts
	mkdir -p $(BUILD_DIR)/cts
	$(LAYOUT) clean_cts
	$(LAYOUT) do-cts
	$(STAGE_ENV) STAGE_ODB=$(LAYOUT_RESULTS)/4_cts.odb STAGE_DEF=$@.tmp STAGE_PARASITICS=placement \
	  REPORT_DIR=$(BUILD_DIR)/cts $(call STAGE_REPORT,$(BUILD_DIR)/cts)
	mv $@.tmp $@

# global route with repair and antenna diodes; no overflow is accepted
grt: $(BUILD_DIR)/grt/edch_sic.def

$(BUILD_DIR)/grt/edch_sic.def: $(BUILD_DIR)/cts/edch_sic.def flow/global_route.tcl flow/macro_antennas.tcl flow/stage_report.tcl
	rm -rf $(BUILD_DIR)/grt
	mkdir -p $(BUILD_DIR)/grt
	$(LAYOUT) clean_route
	$(LAYOUT) do-grt
	if [ -f $(LAYOUT_REPORTS)/congestion.rpt ]; then cp $(LAYOUT_REPORTS)/congestion.rpt $(BUILD_DIR)/grt/; fi
	$(OVERFLOW_CHECK) $(LAYOUT_DIR)/logs/ihp-sg13g2/edch_sic/base/5_1_grt.log | tee $(BUILD_DIR)/grt/overflow.rpt; \
	  test $${PIPESTATUS[0]} -eq 0
	$(STAGE_ENV) STAGE_ODB=$(LAYOUT_RESULTS)/5_1_grt.odb STAGE_DEF=$@.tmp STAGE_PARASITICS=global_routing \
	  REPORT_DIR=$(BUILD_DIR)/grt $(call STAGE_REPORT,$(BUILD_DIR)/grt)
	mv $@.tmp $@

# detailed route and fill cells
route: $(BUILD_DIR)/route/edch_sic.def

# Where the configuration names a spare pool stage (SPARE_POOL_TCL), it runs
# on the detailed route, which is kept as 5_2_route_base.odb, and writes the
# database that fill reads. SPARE_FROM_BASE=1 runs it again from the kept
# database without a new detailed route.
SPARE_BASE_ODB = $(LAYOUT_RESULTS)/5_2_route_base.odb
DETAILED_ROUTE = $(if $(SPARE_FROM_BASE),test -s $(SPARE_BASE_ODB),$(LAYOUT) do-5_2_route$(if $(SPARE_POOL_TCL), \
  && mv $(LAYOUT_RESULTS)/5_2_route.odb $(SPARE_BASE_ODB)))
SPARE_POOL = SPARE_START_ODB=$(SPARE_BASE_ODB) SPARE_OUT_ODB=$(LAYOUT_RESULTS)/5_2_route.odb \
  SPARE_LIBERTY="$(SLOW_LIBERTY)" SPARE_SDC=$(LAYOUT_RESULTS)/5_1_grt.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SPARE_REPORT_DIR=$(BUILD_DIR)/route/spares SPARE_CELLS="$(SPARE_CELLS)" SPARE_GRID=$(SPARE_GRID) \
  SPARE_GRID_ORIGIN="$(SPARE_GRID_ORIGIN)" SPARE_REACH=$(SPARE_REACH) SPARE_NEAR=$(SPARE_NEAR) \
  SPARE_ROUTE_MARGIN=$(SPARE_ROUTE_MARGIN) SPARE_STRAP_MARGIN=$(SPARE_STRAP_MARGIN) SPARE_ROUTE_ROUNDS=$(SPARE_ROUTE_ROUNDS) \
  SPARE_ADD_LIMIT=$(SPARE_ADD_LIMIT) SPARE_CLOCK_COMPARE="$(PYTHON) $(PROJECT_DIR)/scripts/clock_wires.py" \
  $(LAYOUT_SHELL) $(SPARE_POOL_TCL) 2>&1 | tee $(BUILD_DIR)/route/spare_pool.log; test $${PIPESTATUS[0]} -eq 0

# Where the configuration names a re-centring stage (CLOCK_RECENTRE_TCL), it
# moves the clock root on the detailed route and routes the touched nets
# again, before fill; the route it starts from is kept as 5_2_route_unmoved.odb.
RECENTRE_BASE_ODB = $(LAYOUT_RESULTS)/5_2_route_unmoved.odb
CLOCK_RECENTRE = mv $(LAYOUT_RESULTS)/5_2_route.odb $(RECENTRE_BASE_ODB) && \
  RECENTRE_START_ODB=$(RECENTRE_BASE_ODB) RECENTRE_OUT_ODB=$(LAYOUT_RESULTS)/5_2_route.odb \
  RECENTRE_LIBERTY="$(SLOW_LIBERTY)" RECENTRE_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  RECENTRE_REPORT_DIR=$(BUILD_DIR)/route/recentre \
  $(LAYOUT_SHELL) $(CLOCK_RECENTRE_TCL) 2>&1 | tee $(BUILD_DIR)/route/recentre.log; test $${PIPESTATUS[0]} -eq 0

# Where it names a clock slew stage (CLOCK_SLEW_ECO_TCL), the drivers of
# clock buffers whose input slew exceeds SLEW_ECO_AIM go one size up on the
# detailed route, before fill; its start is kept as 5_2_route_unsized.odb.
SLEW_ECO_BASE_ODB = $(LAYOUT_RESULTS)/5_2_route_unsized.odb
CLOCK_SLEW_ECO = mv $(LAYOUT_RESULTS)/5_2_route.odb $(SLEW_ECO_BASE_ODB) && \
  SLEW_ECO_START_ODB=$(SLEW_ECO_BASE_ODB) SLEW_ECO_OUT_ODB=$(LAYOUT_RESULTS)/5_2_route.odb \
  SLEW_ECO_LIBERTY="$(SLOW_LIBERTY)" SLEW_ECO_SDC=$(FUNC_SDC) SLEW_ECO_AIM=$(SLEW_ECO_AIM) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SLEW_ECO_REPORT_DIR=$(BUILD_DIR)/route/clock_slew \
  $(LAYOUT_SHELL) $(CLOCK_SLEW_ECO_TCL) 2>&1 | tee $(BUILD_DIR)/route/clock_slew.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/route/edch_sic.def: $(BUILD_DIR)/grt/edch_sic.def flow/stage_report.tcl $(SPARE_POOL_TCL) \
  $(if $(SPARE_POOL_TCL),scripts/clock_wires.py) $(CLOCK_RECENTRE_TCL) $(CLOCK_SLEW_ECO_TCL)
	rm -rf $(BUILD_DIR)/route
	mkdir -p $(BUILD_DIR)/route
	$(DETAILED_ROUTE)
	$(if $(SPARE_POOL_TCL),$(SPARE_POOL))
	$(if $(CLOCK_RECENTRE_TCL),$(CLOCK_RECENTRE))
	$(if $(CLOCK_SLEW_ECO_TCL),$(CLOCK_SLEW_ECO))
	$(LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(STAGE_ENV) STAGE_ODB=$(LAYOUT_RESULTS)/5_route.odb STAGE_DEF=$@.tmp STAGE_PARASITICS=extraction \
	  REPORT_DIR=$(BUILD_DIR)/route $(call STAGE_REPORT,$(BUILD_DIR)/route)
	mv $@.tmp $@

# final report and the GDS merge, streamed beside the flow's own DEF
final: $(BUILD_DIR)/final/edch_sic.gds

$(BUILD_DIR)/final/edch_sic.gds: $(BUILD_DIR)/route/edch_sic.def
	rm -rf $(BUILD_DIR)/final
	mkdir -p $(BUILD_DIR)/final
	$(LAYOUT) do-finish
	$(LAYOUT) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(BUILD_DIR)/final/edch_sic.def
	cp $(LAYOUT_RESULTS)/6_final.v $(BUILD_DIR)/final/edch_sic.v
	cp $(LAYOUT_RESULTS)/edch_sic.scan_chains $(BUILD_DIR)/final/
	$(PYTHON) tests/scan/scan_chains.py $(BUILD_DIR)/final/edch_sic.v --chains $(SCAN_CHAINS) \
	  --order $(BUILD_DIR)/final/edch_sic.scan_chains
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# picture of the placed layout
OPENROAD ?= openroad
picture: $(BUILD_DIR)/place/edch_sic.png

$(BUILD_DIR)/place/edch_sic.png: $(BUILD_DIR)/place/edch_sic.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=3.4 $(OPENROAD) -exit -no_init flow/picture.tcl

# pictures of the routed layout and of the global route's congestion
route-pictures: $(BUILD_DIR)/final/edch_sic.png $(BUILD_DIR)/grt/congestion.png

$(BUILD_DIR)/final/edch_sic.png: $(BUILD_DIR)/final/edch_sic.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(BUILD_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=3.4 $(OPENROAD) -exit -no_init flow/picture.tcl

$(BUILD_DIR)/grt/congestion.png: $(BUILD_DIR)/grt/edch_sic.def flow/congestion_picture.tcl flow/fastroute.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=4.5 $(OPENROAD) -exit -no_init -threads $(THREADS) flow/congestion_picture.tcl

# picture of the units, macros and pins of a routed layout, with its legend (no dependency on
# the layout, so that the target never starts a route)
.PHONY: unit-picture
UNIT_LAYOUT ?= $(BUILD_DIR)/final
UNIT_PICTURE ?= $(UNIT_LAYOUT)/units.png
unit-picture:
	mkdir -p $(dir $(UNIT_PICTURE))
	$(PYTHON) flow/unit_picture.py --def $(UNIT_LAYOUT)/edch_sic.def --netlist $(UNIT_LAYOUT)/edch_sic.v \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --png $(UNIT_PICTURE) --legend $(UNIT_PICTURE:.png=.rst)

# clock tree and utilization of the routed layout, and the check seen to fail on its own cases
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --sinks $(BUILD_DIR)/final/clock_sinks.tsv \
  --def $(BUILD_DIR)/final/edch_sic.def --config flow/config.mk $(FLOORPLAN_CONFIGS) \
  --floorplan $(BUILD_DIR)/floorplan/floorplan.mk --netlist $(BUILD_DIR)/synth/edch_sic.v --liberty $(SLOW_LIBERTY) \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

$(BUILD_DIR)/final/clock_sinks.tsv: $(BUILD_DIR)/final/edch_sic.gds flow/clock_measure.tcl
	FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" MEASURE_ODB=$(LAYOUT_RESULTS)/6_final.odb MEASURE_TSV=$@.tmp \
	  $(LAYOUT_SHELL) flow/clock_measure.tcl 2>&1 | tee $(BUILD_DIR)/final/clock_measure.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

clock-report: $(BUILD_DIR)/final/clock_sinks.tsv
	$(CLOCK_REPORT) | tee $(BUILD_DIR)/final/clock_report.txt; test $${PIPESTATUS[0]} -eq 0

clock-report-cases: $(BUILD_DIR)/final/clock_sinks.tsv
	set -eo pipefail; for case in $(filter-out tests/cases/clock_slew_%,$(wildcard tests/cases/clock_*)); do \
	  $(CLOCK_REPORT) --case $$case; done

# The tree at the clock tree stage, for trials of its settings: arrival at
# every sink at each corner on the placement's wire estimate, judged by the
# clock report, and the power of the tree's cells at typical with the
# workload's activity from a sign-off run of the same function.
CLOCK_TRIAL_DIR = $(BUILD_DIR)/cts/clock
CLOCK_ACTIVITY ?= $(SIGNOFF_OUT_REV2)/activity/activity.tcl
CLOCK_TRIAL_REPORT = $(subst $(BUILD_DIR)/final/,$(BUILD_DIR)/cts/,$(CLOCK_REPORT))

# the routed clock trees over the layout
.PHONY: clock-picture
clock-picture: $(BUILD_DIR)/final/edch_sic.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(BUILD_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$(BUILD_DIR)/final/clock_tree.png PICTURE_RESOLUTION=3.4 PICTURE_AREA="0 0 $(wordlist 3,4,$(DIE_AREA))" \
	  PICTURE_HIGHLIGHT="clkbuf_*" $(OPENROAD) -exit -no_init flow/picture.tcl

.PHONY: clock-trial clock-trial-picture
clock-trial-picture: $(BUILD_DIR)/cts/edch_sic.def flow/picture.tcl
	mkdir -p $(CLOCK_TRIAL_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$< \
	  PICTURE_PNG=$(CLOCK_TRIAL_DIR)/tree.png PICTURE_RESOLUTION=3.4 PICTURE_AREA="0 0 $(wordlist 3,4,$(DIE_AREA))" \
	  PICTURE_HIGHLIGHT="clkbuf_*" $(OPENROAD) -exit -no_init flow/picture.tcl

clock-trial: $(BUILD_DIR)/cts/edch_sic.def flow/clock_measure.tcl flow/clock_power.tcl flow/clock_network.tcl
	rm -rf $(CLOCK_TRIAL_DIR)
	mkdir -p $(CLOCK_TRIAL_DIR)
	test -s $(CLOCK_ACTIVITY)
	for corner in slow typ fast; do \
	  FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MEASURE_CORNER=$$corner \
	    MEASURE_PARASITICS=placement MEASURE_ODB=$(LAYOUT_RESULTS)/4_cts.odb \
	    MEASURE_TSV=$(CLOCK_TRIAL_DIR)/clock_sinks_$$corner.tsv \
	    $(LAYOUT_SHELL) flow/clock_measure.tcl > $(CLOCK_TRIAL_DIR)/measure_$$corner.log 2>&1 || exit 1; \
	  $(CLOCK_TRIAL_REPORT) --sinks $(CLOCK_TRIAL_DIR)/clock_sinks_$$corner.tsv \
	    | sed "s/^/$$corner /" | tee -a $(CLOCK_TRIAL_DIR)/clock_report.txt; \
	done
	FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 POWER_ODB=$(LAYOUT_RESULTS)/4_cts.odb \
	  POWER_ACTIVITY=$(CLOCK_ACTIVITY) REPORT_DIR=$(CLOCK_TRIAL_DIR) \
	  $(LAYOUT_SHELL) flow/clock_power.tcl > $(CLOCK_TRIAL_DIR)/power.log 2>&1 || (tail $(CLOCK_TRIAL_DIR)/power.log; false)
	CLOCK_ODB=$(LAYOUT_RESULTS)/4_cts.odb CLOCK_SDC="$(FUNC_SDC)" CLOCK_SPEF=placement \
	  CLOCK_LIBERTY="$(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 REPORT_DIR=$(CLOCK_TRIAL_DIR) \
	  $(LAYOUT_SHELL) flow/clock_network.tcl > $(CLOCK_TRIAL_DIR)/network.log 2>&1 || (tail $(CLOCK_TRIAL_DIR)/network.log; false)
	cat $(CLOCK_TRIAL_DIR)/summary.txt
	grep -A9 '^Group' $(CLOCK_TRIAL_DIR)/power.rpt

# the whole sign-off of the layout, then the project's own checks of it; every
# step runs, and the target fails if any of them does. Because the recipe calls
# make, even make -n runs it in full.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_OUT_REV2 ?= build/signoff/rev2
SIGNOFF_OUT_REV3 ?= build/signoff/rev3
signoff: $(BUILD_DIR)/final/edch_sic.gds
	$(MAKE) rev2-eco
	$(MAKE) rev3-layout
	$(MAKE) rev4-eco
	$(MAKE) rev4-synth $(REV3_DIR)/extra/stage_flags/cfg.hex $(REV4_DIR)/extra/stage_flags/cfg.hex \
	  $(REV4_DIR)/extra/tail_state/cfg.hex
	$(MAKE) mend-vectors
	$(MAKE) rev5-layout
	status=0; \
	$(SIGNOFF) run signoff/edch_sic.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/edch_sic_eco.toml --out $(SIGNOFF_OUT_REV2) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/edch_sic_lp.toml --out $(SIGNOFF_OUT_REV3) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/edch_sic_mo.toml --out $(SIGNOFF_OUT_REV4) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/edch_sic_compact.toml --out $(SIGNOFF_OUT_REV5) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status

# The project's own checks of both revisions, after the sign-off runs, whose
# parasitics and drop they read. Each outcome goes to CHECKS_LOG under its key,
# and a failed check must stand under that key in tb/pending.
CHECKS_LOG ?= build/signoff/checks.txt
PENDING_LIST := tb/pending
PENDING_ARGS ?=
project_check = if $(2); then echo "$(1) PASS" >> $(CHECKS_LOG); else echo "$(1) FAIL" >> $(CHECKS_LOG); fi

.PHONY: project-checks project-checks-layout project-checks-signoff pending-check decks
project-checks:
	mkdir -p $(dir $(CHECKS_LOG))
	rm -f $(CHECKS_LOG)
	$(MAKE) project-checks-layout
	$(MAKE) project-checks-signoff
	$(MAKE) pending-check

# the checks that need only the layouts
project-checks-layout:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,supply-check,$(MAKE) supply-check)
	$(call project_check,check-floorplan,$(MAKE) check-floorplan)
	$(call project_check,reset-x,$(MAKE) reset-x)
	$(call project_check,clock-report,$(MAKE) clock-report clock-report-cases)
	$(call project_check,scan-shift,$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/final/edch_sic.v SCAN_DIR=$(BUILD_DIR)/final/scan)
	$(call project_check,equivalence-final,$(MAKE) equivalence-final)
	$(call project_check,rev2-reset-x,$(MAKE) reset-x RESET_X_DESIGN=$(REV2_DIR)/design.json RESET_X_DIR=$(REV2_DIR)/reset_x)
	$(call project_check,rev2-clock-report,$(MAKE) rev2-clock-report)
	$(call project_check,rev2-scan-shift,$(MAKE) scan-shift SCAN_NETLIST=$(REV2_DIR)/final/edch_sic.v SCAN_DIR=$(REV2_DIR)/final/scan SCAN_STITCH_LOG=)
	$(call project_check,rev2-eco-count,$(MAKE) rev2-eco-count)
	$(call project_check,rev2-equivalence-final,$(MAKE) rev2-equivalence-final)
	$(call project_check,rev2-mcp-fault,$(MAKE) rev2-mcp-fault)
	$(call project_check,decks,$(MAKE) decks)
	$(call project_check,rev3-supply-check,$(MAKE) rev3-supply-check)
	$(call project_check,rev3-check-floorplan,$(MAKE) rev3-check-floorplan)
	$(call project_check,rev3-overflow,$(MAKE) rev3-overflow-check)
	$(call project_check,rev3-reset-x,$(MAKE) reset-x RESET_X_DESIGN=$(REV3_DIR)/design.json RESET_X_DIR=$(REV3_DIR)/reset_x)
	$(call project_check,rev3-clock-report,$(MAKE) rev3-clock-report)
	$(call project_check,rev3-scan-shift,$(MAKE) rev3-scan-shift SCAN_NETLIST=$(REV3_DIR)/final/edch_sic.v SCAN_DIR=$(REV3_DIR)/final/scan)
	$(call project_check,rev3-equivalence-final,$(MAKE) rev3-equivalence-final)
	$(call project_check,rev3-equivalence-rtl,$(MAKE) rev3-equivalence-rtl)
	$(call project_check,rev3-decks,$(MAKE) -j 2 rev3-antenna-strict rev3-density)
	$(call project_check,rev3-spare-check,$(MAKE) rev3-spare-check)
	$(call project_check,base-record-check,$(MAKE) base-record-check)
	$(MAKE) rev4-checks-layout
	$(MAKE) rev5-checks-layout

# the drop per rail, from each sign-off run
project-checks-signoff:
	mkdir -p $(dir $(CHECKS_LOG))
	$(call project_check,ir-report,$(MAKE) ir-report)
	$(call project_check,rev2-ir-report,$(MAKE) ir-report SIGNOFF_OUT=$(SIGNOFF_OUT_REV2) IR_DIR=$(REV2_DIR)/ir)
	$(call project_check,rev3-ir-report,$(MAKE) rev3-ir-report SIGNOFF_OUT=$(SIGNOFF_OUT_REV3))
	$(call project_check,rev3-clock-slew,$(MAKE) rev3-clock-slew)
	$(call project_check,rev3-mean-arrival,$(MAKE) rev3-mean-arrival)
	$(MAKE) rev4-checks-signoff
	$(MAKE) rev5-checks-signoff

pending-check:
	$(PYTHON) scripts/pending_check.py $(CHECKS_LOG) $(PENDING_LIST) $(PENDING_ARGS) | tee $(CHECKS_LOG:.txt=_pending.txt); \
	  test $${PIPESTATUS[0]} -eq 0

pending-check-cases:
	set -e; for case in tests/cases/pending_*; do \
	  if $(PYTHON) scripts/pending_check.py $$case/checks.txt $$case/pending $$(cat $$case/args 2>/dev/null); then \
	    echo "$$case passed"; exit 1; fi; done

# the strict antenna deck and the density deck on both GDS, each on one core
decks:
	$(MAKE) -j 4 antenna-strict density antenna-strict@rev2 density@rev2

%@rev2:
	$(MAKE) $* DECK_BUILD=$(REV2_BUILD)

# slack of the gate loop and of its budget load at the slow corner, from each
# revision's sign-off run
.PHONY: gate-loop-report
gate-loop-report:
	LOOP_LIBERTY="$(SLOW_LIBERTY)" LOOP_NETLIST=$(BUILD_DIR)/final/edch_sic.v LOOP_SDC=$(abspath flow/edch_sic_func.sdc) \
	  LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  $(LAYOUT_SHELL) flow/gate_loop_report.tcl > $(BUILD_DIR)/final/gate_loop.txt 2>&1
	LOOP_LIBERTY="$(SLOW_LIBERTY)" LOOP_NETLIST=$(REV2_DIR)/final/edch_sic.v \
	  LOOP_SDC="$(abspath flow/edch_sic_func.sdc flow/edch_sic_rev2.sdc)" \
	  LOOP_SPEF=$(SIGNOFF_OUT_REV2)/parasitics/slow_1p08V_125C.spef \
	  $(LAYOUT_SHELL) flow/gate_loop_report.tcl > $(REV2_DIR)/final/gate_loop.txt 2>&1
	grep -h -A1 'gate loop\|budget load\|slack' $(BUILD_DIR)/final/gate_loop.txt $(REV2_DIR)/final/gate_loop.txt | grep -i 'loop\|load\|slack'

# Setup slack of the third revision's final netlist at slow on the sign-off's
# parasitics, with the cell Liberty that every step read (the flow's copy)
# and with the kit's newer revision, as a recorded figure (design review, P13)
.PHONY: rev3-liberty-slack
rev3-liberty-slack:
	mkdir -p $(REV3_DIR)/final/liberty
	for pair in flow:$(FLOW_HOME)/platforms/ihp-sg13g2/lib kit:$(KIT)/sg13g2_stdcell/lib; do \
	  name=$${pair%%:*}; copy=$${pair#*:}; \
	  SLACK_LIBERTY="$$copy/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  SLACK_NETLIST=$(REV3_DIR)/final/edch_sic.v SLACK_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  SLACK_SPEF=$(SIGNOFF_OUT_REV3)/parasitics/slow_1p08V_125C.spef \
	  $(LAYOUT_SHELL) flow/liberty_slack.tcl > $(REV3_DIR)/final/liberty/$$name.txt 2>&1 \
	    || { tail -5 $(REV3_DIR)/final/liberty/$$name.txt; exit 1; }; \
	  grep -h 'cell liberty\|worst' $(REV3_DIR)/final/liberty/$$name.txt; done

# power of the second and third revisions with the activity of the hard-bit
# run, beside the workload's of their sign-off runs (design review, P14)
.PHONY: power-hardbits power-hardbits-rev2 power-hardbits-rev3
power-hardbits: power-hardbits-rev2 power-hardbits-rev3

power-hardbits-rev2:
	$(SIGNOFF) run signoff/edch_sic_eco_hardbits.toml --only power --out build/signoff/rev2_hardbits -j 4

power-hardbits-rev3:
	$(SIGNOFF) run signoff/edch_sic_lp_hardbits.toml --only power --out build/signoff/rev3_hardbits -j 4

# Release: a clean clone of the committed checkout beside it rebuilds both
# revisions, records and then signs off each configuration with the release bars
# on that build, runs the project's checks and writes the hand-off views.
RELEASE_CLONE ?= $(abspath $(PROJECT_DIR)/../edch_sic-release)
RELEASE_THREADS ?= 6

.PHONY: release release-run release-pictures release-signoff release-signoff-rev1 release-signoff-rev2
release:
	test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }
	rm -rf $(RELEASE_CLONE)
	git clone -q $(PROJECT_DIR) $(RELEASE_CLONE)
	$(MAKE) -C $(RELEASE_CLONE) release-run

release-run:
	rm -rf build/release $(CHECKS_LOG)
	mkdir -p build/release $(dir $(CHECKS_LOG))
	git rev-parse HEAD > build/release/commit
	$(MAKE) $(BUILD_DIR)/final/edch_sic.gds
	$(MAKE) rev2-eco
	$(MAKE) rev3-layout
	$(MAKE) rev4-eco
	$(MAKE) rev4-synth $(REV3_DIR)/extra/stage_flags/cfg.hex $(REV4_DIR)/extra/stage_flags/cfg.hex \
	  $(REV4_DIR)/extra/tail_state/cfg.hex
	$(MAKE) mend-vectors
	$(MAKE) rev1-base-record-check base-record-check 2>&1 | tee build/release/base_records.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "release: a rebuilt base differs from its record"; exit 1; }
	$(MAKE) rev5-layout
	status=0; \
	$(MAKE) -j 2 release-signoff project-checks-layout || status=1; \
	$(MAKE) project-checks-signoff || status=1; \
	$(MAKE) pending-check PENDING_ARGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) release-pictures || status=1; \
	$(MAKE) gate-loop-report || status=1; \
	$(MAKE) -j 2 power-hardbits || status=1; \
	$(MAKE) rev3-liberty-slack || status=1; \
	$(MAKE) rev5-liberty-slack || status=1; \
	for log in build/release/*.log; do echo "$$log: $$(grep '^SIGNOFF' $$log)"; done | tee build/release/verdicts.txt; \
	test ! -e build/release/failed || { cat build/release/failed; status=1; }; \
	exit $$status

release-pictures:
	$(MAKE) route-pictures rev2-pictures
	$(MAKE) rev3-route-pictures rev3-clock-picture rev3-spare-picture
	$(MAKE) rev4-route-pictures rev4-change-picture
	$(MAKE) rev5-pictures
	$(MAKE) unit-picture
	$(MAKE) unit-picture UNIT_LAYOUT=$(REV2_DIR)/final
	$(MAKE) unit-picture UNIT_LAYOUT=$(REV3_DIR)/final
	$(MAKE) unit-picture UNIT_LAYOUT=$(REV4_DIR)/final

# The record runs write runs/signoff.csv one after the other, since each
# rewrites it; each release run follows its own record run, beside the next
# revision's record run, so that no more than two sign-off runs share the
# machine. A failed run is noted in build/release/failed and the others go on.
RELEASE_RUN = $(SIGNOFF) run $(2) --$(1) --out $(3) -j $(RELEASE_THREADS) > build/release/$(1)_$(4).log 2>&1 \
  || echo "$(1) run of $(2) failed" >> build/release/failed

.PHONY: release-signoff-rev3 release-signoff-rev4 release-signoff-rev5 \
  release-record-rev2 release-record-rev3 release-record-rev4 release-record-rev5
release-signoff:
	$(call RELEASE_RUN,record,signoff/edch_sic.toml,build/signoff/record,rev1)
	$(MAKE) -j 2 release-signoff-rev1 release-record-rev2
	$(MAKE) -j 2 release-signoff-rev2 release-record-rev3
	$(MAKE) -j 2 release-signoff-rev3 release-record-rev4
	$(MAKE) -j 2 release-signoff-rev4 release-record-rev5
	$(MAKE) release-signoff-rev5

release-signoff-rev1:
	$(call RELEASE_RUN,release,signoff/edch_sic.toml,$(SIGNOFF_OUT),rev1)

release-record-rev2:
	$(call RELEASE_RUN,record,signoff/edch_sic_eco.toml,build/signoff/record_rev2,rev2)

release-signoff-rev2:
	$(call RELEASE_RUN,release,signoff/edch_sic_eco.toml,$(SIGNOFF_OUT_REV2),rev2)

release-record-rev3:
	$(call RELEASE_RUN,record,signoff/edch_sic_lp.toml,build/signoff/record_rev3,rev3)

release-signoff-rev3:
	$(call RELEASE_RUN,release,signoff/edch_sic_lp.toml,$(SIGNOFF_OUT_REV3),rev3)

release-record-rev4:
	$(call RELEASE_RUN,record,signoff/edch_sic_mo.toml,build/signoff/record_rev4,rev4)

release-signoff-rev4:
	$(call RELEASE_RUN,release,signoff/edch_sic_mo.toml,$(SIGNOFF_OUT_REV4),rev4)

release-record-rev5:
	$(call RELEASE_RUN,record,signoff/edch_sic_compact.toml,build/signoff/record_rev5,rev5)

release-signoff-rev5:
	$(call RELEASE_RUN,release,signoff/edch_sic_compact.toml,$(SIGNOFF_OUT_REV5),rev5)

# signal pins of the first revision's routed layout, which the third revision
# keeps (flow/rev3.mk)
.PHONY: frozen-pins
frozen-pins: $(BUILD_DIR)/final/edch_sic.gds
	$(PYTHON) flow/frozen_pins.py build/edch_sic/final/edch_sic.def --out flow/edch_sic_pins.tcl

# feed points of the supply: the top level's TopMetal2 straps, 10 um wide,
# each net every 100 um, cross the block's TopMetal1 straps of the same net
SUPPLY_PLAN = --pitch 100 --width 10 --offset 45 95 --height $(word 4,$(DIE_AREA))
SUPPLY_POINTS = $(PYTHON) scripts/supply_points.py $(BUILD_DIR)/floorplan/edch_sic.def $(SUPPLY_PLAN)

.PHONY: supply-points supply-check ir-report ir-report-cases
SUPPLY_FILE ?= signoff/edch_sic_supply.toml
supply-points: $(BUILD_DIR)/floorplan/edch_sic.def
	$(SUPPLY_POINTS) --out $(SUPPLY_FILE)

supply-check: $(BUILD_DIR)/floorplan/edch_sic.def
	$(SUPPLY_POINTS) --out $(BUILD_DIR)/floorplan/supply.toml
	diff $(SUPPLY_FILE) $(BUILD_DIR)/floorplan/supply.toml

# drop per rail with its worst place, and a map, from the sign-off run
IR_REPORT = $(PYTHON) scripts/ir_report.py --supply 1.2 --limit 2 --size $(wordlist 3,4,$(DIE_AREA))
IR_DIR ?= $(BUILD_DIR)/ir
ir-report:
	mkdir -p $(IR_DIR)
	$(IR_REPORT) $(SIGNOFF_OUT)/ir --out $(IR_DIR)/edch_sic_ir | tee $(IR_DIR)/ir_report.txt; \
	  test $${PIPESTATUS[0]} -eq 0

ir-report-cases:
	mkdir -p $(BUILD_DIR)/ir/cases
	set -e; for case in tests/cases/ir_*; do \
	  if $(IR_REPORT) $$case --out $(BUILD_DIR)/ir/cases/$$(basename $$case); then \
	    echo "$$case passed"; exit 1; fi; done

# the kit's antenna deck, made stricter, and its density deck on the routed GDS
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT ?= klayout
# DECK_BUILD names the revision's build folder (the second one's is $(REV2_DIR))
DECK_BUILD ?= $(BUILD_DIR)
ANTENNA_DIR := $(DECK_BUILD)/antenna
DENSITY_DIR := $(DECK_BUILD)/density
ANTENNA_REPORT = $(PYTHON) scripts/antenna_report.py --def $(DECK_BUILD)/final/edch_sic.def \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: antenna-strict antenna-strict-cases density density-cases

# The kit's deck takes a gate as protected when any diffusion is on its net,
# even one that only a higher metal joins. The copy counts a layer's metal while
# no diffusion is joined up to that layer, and holds every gate to the limit
# without a diode.
$(ANTENNA_DIR)/antenna.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.tmp
	test $$(grep -c -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#' \
	  -e "^script_dir = '" $@.tmp) -eq 4
	mv $@.tmp $@

$(ANTENNA_DIR)/edch_sic.lyrdb: $(DECK_BUILD)/final/edch_sic.gds $(ANTENNA_DIR)/antenna.drc
	rm -f $@ $@.tmp
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/antenna.drc -rd input=$< -rd topcell=edch_sic -rd report=$@.tmp \
	  -rd log=$(ANTENNA_DIR)/antenna.log -rd threads=$(THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/klayout.log; exit 1; }
	mv $@.tmp $@

antenna-strict: $(ANTENNA_DIR)/edch_sic.lyrdb scripts/antenna_report.py
	$(ANTENNA_REPORT) --report $< | tee $(ANTENNA_DIR)/antenna.txt; test $${PIPESTATUS[0]} -eq 0

# the cases need only the placed layout, for the SRAM pins' places
antenna-strict-cases: $(BUILD_DIR)/place/edch_sic.def scripts/antenna_report.py
	set -eo pipefail; for case in tests/cases/antenna_*; do \
	  $(subst $(DECK_BUILD)/final/,$(BUILD_DIR)/place/,$(ANTENNA_REPORT)) --case $$case; done

# The block gets its fill at the top level, so a layer under its minimum is
# listed for the top, not failed.
$(DENSITY_DIR)/density.log: $(DECK_BUILD)/final/edch_sic.gds $(KIT_DECKS)/density.drc
	mkdir -p $(dir $@)
	rm -f $@ $(DENSITY_DIR)/edch_sic.lyrdb
	$(KLAYOUT) -b -r $(KIT_DECKS)/density.drc -rd input=$< -rd topcell=edch_sic \
	  -rd report=$(DENSITY_DIR)/edch_sic.lyrdb -rd log=$@.tmp -rd threads=$(THREADS) > $(DENSITY_DIR)/klayout.log 2>&1 \
	  || { tail -5 $(DENSITY_DIR)/klayout.log; exit 1; }
	mv $@.tmp $@

density: $(DENSITY_DIR)/density.log scripts/density_table.py
	$(PYTHON) scripts/density_table.py $< --report $(DENSITY_DIR)/edch_sic.lyrdb | tee $(DENSITY_DIR)/density.txt.tmp; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $(DENSITY_DIR)/density.txt.tmp $(DENSITY_DIR)/density.txt

density-cases: scripts/density_table.py
	set -eo pipefail; for case in tests/cases/density_*; do $(PYTHON) scripts/density_table.py --case $$case; done

# hand-off views of the routed block: abstract, timing models and parasitics by
# corner, constraints by mode
# HANDOFF_BUILD names the revision's build folder, HANDOFF_FUNC_EXTRA the
# constraints that its functional mode adds
HANDOFF_BUILD ?= $(BUILD_DIR)
HANDOFF_FUNC_EXTRA ?=
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_PAIRS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(corner)_,$(HANDOFF_MODES)))
HANDOFF_LIBERTY_slow_1p08V_125C = $(SLOW_LIBERTY)
HANDOFF_LIBERTY_typ_1p20V_25C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBERTY_fast_1p32V_m40C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
SIGNOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HANDOFF_DEF=$(HANDOFF_BUILD)/final/edch_sic.def
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/edch_sic,.gds .v .lef .scan_chains _func.sdc _shift.sdc _ir.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach pair,$(HANDOFF_PAIRS),_$(pair).lib))

.PHONY: handoff handoff-revision handoff-cases handoff-models-check handoff-models-cases
handoff:
	$(MAKE) handoff-revision
	$(MAKE) handoff-revision HANDOFF_BUILD=$(REV2_BUILD) HANDOFF_FUNC_EXTRA=$(abspath flow/edch_sic_rev2.sdc) \
	  SIGNOFF_PARASITICS=$(SIGNOFF_OUT_REV2)/parasitics -o $(REV2_DIR)/final/edch_sic.gds
	$(MAKE) rev3-handoff-revision HANDOFF_FUNC_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  HANDOFF_FUNC_EXTRA=$(abspath flow/edch_sic_rev2.sdc) SIGNOFF_PARASITICS=$(SIGNOFF_OUT_REV3)/parasitics \
	  -o $(PROJECT_DIR)/$(REV3_DIR)/final/edch_sic.gds
	$(MAKE) rev4-handoff-revision HANDOFF_FUNC_SDC=$(abspath flow/edch_sic_rev3.sdc) \
	  HANDOFF_FUNC_EXTRA=$(abspath flow/edch_sic_rev2.sdc) SIGNOFF_PARASITICS=$(SIGNOFF_OUT_REV4)/parasitics \
	  -o $(PROJECT_DIR)/$(REV4_DIR)/final/edch_sic.gds
	$(MAKE) rev4-mask-layers
	cp $(REV4_DIR)/final/mask_layers.txt $(REV4_DIR)/handoff/edch_sic_mask_layers.txt
	$(MAKE) rev5-handoff

handoff-revision: $(HANDOFF_DIR)/check.txt $(HANDOFF_DIR)/models_check.txt

# drop per rail with its worst place, and the tile map, from the sign-off run
$(HANDOFF_DIR)/edch_sic_ir.txt: $(HANDOFF_BUILD)/ir/ir_report.txt
	mkdir -p $(HANDOFF_DIR)
	cat $< $(HANDOFF_BUILD)/ir/edch_sic_ir.txt > $@
	cp $(HANDOFF_BUILD)/ir/edch_sic_ir_VDD.png $(HANDOFF_BUILD)/ir/edch_sic_ir_VSS.png $(HANDOFF_DIR)/

$(HANDOFF_DIR)/edch_sic.gds: $(HANDOFF_BUILD)/final/edch_sic.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/edch_sic.v: $(HANDOFF_BUILD)/final/edch_sic.gds
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_BUILD)/final/edch_sic.v $@

# scan chain order, traced again on the netlist handed off
$(HANDOFF_DIR)/edch_sic.scan_chains: $(HANDOFF_DIR)/edch_sic.v tests/scan/scan_chains.py flow/scan_order.py
	cp $(HANDOFF_BUILD)/final/edch_sic.scan_chains $@.tmp
	$(PYTHON) tests/scan/scan_chains.py $< --chains $(SCAN_CHAINS) --order $@.tmp
	mv $@.tmp $@

$(HANDOFF_DIR)/edch_sic.lef: $(HANDOFF_BUILD)/final/edch_sic.gds flow/handoff_layout.tcl flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_LIBERTY="" HANDOFF_LEF=$@.tmp \
	  $(LAYOUT_SHELL) flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1
	mv $@.tmp $@

# sign-off's parasitics when they are of this layout, else the platform's extraction,
# which has one set of rules for every corner
$(HANDOFF_DIR)/edch_sic_%.spef: $(HANDOFF_BUILD)/final/edch_sic.gds flow/handoff_layout.tcl flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	if [ $(SIGNOFF_PARASITICS)/$*.spef -nt $(HANDOFF_BUILD)/final/edch_sic.def ]; then \
	  echo "parasitics from $(SIGNOFF_PARASITICS)/$*.spef" > $(HANDOFF_DIR)/logs/$*_spef.log; \
	  cp $(SIGNOFF_PARASITICS)/$*.spef $@.tmp; \
	else \
	  $(HANDOFF_ENV) HANDOFF_LIBERTY="" HANDOFF_SPEF=$@.tmp \
	    $(LAYOUT_SHELL) flow/handoff_spef.tcl > $(HANDOFF_DIR)/logs/$*_spef.log 2>&1; \
	fi
	mv $@.tmp $@

# The models are timed without the board's driving cell, because the model
# would carry that cell's delay into every arc.
$(HANDOFF_DIR)/model/edch_sic_common.sdc: flow/edch_sic_common.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@.tmp
	! grep -q set_driving_cell $@.tmp
	mv $@.tmp $@

$(HANDOFF_DIR)/model/edch_sic_%.sdc: flow/edch_sic_%.sdc $(HANDOFF_DIR)/model/edch_sic_common.sdc
	cp $< $@
	$(if $(HANDOFF_FUNC_EXTRA),if [ $* = func ]; then echo "source $(HANDOFF_FUNC_EXTRA)" >> $@; fi)

# the mode's constraints as the sign-off reads them; HANDOFF_FUNC_SDC names a
# revision's own functional file, which sources the others
HANDOFF_FUNC_SDC ?=
$(HANDOFF_DIR)/mode/edch_sic_%.sdc: flow/edch_sic_%.sdc $(SDC)
	mkdir -p $(dir $@)
	echo "source $(abspath $<)" > $@
	$(if $(HANDOFF_FUNC_EXTRA),if [ $* = func ]; then echo "source $(HANDOFF_FUNC_EXTRA)" >> $@; fi)
	$(if $(HANDOFF_FUNC_SDC),if [ $* = func ]; then echo "source $(HANDOFF_FUNC_SDC)" > $@; fi)

# a model and the block's own port timing for each corner and mode, each in a
# session of its own with only that corner's Liberty
HANDOFF_MODE_OF = $(lastword $(subst _, ,$(1)))
HANDOFF_CORNER_OF = $(patsubst %_$(call HANDOFF_MODE_OF,$(1)),%,$(1))
$(foreach pair,$(HANDOFF_PAIRS),$(eval $(HANDOFF_DIR)/edch_sic_$(pair).lib $(HANDOFF_DIR)/model/$(pair).ports: \
  $(HANDOFF_DIR)/edch_sic_$(call HANDOFF_CORNER_OF,$(pair)).spef \
  $(HANDOFF_DIR)/model/edch_sic_$(call HANDOFF_MODE_OF,$(pair)).sdc))
HANDOFF_SESSION = $(HANDOFF_ENV) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(call HANDOFF_CORNER_OF,$*))" \
  HANDOFF_SPEF=$(HANDOFF_DIR)/edch_sic_$(call HANDOFF_CORNER_OF,$*).spef \
  HANDOFF_SDC=$(HANDOFF_DIR)/model/edch_sic_$(call HANDOFF_MODE_OF,$*).sdc

$(HANDOFF_DIR)/edch_sic_%.lib: flow/handoff_layout.tcl flow/handoff_model.tcl flow/handoff_readback.tcl
	TIMEFORMAT='model written in %R s'; { time $(HANDOFF_SESSION) HANDOFF_LIBRARY=edch_sic_$* HANDOFF_MODEL=$@.tmp \
	  $(LAYOUT_SHELL) flow/handoff_model.tcl > $(HANDOFF_DIR)/logs/$*_model.log 2>&1; } 2> $(HANDOFF_DIR)/logs/$*_model.time
	HANDOFF_MODEL=$@.tmp HANDOFF_PINS=$(HANDOFF_DIR)/model/$*.pins \
	  $(OPENROAD) -exit -no_init -no_splash flow/handoff_readback.tcl > $(HANDOFF_DIR)/logs/$*_readback.log 2>&1
	mv $@.tmp $@

$(HANDOFF_DIR)/model/%.ports: flow/handoff_layout.tcl flow/handoff_ports.tcl
	TIMEFORMAT='port timing read in %R s'; { time $(HANDOFF_SESSION) HANDOFF_PORTS=$@.tmp \
	  $(LAYOUT_SHELL) flow/handoff_ports.tcl > $(HANDOFF_DIR)/logs/$*_ports.log 2>&1; } 2> $(HANDOFF_DIR)/logs/$*_ports.time
	mv $@.tmp $@

# constraints by mode, with the port budgets tied to the routed tree
$(HANDOFF_DIR)/edch_sic_%.sdc: $(HANDOFF_DIR)/mode/edch_sic_%.sdc $(HANDOFF_DIR)/edch_sic_slow_1p08V_125C.spef \
  flow/handoff_layout.tcl flow/handoff_sdc.tcl
	$(HANDOFF_ENV) HANDOFF_LIBERTY="$(SLOW_LIBERTY)" HANDOFF_SPEF=$(HANDOFF_DIR)/edch_sic_slow_1p08V_125C.spef \
	  HANDOFF_MODE_SDC=$< HANDOFF_OUT_SDC=$@.tmp \
	  $(LAYOUT_SHELL) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$*_sdc.log 2>&1
	mv $@.tmp $@

CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --netlist $(HANDOFF_DIR)/edch_sic.v \
  --def $(HANDOFF_BUILD)/final/edch_sic.def --lef $(HANDOFF_DIR)/edch_sic.lef \
  $(foreach mode,$(HANDOFF_MODES), \
    --liberty $(mode) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/edch_sic_$(corner)_$(mode).lib) \
    --readback $(mode) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model/$(corner)_$(mode).pins))

$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(CHECK_HANDOFF) | tee $@.tmp; test $${PIPESTATUS[0]} -eq 0
	cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) >> $(notdir $@).tmp
	mv $@.tmp $@

handoff-cases: $(HANDOFF_DIR)/check.txt
	set -eo pipefail; for case in tests/cases/handoff_*; do $(CHECK_HANDOFF) --case $$case; done

# each model's port arcs against the block's own timing at its corner and mode,
# and the check seen to fail on its own cases
CHECK_MODELS = $(PYTHON) scripts/check_timing_models.py --sdc $(HANDOFF_DIR)/model/edch_sic_common.sdc \
  $(foreach pair,$(HANDOFF_PAIRS),--model $(pair) $(HANDOFF_DIR)/edch_sic_$(pair).lib $(HANDOFF_DIR)/model/$(pair).ports)

$(HANDOFF_DIR)/models_check.txt: $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/edch_sic_$(pair).lib \
  $(HANDOFF_DIR)/model/$(pair).ports) scripts/check_timing_models.py
	$(CHECK_MODELS) | tee $@.tmp; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

handoff-models-check: $(HANDOFF_DIR)/models_check.txt

handoff-models-cases: $(HANDOFF_DIR)/models_check.txt
	set -eo pipefail; for case in tests/cases/model_*; do $(CHECK_MODELS) --case $$case; done

# equivalence of a netlist with the RTL, in the real folder: the placed netlist
# in CI, and each revision's final netlist in the sign-off
EQUIV_NETLIST ?= $(BUILD_DIR)/place/edch_sic.v
EQUIV_DESIGN ?= $(DESIGN_JSON)
EQUIV_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIV_DIR ?= $(realpath $(BUILD_DIR))/equivalence
EQUIV_RTL = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(EQUIV_DESIGN)'))['files']))")

.PHONY: equivalence-run equivalence-final rev2-equivalence-final
equivalence: $(BUILD_DIR)/place/edch_sic.def
	$(MAKE) equivalence-run

equivalence-final:
	$(MAKE) equivalence-run EQUIV_NETLIST=$(BUILD_DIR)/final/edch_sic.v EQUIV_DIR=$(realpath $(BUILD_DIR))/equivalence_final

rev2-equivalence-final:
	$(MAKE) equivalence-run EQUIV_NETLIST=$(REV2_DIR)/final/edch_sic.v EQUIV_DESIGN=$(REV2_DIR)/design.json \
	  EQUIV_STAGES=$(REV2_DIR)/synth/stages EQUIV_DIR=$(REV2_BUILD)/equivalence_final

equivalence-run:
	test -s $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --lib $(firstword $(SLOW_LIBERTY)) $(foreach lib,$(ADDITIONAL_SLOW_LIBS),--lib $(lib)) \
	  -G NUM_TAPS=$(NUM_TAPS) -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL)
	$(PYTHON) flow/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/edch_sic.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|600|' $(EQUIVALENCE_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml

comma := ,

# constraints and taps on the placed layout
SIGNOFF_CONFIG ?= signoff/edch_sic.toml
early: $(BUILD_DIR)/place/edch_sic.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

# floorplan and scan targets, and the checker seen to fail on its own cases
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_CONFIGS) \
  $(if $(FLOORPLAN_PIN_ORDER),--pin-order $(FLOORPLAN_PIN_ORDER)) \
  --floorplan $(BUILD_DIR)/floorplan/floorplan.mk --netlist $(BUILD_DIR)/synth/edch_sic.v \
  --liberty $(SLOW_LIBERTY) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

FLOORPLAN_CASES ?= $(wildcard tests/cases/floorplan_*)

check-floorplan: $(BUILD_DIR)/place/edch_sic.def
	$(CHECK_FLOORPLAN) --def $<

check-floorplan-cases: $(BUILD_DIR)/place/edch_sic.def
	set -eo pipefail; for case in $(FLOORPLAN_CASES); do $(CHECK_FLOORPLAN) --case $$case --def $<; done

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
	$(SIGNOFF) run signoff/edch_sic.toml --only lock,design,bench,mutants,coverage

# the committed vectors are the model's
vectors-check:
	rm -rf $(BUILD_DIR)/vectors
	$(PYTHON) model/edch_sic_model.py
	$(PYTHON) model/scenarios.py --out $(BUILD_DIR)/vectors
	diff -r -x README.rst tb/vectors $(BUILD_DIR)/vectors

CI_STEPS := vectors-check signoff-function rev2-signoff-function reset-x reset-x-fault rev2-mcp-fault synth \
  floorplan supply-check overflow-cases place equivalence early check-floorplan check-floorplan-cases \
  scan-order-fault ir-report-cases antenna-strict-cases density-cases eco-count-cases pending-check-cases \
  eco-taps-cases hold-share-cases power-report-cases sizing-count-cases gating-count-cases clock-slew-cases \
  mean-arrival-cases rev3-signoff-function rev3-synth rev3-floorplan rev3-place rev3-equivalence rev3-early \
  rev3-cts rev3-grt rev3-route rev3-final rev3-spare-check rev3-spare-check-cases clock-wires-cases scan-spare-cases base-record-check \
  base-record-cases rev4-signoff-function tail-runs-cases rev4-tail-state rev4-cur-ok-fault mend-bench mend-faults rev4-change rev4-eco rev4-base-record-check mask-layers-cases \
  rev5-synth rev5-floorplan rev5-supply-check rev5-place rev5-check-floorplan rev5-check-floorplan-cases rev5-equivalence \
  rev5-early

.PHONY: ci signoff-function vectors-check
ci:
	scripts/ci.sh $(CI_STEPS)

# second revision: a copy of the sources with the late change of eco/ applied, its
# design.json naming the copy's files, and its vectors made by the patched model
REV2_DIR := build/rev2
REV2_SOURCES := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.mk tb/vectors/README.rst) eco/rev2.patch eco/copy_design.py
REV2_BENCH = $(MAKE) -f $(REV2_DIR)/tb/bench.mk BENCH_DIR=$(REV2_DIR)/bench BENCH_DESIGN=$(REV2_DIR)/design.json \
  BENCH_TB=$(REV2_DIR)/tb/edch_sic_tb.sv BENCH_ARGS=+vectors=$(REV2_DIR)/tb/vectors

.PHONY: rev2 rev2-bench rev2-signoff-function
rev2: $(REV2_DIR)/design.json

$(REV2_DIR)/design.json: $(REV2_SOURCES)
	rm -rf $(REV2_DIR)/next
	mkdir -p $(REV2_DIR)/next
	cp -r rtl model tb design.json $(REV2_DIR)/next/
	find $(REV2_DIR)/next/tb/vectors -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	patch -p1 -s --no-backup-if-mismatch -d $(REV2_DIR)/next < eco/rev2.patch
	cd $(REV2_DIR)/next && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/edch_sic_model.py
	cd $(REV2_DIR)/next && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/scenarios.py --out tb/vectors
	$(PYTHON) eco/copy_design.py $(REV2_DIR)/next/design.json $(REV2_DIR)
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/model $(REV2_DIR)/tb
	mv $(REV2_DIR)/next/rtl $(REV2_DIR)/next/model $(REV2_DIR)/next/tb $(REV2_DIR)/
	mv $(REV2_DIR)/next/design.json $@
	rmdir $(REV2_DIR)/next

rev2-bench: $(REV2_DIR)/design.json
	$(REV2_BENCH) bench

# where the power of a revision goes, and what each lever of revision 3 saves
include flow/power.mk flow/power_report.mk flow/clock_network.mk

# the third revision's clock slew and mean arrival checks
include flow/rev3_checks.mk

# Revision 3: revision 2's copy of the sources with the clock gates of
# eco/rev3.patch, in build/rev3, synthesized and laid out under the settings of
# flow/rev3.mk in the same folder (make rev3-cts, ...). The bench, its vectors
# and the model are revision 2's, since the function does not change. The copy
# of the bench reads its own vectors by default, without a +vectors argument,
# because the locked limits judge power on the run named test=workload, and
# the sign-off names a run after all of its plusargs.
REV3_CONFIG := flow/rev3.mk
REV3_DIR := build/rev3
REV3_BENCH = $(MAKE) -f $(REV3_DIR)/tb/bench.mk BENCH_DIR=$(REV3_DIR)/bench BENCH_DESIGN=$(REV3_DIR)/design.json \
  BENCH_TB=$(REV3_DIR)/tb/edch_sic_tb.sv

.PHONY: rev3 rev3-bench rev3-signoff-function
rev3: $(REV3_DIR)/design.json

$(REV3_DIR)/design.json: $(REV2_DIR)/design.json eco/rev3.patch
	rm -rf $(REV3_DIR)/next
	mkdir -p $(REV3_DIR)/next
	cp -r $(REV2_DIR)/rtl $(REV2_DIR)/model $(REV2_DIR)/tb $(REV3_DIR)/next/
	patch -p1 -s --no-backup-if-mismatch -d $(REV3_DIR)/next < eco/rev3.patch
	sed 's#$(REV2_DIR)/#$(REV3_DIR)/#g' $(REV2_DIR)/design.json > $(REV3_DIR)/next/design.json
	sed -i 's#^  string vectors = "tb/vectors";#  string vectors = "$(REV3_DIR)/tb/vectors";#' $(REV3_DIR)/next/tb/edch_sic_tb.sv
	test $$(grep -c '^  string vectors = "$(REV3_DIR)/tb/vectors";' $(REV3_DIR)/next/tb/edch_sic_tb.sv) -eq 1
	$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  d['flow'] = {'config': '$(REV3_CONFIG)', 'sdc': ['flow/edch_sic_rev3.sdc']}; \
	  d['bench']['plusargs'] = [' '.join(a for a in p.split() if not a.startswith('+vectors=')) \
	    for p in d['bench']['plusargs']]; \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(REV3_DIR)/next/design.json
	rm -rf $(REV3_DIR)/rtl $(REV3_DIR)/model $(REV3_DIR)/tb
	mv $(REV3_DIR)/next/rtl $(REV3_DIR)/next/model $(REV3_DIR)/next/tb $(REV3_DIR)/
	mv $(REV3_DIR)/next/design.json $@
	rmdir $(REV3_DIR)/next

rev3-bench: $(REV3_DIR)/design.json
	$(REV3_BENCH) bench

# sign-off's function checks on the third revision
rev3-signoff-function: $(REV3_DIR)/design.json
	$(SIGNOFF) run signoff/edch_sic_lp.toml --only lock,design,bench,mutants,coverage

# the third revision's layout, from synthesis to GDS
.PHONY: rev3-layout rev3-equivalence-rtl
rev3-layout: $(REV3_DIR)/design.json
	$(MAKE) rev3-final

# The third revision's RTL against the second's: its synthesized netlist, with
# the new clock gates taken as load enables and scan_en at 0, against the
# second revision's RTL.
rev3-equivalence-rtl: $(REV3_DIR)/design.json
	$(MAKE) rev3-synth
	$(MAKE) equivalence-run FLOW_CONFIG=$(REV3_CONFIG) EQUIV_NETLIST=$(PROJECT_DIR)/$(REV3_DIR)/synth/edch_sic.v \
	  EQUIV_DESIGN=$(REV2_DIR)/design.json EQUIV_STAGES=$(REV3_DIR)/synth/stages \
	  EQUIV_DIR=$(PROJECT_DIR)/$(REV3_DIR)/equivalence_rtl

rev3-%: $(REV3_DIR)/design.json
	$(MAKE) $* FLOW_CONFIG=$(REV3_CONFIG) DESIGN_JSON=$(REV3_DIR)/design.json

# sign-off's function checks on the second revision
rev2-signoff-function: $(REV2_DIR)/design.json
	$(SIGNOFF) run signoff/edch_sic_eco.toml --only lock,design,bench,mutants,coverage

# second revision's layout: the change's module mapped on its own, the ECO on
# the first revision's routed database, then the final report and GDS as a
# variant of the first revision's layout
REV2_BUILD := $(PROJECT_DIR)/$(REV2_DIR)
REV2_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/edch_sic/rev2
REV2_CHANGE := edch_sic_ack_budget
REV2_RTL = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(REV2_DIR)/design.json'))['files']))")

.PHONY: rev2-synth rev2-eco
rev2-synth: $(REV2_DIR)/synth/edch_sic.v

$(REV2_DIR)/synth/edch_sic.v: $(REV2_DIR)/design.json flow/edch_sic_func.sdc flow/edch_sic_common.sdc tools/synth.tcl \
  $(BUILD_DIR)/parameters
	rm -rf $(REV2_DIR)/synth
	mkdir -p $(REV2_DIR)/synth
	$(SYNTHESIZE) $(REV2_BUILD)/synth $(NUM_TAPS) flow/edch_sic_func.sdc $(REV2_RTL) 2>&1 | tee $(REV2_DIR)/synth/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -s $@

$(REV2_DIR)/change/change.tcl: $(REV2_DIR)/design.json tools/synth_change.tcl flow/eco_change.py flow/change.sdc
	rm -rf $(REV2_DIR)/change
	mkdir -p $(REV2_DIR)/change
	$(SYNTHESIZE_CHANGE) $(REV2_BUILD)/change $(REV2_CHANGE) flow/change.sdc $(REV2_DIR)/rtl/$(REV2_CHANGE).sv \
	  > $(REV2_DIR)/change/synth.log 2>&1 || (tail -20 $(REV2_DIR)/change/synth.log; false)
	$(PYTHON) flow/eco_change.py $(REV2_DIR)/change/$(REV2_CHANGE).v --module $(REV2_CHANGE) --out $@

rev2-eco: $(REV2_DIR)/final/edch_sic.gds

# nets of the first revision's routed netlist that carry the change's group
# difference, and the script seen to fail on a netlist that lacks some of them
ECO_TAPS = $(PYTHON) flow/eco_taps.py --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(REV2_DIR)/taps/taps.txt: $(BUILD_DIR)/final/edch_sic.gds flow/eco_taps.py
	mkdir -p $(dir $@)
	$(ECO_TAPS) --out $@.tmp $(BUILD_DIR)/final/edch_sic.v | tee $(REV2_DIR)/taps/taps.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

.PHONY: eco-taps-cases
eco-taps-cases:
	mkdir -p $(REV2_DIR)/taps/cases
	set -e; for case in tests/cases/eco_taps_*; do \
	  if $(ECO_TAPS) --out $(REV2_DIR)/taps/cases/$$(basename $$case).txt $$case/netlist.v \
	    > $(REV2_DIR)/taps/cases/$$(basename $$case).log 2>&1; then echo "$$case passed"; exit 1; fi; \
	  grep 'carried by no net' $(REV2_DIR)/taps/cases/$$(basename $$case).log; done

$(REV2_DIR)/final/edch_sic.gds: $(BUILD_DIR)/final/edch_sic.gds $(REV2_DIR)/change/change.tcl $(REV2_DIR)/synth/edch_sic.v \
  $(REV2_DIR)/taps/taps.txt flow/eco.tcl flow/scan_splice.py flow/edch_sic_rev2.sdc tools/register_names.tcl
	rm -rf $(REV2_RESULTS) $(REV2_DIR)/eco $(REV2_DIR)/final
	mkdir -p $(REV2_RESULTS) $(REV2_DIR)/eco $(REV2_DIR)/final
	flop=$$($(call REGISTER_CELL,u_front.u_symbol.ack_scale,$(REV2_DIR)/synth/edch_sic.v)); test -n "$$flop"; \
	ECO_LIBERTY="$(SLOW_LIBERTY)" ECO_START_ODB=$(LAYOUT_RESULTS)/6_final.odb ECO_SDC=$(abspath flow/edch_sic_func.sdc) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_CHANGE=$(REV2_DIR)/change/change.tcl ECO_FLOP="$$flop" \
	  ECO_TAPS=$(REV2_DIR)/taps/taps.txt ECO_REGISTER_NAMES=$(REGISTER_NAMES) \
	  ECO_SPLICE=$(REV2_DIR)/eco/splice.txt ECO_REPORT_DIR=$(REV2_DIR)/eco ECO_OUT_ODB=$(REV2_RESULTS)/6_1_fill.odb \
	  FILL_CELLS="$(FILL_CELLS)" $(LAYOUT_SHELL) flow/eco.tcl 2>&1 | tee $(REV2_DIR)/eco/eco.log; test $${PIPESTATUS[0]} -eq 0
	for sdc in 5_route.sdc 6_1_fill.sdc; do \
	  { cat $(LAYOUT_RESULTS)/$$sdc; echo "source $(abspath flow/edch_sic_rev2.sdc)"; } > $(REV2_RESULTS)/$$sdc; done
	$(LAYOUT) FLOW_VARIANT=rev2 do-6_final.sdc do-6_report
	$(LAYOUT) FLOW_VARIANT=rev2 do-gds
	cp $(REV2_RESULTS)/6_final.def $(REV2_DIR)/final/edch_sic.def
	cp $(REV2_RESULTS)/6_final.v $(REV2_DIR)/final/edch_sic.v
	$(PYTHON) flow/scan_splice.py $(BUILD_DIR)/final/edch_sic.scan_chains $(REV2_DIR)/eco/splice.txt \
	  --out $(REV2_DIR)/final/edch_sic.scan_chains
	$(PYTHON) tests/scan/scan_chains.py $(REV2_DIR)/final/edch_sic.v --chains $(SCAN_CHAINS) \
	  --order $(REV2_DIR)/final/edch_sic.scan_chains
	cp $(REV2_RESULTS)/6_final.gds $@

# the assertion behind the second revision's multicycle path, seen to fail on a
# load that comes while its operands are still being written
.PHONY: rev2-mcp-fault
rev2-mcp-fault: $(REV2_DIR)/design.json
	rm -rf $(REV2_DIR)/fault
	mkdir -p $(REV2_DIR)/fault
	cp -r $(REV2_DIR)/rtl $(REV2_DIR)/tb $(REV2_DIR)/fault/
	patch -p1 -s -d $(REV2_DIR)/fault < eco/faults/early_load.patch
	sed 's#$(REV2_DIR)/#$(REV2_DIR)/fault/#g; s#$(REV2_DIR)/fault/tb/vectors#$(REV2_DIR)/tb/vectors#g' $(REV2_DIR)/design.json \
	  > $(REV2_DIR)/fault/design.json
	! $(MAKE) -f $(REV2_DIR)/tb/bench.mk bench BENCH_DIR=$(REV2_DIR)/fault/bench BENCH_DESIGN=$(REV2_DIR)/fault/design.json \
	  BENCH_TB=$(REV2_DIR)/tb/edch_sic_tb.sv BENCH_ARGS=+vectors=$(REV2_DIR)/tb/vectors BENCH_TESTS=budget
	grep -q 'budget operands changed in the cycle before the load' $(REV2_DIR)/fault/bench/budget.log

# the project's own checks on the second revision: four-state reset on its RTL,
# clock tree and utilization with the new sink, scan shift through the new
# chain lengths, drop per rail, and the change's gates and flops
CLOCK_REPORT_REV2 = $(PYTHON) scripts/clock_report.py --sinks $(REV2_DIR)/final/clock_sinks.tsv \
  --def $(REV2_DIR)/final/edch_sic.def --config flow/config.mk --floorplan $(BUILD_DIR)/floorplan/floorplan.mk \
  --netlist $(REV2_DIR)/synth/edch_sic.v --liberty $(SLOW_LIBERTY) \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
# The change is held to twice its planned size of under 100 gates (specification,
# Late change), and the count is printed against the plan.
ECO_LIMITS = --estimate-gates 100 --max-gates 200 --max-flops 2
ECO_COUNT = $(PYTHON) scripts/eco_count.py $(BUILD_DIR)/final/edch_sic.v $(REV2_DIR)/final/edch_sic.v $(ECO_LIMITS)

$(REV2_DIR)/final/clock_sinks.tsv: $(REV2_DIR)/final/edch_sic.gds flow/clock_measure.tcl
	FUNC_SDC=$(abspath flow/edch_sic_func.sdc) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" MEASURE_ODB=$(REV2_RESULTS)/6_final.odb MEASURE_TSV=$@.tmp \
	  $(LAYOUT_SHELL) flow/clock_measure.tcl 2>&1 | tee $(REV2_DIR)/final/clock_measure.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

.PHONY: rev2-clock-report rev2-eco-count eco-count-cases
eco-count-cases:
	set -e; for case in tests/cases/eco_count_*; do \
	  if $(PYTHON) scripts/eco_count.py $$case/before.v $$case/after.v $(ECO_LIMITS); then \
	    echo "$$case passed"; exit 1; fi; done

rev2-clock-report: $(REV2_DIR)/final/clock_sinks.tsv
	$(CLOCK_REPORT_REV2) | tee $(REV2_DIR)/final/clock_report.txt; test $${PIPESTATUS[0]} -eq 0

rev2-eco-count: $(REV2_DIR)/final/edch_sic.gds
	$(ECO_COUNT) | tee $(REV2_DIR)/final/eco_count.txt; test $${PIPESTATUS[0]} -eq 0

.PHONY: rev2-pictures
# pictures of the second revision's routed layout, whole and around the change (the
# change's cells lie between x = 1031 and 1384 um and y = 764 and 1187 um)
REV2_PICTURE_AREA ?= 1000 740 1420 1210
rev2-pictures: $(REV2_DIR)/final/edch_sic.png $(REV2_DIR)/final/change.png

$(REV2_DIR)/final/edch_sic.png: $(REV2_DIR)/final/edch_sic.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(REV2_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=3.4 $(OPENROAD) -exit -no_init flow/picture.tcl

$(REV2_DIR)/final/change.png: $(REV2_DIR)/final/edch_sic.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(REV2_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 PICTURE_AREA="$(REV2_PICTURE_AREA)" PICTURE_HIGHLIGHT="eco_*" \
	  $(OPENROAD) -exit -no_init flow/picture.tcl

# the spare pool of revision 3 and its base record
include flow/spares.mk

# revision 4: revision 3's function with V10 fixed, as a metal-only change
include eco/rev4.mk
include tests/mends/mends.mk
include flow/rev4_layout.mk

# revision 5: revision 4's function in a compact outline, laid out afresh
include flow/rev5_layout.mk
