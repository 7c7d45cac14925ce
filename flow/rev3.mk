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
# of 150 ps at the slow corner, with the sinks themselves aimed at about
# 105 ps (4/5 of -max_sink_slew) and the skew bound at 0.3 ns. The routed
# trees of the aim at 150 ps everywhere and a skew bound of 0.4 ns came out
# 0.14 to 0.30 ns later than the first revision's at slow. The SDC holds the
# trunk to 150 ps.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -no_timing -max_slew 0.15 -max_sink_slew 0.13
# clock drivers sized for the routed slew before the timing repair
export POST_CTS_TCL = $(FLOW_DIR)/rev3_post_cts.tcl
CTS_HOOKS = $(FLOW_DIR)/rev3_clock_drive.tcl

# sign-off configuration of the early check
SIGNOFF_CONFIG = signoff/edch_sic_lp.toml
