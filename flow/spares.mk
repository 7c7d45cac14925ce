# revision 3's spare pool and base record, under its settings (flow/rev3.mk)
# the pool's module table: the route stage's, or the placement stage's where
# the configuration adds the pool after global placement (flow/rev5.mk)
SPARE_MODULES ?= $(BUILD_DIR)/route/spares/spare_modules.tsv
REV3_BUILD_DIR = $(PROJECT_DIR)/$(REV3_DIR)
REV3_MAKE = $(MAKE) FLOW_CONFIG=$(REV3_CONFIG) DESIGN_JSON=$(REV3_DIR)/design.json

SPARE_CHECK = $(PYTHON) scripts/spare_check.py --def $(BUILD_DIR)/final/edch_sic.def \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) --cells "$(SPARE_CELLS)" \
  --modules $(SPARE_MODULES) --reach $(SPARE_REACH) \
  --scan-chains $(BUILD_DIR)/final/edch_sic.scan_chains

.PHONY: rev3-spare-check rev3-spare-check-cases rev3-spare-pool rev3-spare-picture \
  spare-check spare-check-cases spare-picture
rev3-spare-check rev3-spare-check-cases rev3-spare-picture:
	$(REV3_MAKE) $(@:rev3-%=%)

# the pool on the final layout, and each case that changes the final DEF must
# fail with its own message
spare-check:
	test -n "$(SPARE_POOL_TCL)$(POST_GLOBAL_PLACE_TCL)" || { echo "spare-check: $(FLOW_CONFIG) adds no spare pool"; exit 1; }
	$(SPARE_CHECK) | tee $(BUILD_DIR)/final/spare_check.txt; test $${PIPESTATUS[0]} -eq 0

spare-check-cases:
	test -n "$(SPARE_POOL_TCL)$(POST_GLOBAL_PLACE_TCL)" || { echo "spare-check-cases: $(FLOW_CONFIG) adds no spare pool"; exit 1; }
	set -e; for case in tests/cases/spares_*; do \
	  if message=$$($(SPARE_CHECK) --case $$case 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done

# the chain trace must fail on an unused spare flop spliced into a chain
.PHONY: scan-spare-cases
scan-spare-cases:
	set -e; for case in tests/cases/scan_spare_*; do \
	  if message=$$($(PYTHON) tests/scan/scan_chains.py $$case/netlist.v --chains 1 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done

# The pool stage again from the kept detailed route, then fill, the final
# report and the GDS. The global route's DEF counts as old, so that nothing
# before the route is remade.
rev3-spare-pool:
	test -s $(REV3_BUILD_DIR)/orfs/results/ihp-sg13g2/edch_sic/base/5_2_route_base.odb
	rm -f $(REV3_BUILD_DIR)/route/edch_sic.def
	$(REV3_MAKE) route final SPARE_FROM_BASE=1 -o $(REV3_BUILD_DIR)/grt/edch_sic.def

spare-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(BUILD_DIR)/final/edch_sic.def \
	  PICTURE_PNG=$(BUILD_DIR)/final/spares.png PICTURE_RESOLUTION=3.4 PICTURE_AREA="0 0 $(wordlist 3,4,$(DIE_AREA))" \
	  PICTURE_HIGHLIGHT="spare_*" $(OPENROAD) -exit -no_init flow/picture.tcl

# Base record of revision 3's final layout, which later metal-only revisions
# keep: base-record writes the committed files, base-record-check compares the
# current layout with them, and each case changes the record read and must
# fail with its own message.
BASE_RECORD = $(PYTHON) scripts/base_record.py --def $(REV3_DIR)/final/edch_sic.def \
  --gds $(REV3_DIR)/final/edch_sic.gds --record runs/base-rev3.tsv --layers runs/base-rev3-layers.txt

# the same record of the first revision's final layout (build/edch_sic) and of
# the fifth's (build/rev5), each under its own name
BASE_RECORD_OF = $(PYTHON) scripts/base_record.py --def $(1)/final/edch_sic.def --gds $(1)/final/edch_sic.gds \
  --record runs/base-$(2).tsv --layers runs/base-$(2)-layers.txt

.PHONY: rev1-base-record rev1-base-record-check rev5-base-record rev5-base-record-check
rev1-base-record:
	$(call BASE_RECORD_OF,build/edch_sic,rev1)

rev1-base-record-check:
	$(call BASE_RECORD_OF,build/edch_sic,rev1) --compare

rev5-base-record:
	$(call BASE_RECORD_OF,build/rev5,rev5)

rev5-base-record-check:
	$(call BASE_RECORD_OF,build/rev5,rev5) --compare

.PHONY: base-record base-record-check base-record-cases
base-record:
	$(BASE_RECORD)

base-record-check:
	$(BASE_RECORD) --compare

base-record-cases:
	set -e; for case in tests/cases/base_record_*; do \
	  if message=$$($(BASE_RECORD) --compare --case $$case 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done

# Late arrival of clk at every pin of its tree, with each net's extracted
# capacitance, on a routed database (CLOCK_NETS_ODB) at one corner; the pool's
# effect on the tree is read from two such tables (scripts/clock_shift.py).
CLOCK_NETS_CORNER ?= slow
.PHONY: rev3-clock-nets clock-nets
rev3-clock-nets:
	$(REV3_MAKE) clock-nets

clock-nets:
	test -s "$(CLOCK_NETS_ODB)" && test -n "$(CLOCK_NETS_TSV)"
	FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MEASURE_CORNER=$(CLOCK_NETS_CORNER) \
	  ADDITIONAL_SLOW_LIBS="$(ADDITIONAL_SLOW_LIBS)" ADDITIONAL_TYP_LIBS="$(ADDITIONAL_TYP_LIBS)" \
	  ADDITIONAL_FAST_LIBS="$(ADDITIONAL_FAST_LIBS)" MEASURE_ODB=$(CLOCK_NETS_ODB) MEASURE_TSV=$(CLOCK_NETS_TSV).tmp \
	  $(LAYOUT_SHELL) flow/clock_nets.tcl > $(CLOCK_NETS_TSV).log 2>&1 || { tail $(CLOCK_NETS_TSV).log; false; }
	mv $(CLOCK_NETS_TSV).tmp $(CLOCK_NETS_TSV)

# the pool stage's comparison of the clock wires must fail on each case
.PHONY: clock-wires-cases
clock-wires-cases:
	set -e; for case in tests/cases/pool_clock_wires_*; do \
	  if message=$$($(PYTHON) scripts/clock_wires.py $$case/before.tsv $$case/after.tsv 2>&1); then \
	    echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done

# the clock nets' wires of a routed database (CLOCK_WIRES_ODB), one line each
.PHONY: rev3-clock-wires clock-wires
rev3-clock-wires:
	$(REV3_MAKE) clock-wires

clock-wires:
	test -s "$(CLOCK_WIRES_ODB)" && test -n "$(CLOCK_WIRES_TSV)"
	CLOCK_WIRES_ODB=$(CLOCK_WIRES_ODB) CLOCK_WIRES_TSV=$(CLOCK_WIRES_TSV) CLOCK_WIRES_SDC=$(FUNC_SDC) \
	  CLOCK_WIRES_LIBERTY="$(SLOW_LIBERTY)" \
	  $(LAYOUT_SHELL) flow/clock_wires.tcl > $(CLOCK_WIRES_TSV).log 2>&1 || { tail $(CLOCK_WIRES_TSV).log; false; }
