# clock network and sizing count of a released layout, for the power respin
CELL_LIBERTY = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib

CLOCK_ODB ?= $(REV2_RESULTS)/6_final.odb
CLOCK_RUN ?= build/signoff/rev2
CLOCK_DIR ?= build/power/rev2/clock
CLOCK_SDC ?= flow/edch_sic_func.sdc flow/edch_sic_rev2.sdc
CLOCK_LIBERTY ?= $(call CELL_LIBERTY,typ_1p20V_25C) $(ADDITIONAL_TYP_LIBS)

# The sign-off times with the layout flow's copy of the cell Liberty, an older
# revision than the kit's, so slack and power are counted with that copy.
FLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
SIZING_ODB ?= $(CLOCK_ODB)
SIZING_RUN ?= $(CLOCK_RUN)
SIZING_DIR ?= build/power/rev2/sizing
SIZING_SDC ?= $(CLOCK_SDC)
SIZING_LIBERTY ?= $(call FLOW_LIBERTY,slow_1p08V_125C) $(ADDITIONAL_SLOW_LIBS)
SIZING_TYP_LIBERTY ?= $(call FLOW_LIBERTY,typ_1p20V_25C)
SIZING_COUNT = $(PYTHON) scripts/sizing_count.py --liberty $(SIZING_TYP_LIBERTY)

.PHONY: clock-network sizing-count sizing-count-cases

clock-network:
	for file in $(CLOCK_ODB) $(CLOCK_SDC) $(CLOCK_LIBERTY) $(CLOCK_RUN)/parasitics/typ_1p20V_25C.spef; do \
	  test -s $$file || { echo "clock-network: no $$file"; exit 1; }; done
	mkdir -p $(CLOCK_DIR)
	set -o pipefail; TIMEFORMAT='clock network took %R s'; time ( \
	  CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC="$(abspath $(CLOCK_SDC))" CLOCK_LIBERTY="$(CLOCK_LIBERTY)" \
	  CLOCK_SPEF=$(abspath $(CLOCK_RUN)/parasitics/typ_1p20V_25C.spef) REPORT_DIR=$(abspath $(CLOCK_DIR)) \
	  $(LAYOUT_SHELL) flow/clock_network.tcl 2>&1 | tee $(CLOCK_DIR)/clock_network.log )

sizing-count:
	for file in $(SIZING_ODB) $(SIZING_SDC) $(SIZING_LIBERTY) $(SIZING_TYP_LIBERTY) \
	  $(SIZING_RUN)/parasitics/slow_1p08V_125C.spef $(SIZING_RUN)/power/instances.tsv; do \
	  test -s $$file || { echo "sizing-count: no $$file"; exit 1; }; done
	mkdir -p $(SIZING_DIR)
	set -o pipefail; TIMEFORMAT='sizing session took %R s'; time ( \
	  SIZING_ODB=$(abspath $(SIZING_ODB)) SIZING_SDC="$(abspath $(SIZING_SDC))" SIZING_LIBERTY="$(SIZING_LIBERTY)" \
	  SIZING_SPEF=$(abspath $(SIZING_RUN)/parasitics/slow_1p08V_125C.spef) REPORT_DIR=$(abspath $(SIZING_DIR)) \
	  $(LAYOUT_SHELL) flow/sizing_count.tcl 2>&1 | tee $(SIZING_DIR)/sizing_count.log )
	set -o pipefail; $(SIZING_COUNT) --cells $(SIZING_DIR)/cells.tsv --inputs $(SIZING_DIR)/inputs.tsv \
	  --power $(SIZING_RUN)/power/instances.tsv | tee $(SIZING_DIR)/sizing.txt

# each bad case must fail, and with its own message
sizing-count-cases:
	set -e; cases=$$(ls -d tests/cases/sizing_count_*); for case in $$cases; do \
	  if message=$$($(SIZING_COUNT) --cells $$case/cells.tsv --inputs $$case/inputs.tsv \
	    --power $$case/instances.tsv 2>&1); then echo "$$case passed"; exit 1; fi; \
	  grep -q -F -- "$$(cat $$case/expect)" <<< "$$message" || { echo "$$case failed otherwise: $$message"; exit 1; }; \
	  echo "$$case failed as expected"; done
