# Revision 3 is revision 2's function built again from synthesis, with a clock
# tree built for power. It keeps revision 1's outline, pins and scripts and
# changes only the settings below, in a build folder of its own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

REV3_BUILD ?= $(PROJECT_DIR)/build/rev3
export BUILD_DIR := $(REV3_BUILD)
-include $(BUILD_DIR)/floorplan/floorplan.mk

# One cell Liberty for every step: the layout flow's copy, which the sign-off
# reads, in synthesis, equivalence and the project's scripts too (design
# review, P13).
export STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# pins where revision 1 has them, so that the place_pins step is skipped
export FOOTPRINT_TCL = $(FLOW_DIR)/edch_sic_pins.tcl

# constraints of revision 2 and the clock slew of revision 3
export SDC_FILE = $(FLOW_DIR)/edch_sic_rev3.sdc
export FUNC_SDC = $(FLOW_DIR)/edch_sic_rev3.sdc

# Clock tree: leaves of up to eight sinks, the fanout limit, driven at a slew
# of 150 ps at the slow corner, about 120 ps at typical against the limit of
# 150 ps there. Leaves that keep the tool's own aim of 84 ps need buffers
# twice the size and save almost nothing, and the scan flop's clock-pin
# energy barely moves with slew. The SDC holds the trunk to the same slew.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.4 -no_timing -max_slew 0.15

# sign-off configuration of the early check
SIGNOFF_CONFIG = signoff/edch_sic_lp.toml
