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

# Spare cells for metal-only changes, added to the detailed route before fill
# (flow/spare_pool.tcl). A module of the cells below sits on each point of a
# 150 um grid, and a point in a macro, halo or blockage moves its module to
# the nearest free sites. A module so moved is left out where every cell
# stays within the reach of 110 um of the other modules. Of the grid origins
# tried in steps of 12.5 um, this one met the reach with the fewest modules
# (97) and the widest margin (109.45 um at the farthest cell) in release 1.2.
# Cells keep clear of the supply straps and their via stacks by the strap
# margin, and of every clock net's Metal1 and Metal2 wire and via by the
# route margin, so that no clock wire moves; every other net with Metal1 or
# Metal2 wire within the route margin of a new cell is routed again. Where
# that keep-out leaves a cell out of reach, modules are added at the farthest
# cell, up to the add limit.
SPARE_POOL_TCL = $(FLOW_DIR)/spare_pool.tcl
SPARE_CELLS = nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 inverter:sg13g2_inv_1:2 a21oi:sg13g2_a21oi_1:1 \
              o21ai:sg13g2_o21ai_1:1 mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 buffer:sg13g2_buf_4:1 \
              delay:sg13g2_dlygate4sd3_1:1 flop:sg13g2_sdfrbpq_1:1 diode:sg13g2_antennanp:1 tie:sg13g2_tielo:1
SPARE_GRID = 150
SPARE_GRID_ORIGIN = 0 62.5
SPARE_REACH = 110
SPARE_NEAR = 10
SPARE_STRAP_MARGIN = 0.5
SPARE_ROUTE_MARGIN = 1.0
SPARE_ROUTE_ROUNDS = 3
SPARE_ADD_LIMIT = 20
