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

# The top balances its port registers to the first revision's mean clock
# arrival at the registers. The tree builder puts the root of clk about
# 430 um from the pin, above the residual bank beside it, so the port's
# driver would drive that wire and the root's input, and the whole tree
# would start about 0.07 ns late at slow. The routed layout gets its root at
# the pin, in the sample input's region, before fill.
CLOCK_RECENTRE_TCL = $(FLOW_DIR)/clock_recentre.tcl

# sign-off configuration of the early check
SIGNOFF_CONFIG = signoff/edch_sic_lp.toml

# Global routing may end with four gcell edges one track over the adjusted
# capacity, where the router still reports free tracks; detailed routing must
# then end without a violation.
export GRT_ALLOWED_EDGES = 4

# No cell goes into the channel between the context RAM's halo and staging
# 0's halo at the north edge. With the mended RTL and the pool laid in at
# global placement, the first global route was 13 tracks over the adjusted
# capacity without this block and 4 with it.
export NORTH_CHANNEL_BLOCK = 1

# Between 150 and 470 um from the west edge, south of the context RAM, the
# RAM's data wires run down and the estimate bus from the west pins crosses
# them. Cells there are held to 55% so that global routing ends within its
# allowed edges. The box stops short of the RAM's south-east corner, where
# the pool needs room for a module near the RAM's antenna diodes.
export RAM_SOUTH_BOX = 150 1030 470 1180
export RAM_SOUTH_DENSITY = 55

# Spare cells for metal-only changes. A module of the cells below sits on
# each point of a 150 um grid, and a point in a macro, halo or blockage moves
# its module to the nearest free sites; a module so moved is left out where
# every cell stays within the reach of 110 um of the other modules, and
# modules are added at the farthest cell, up to the add limit, where the
# grid leaves a cell out of reach.
# The pool goes in after global placement and is routed with the design, as
# in revision 5. A pool added to the routed layout left a macro's antenna
# diodes beyond reach, because the keep-out around the clock wires took the
# free sites beside them. Modules are planned for a reach of 108 um at
# global placement, so that the cells that legalization, the clock tree and
# repair add or move stay within the 110 um that the final layout is held
# to. No module can stand in a density screen, so the context RAM's bus
# screen is 90 um tall, as in revision 5.
SPARE_POOL_TCL =
export CONTEXT_BUS_HEIGHT = 90
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_place.tcl
export SPARE_REPORT_DIR = $(BUILD_DIR)/place/spares
export SPARE_PLAN_REACH = 108
SPARE_MODULES = $(SPARE_REPORT_DIR)/spare_modules.tsv
# the pool's flops are clocked by their tie cell, which holds CLK low
export PLACE_UNCLOCKED_ALLOWED = ^spare_[0-9]+_flop_0/CLK$$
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
export SPARE_CELLS SPARE_GRID SPARE_GRID_ORIGIN SPARE_REACH SPARE_NEAR SPARE_STRAP_MARGIN SPARE_ADD_LIMIT
