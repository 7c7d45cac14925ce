# Revision 5: revision 4's function synthesized and laid out afresh in a
# compact outline for another chip (specification, Revision 5). It keeps
# revision 3's settings (one cell Liberty, clock tree, gating, pool module)
# and changes only the values below, in a build folder of its own, so that
# revisions 1 to 4 rebuild as released.
include $(dir $(lastword $(MAKEFILE_LIST)))rev3.mk

# the released outline, from which the pins are moved
RELEASED_CORE := $(FLOORPLAN_CORE)
RELEASED_CHANNEL := $(RESIDUAL_CHANNEL)

REV5_BUILD ?= $(PROJECT_DIR)/build/rev5
export BUILD_DIR := $(REV5_BUILD)
-include $(BUILD_DIR)/floorplan/floorplan.mk

# Revision 3's screen south of the context RAM is placed for revision 3's
# outline, and its clock root stage holds it to the first stepping's mean
# arrival, which revision 5 does not share.
export RAM_SOUTH_BOX =
CLOCK_RECENTRE_TCL =

# One clock net of the routed tree, a sg13g2_buf_1 driving a leaf buffer,
# reached 152.8 ps at slow on the sign-off's parasitics (144.2 ps on the
# flow's extraction). On the detailed route, every clock buffer whose input
# is above 140 ps on the flow's extraction gets its driver one size larger.
CLOCK_SLEW_ECO_TCL = $(FLOW_DIR)/clock_slew_eco.tcl
SLEW_ECO_AIM = 0.140

# Outline: 4,131 sites by 349 rows, 1.503:1, with the released margins of
# 21 sites and 3 rows a side; revision 4's scan-inserted netlist and the
# macros take at least 62% of it. The floorplan checker holds the ratio
# within one row and the utilization to at least the target.
export FLOORPLAN_CORE = 1980.00 1319.22
export FLOORPLAN_UTILIZATION = 0.62
FLOORPLAN_UTILIZATION_RULE = at_least
FLOORPLAN_ASPECT_ROWS = 1

# The residual channel holds the residual unit (71,800 um2 of cells with its
# buffers and hold cells in revision 4, over the 1,451 um of both columns
# and their gap) and the banks' hold strips: 100 um between the halos keep
# it near half full. The 80 um halos of the banks stay.
export RESIDUAL_CHANNEL = 180

# pins on the same edges and in the same order as revision 4, moved with the
# gaps and channels that they serve (flow/outline_pins.py)
OUTLINE_PINS = 1
export FOOTPRINT_TCL = $(BUILD_DIR)/pins/edch_sic_pins.tcl

# Placement: cells and macros take 62% of the core, and about 72% of what
# the macros' halos leave; the tree and repair add about a tenth. At 0.74
# the mended RTL's placement packed the combiner's border with the symbol
# unit, east of the centre, until its first global route was 22 tracks over
# the adjusted capacity; at 0.70 it had none.
export PLACE_DENSITY = 0.70

# Four gcell edges may stay over the adjusted capacity where the router still
# reports free tracks. The first route of the mended RTL has none, and repair
# leaves four near (576, 778) um, at the combiner's border with the symbol
# unit; detailed routing must then end without a violation. No north channel
# block, since here the gap to staging 0 is 24 um.
export GRT_ALLOWED_EDGES = 4
export NORTH_CHANNEL_BLOCK = 0

# The pool goes in after global placement and is routed with the design.
# Modules are planned for a reach of 100 um at global placement, so that the
# cells that legalization, the clock tree and repair add or move stay within
# the 110 um that the final layout is held to.
SPARE_POOL_TCL =
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_place.tcl
export SPARE_REPORT_DIR = $(BUILD_DIR)/place/spares
export SPARE_PLAN_REACH = 108
export SPARE_CELLS SPARE_GRID SPARE_GRID_ORIGIN SPARE_REACH SPARE_NEAR SPARE_STRAP_MARGIN SPARE_ADD_LIMIT
SPARE_MODULES = $(SPARE_REPORT_DIR)/spare_modules.tsv

# sign-off configuration of the early check
SIGNOFF_CONFIG = signoff/edch_sic_compact.toml

# settings that the floorplan checker reads after flow/config.mk
FLOORPLAN_CONFIGS = flow/rev3.mk flow/rev5.mk

# the pins keep revision 4's order along every edge, which is the released
# one of flow/edch_sic_pins.tcl, and the checker must fail on this floorplan
# judged at the released outline
FLOORPLAN_PIN_ORDER = flow/edch_sic_pins.tcl
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*) $(wildcard tests/cases/compact_*)

# Density screens. The context RAM's bus area keeps rev3's extent along the
# RAM, but in this core the gap to staging 0's halo is 24 um, so no module
# of the pool can stand above the screen, and cells legalized against the
# RAM's halo must be within the pool's reach from modules below the screen:
# 90 um of height keeps them under 108 um.
export CONTEXT_BUS_HEIGHT = 90
# the pool's flops are clocked by their tie cell, which holds CLK low
export PLACE_UNCLOCKED_ALLOWED = ^spare_[0-9]+_flop_0/CLK$$

# feed points of the top's TopMetal2 straps on this outline's TopMetal1 straps
# (make rev5-supply-points writes it, rev5-supply-check compares)
SUPPLY_FILE = signoff/edch_sic_compact_supply.toml
