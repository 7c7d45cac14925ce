export DESIGN_NAME = edch_sic
export DESIGN_NICKNAME = edch_sic
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export BUILD_DIR := $(PROJECT_DIR)/build/edch_sic
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/edch_sic.v
export SDC_FILE = $(FLOW_DIR)/edch_sic_func.sdc

# memories
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# The outline was frozen at RTL freeze, where 1.5:1 and 52% starting
# utilization of the netlist gave this core. The checkers still hold the
# starting utilization to 52% within a point.
export FLOORPLAN_CORE = 2161.92 1440.18
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 10.08 11.34
export SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
-include $(BUILD_DIR)/floorplan/floorplan.mk
export MACRO_HALO = 40
export MACRO_PIN_KEEPOUT = 10
export RESIDUAL_CHANNEL = 260
export RESIDUAL_COLUMN_GAP = 80
export SAMPLE_REGION_HEIGHT = 400
# from 150 um inside the context RAM's east edge to 230 um beyond it, and
# 250 um down from its halo, at 45%
export CONTEXT_BUS_UNDER = 150
export CONTEXT_BUS_EAST = 230
export CONTEXT_BUS_HEIGHT = 250
export CONTEXT_BUS_DENSITY = 45
# the west mouths of the residual channels, 160 um wide about the banks' edge
export CHANNEL_MOUTH_WIDTH = 160
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# repairs keep a fifth of the slew and load limits in hand for the sign-off
# extraction, which reads wires about 11% heavier at the slow corner
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# The pins stay where the first stepping's top level has them, as written
# from the released layout by make frozen-pins: the place_pins step, which
# follows the netlist, moved 126 of them for the mended RTL.
export FOOTPRINT_TCL = $(FLOW_DIR)/edch_sic_pins.tcl
export GATE_LOOP_REGISTERS = ^u_front[./]u_symbol[./]u_gate[./](budget|accept)
export GATE_LOOP_PADDING = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gate_density.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/gate_density.tcl

# clock tree: leaves keep room for two more sinks under the fanout limit of 8,
# and the skew bound leaves a reserve for routing below the 0.6 ns limit. The
# tree is built without timing, because a timed tree clocks the SRAMs about
# 0.3 ns ahead of the registers to favour their read paths.
export CTS_ARGS = -sink_clustering_size 6 -max_skew 0.4 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(FLOW_DIR)/edch_sic_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# timing repair at both corners; the SRAM inputs need a hold margin, and the
# extracted wires take about 0.08 ns of it from the global route's estimate
export HOLD_SLACK_MARGIN = 0.15

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_DIODE = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
# Global routing may end with three gcell edges one track over the adjusted
# capacity, where the router still reports free tracks; detailed routing then
# must end without a violation. An edge short of real tracks always fails.
export GRT_ALLOWED_EDGES = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill cells only, because decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
