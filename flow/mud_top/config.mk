# mud_top layout settings

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
include $(PROJECT_DIR)/flow/common/grade.mk
TOP_BUILD ?= $(PROJECT_DIR)/$(GRADE_ROOT)/mud_top

include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = mud_top
export DESIGN_NICKNAME = mud_top

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/mud_top.v
export SDC_FILE = $(PROJECT_DIR)/$(CONSTRAINTS_DIR)/mud_top.func.sdc

# Lane views from the lane's own flow
LANE_VIEWS ?= $(PROJECT_DIR)/$(GRADE_ROOT)/mud_lane/views
TOP_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Macros: the lane and the top's SRAMs
export ADDITIONAL_LEFS = $(LANE_VIEWS)/mud_lane.lef $(foreach sram,$(TOP_SRAMS),$(KIT_SRAM)/lef/$(sram).lef)
# The stock GDS step streams the top with the macros left empty; merge_macros.py then fills each
# from its own GDS, so that no cell of one name gets the shapes of two files
export ADDITIONAL_GDS =
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LANE_VIEWS)/mud_lane_slow.lib $(foreach sram,$(TOP_SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(LANE_VIEWS)/mud_lane_fast.lib $(foreach sram,$(TOP_SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The L outline, the macro slots and the pin edges come from floorplan.py, run on the lane's size.
export FLOORPLAN_GEOMETRY = $(TOP_BUILD)/floorplan/floorplan.tcl
-include $(TOP_BUILD)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/mud_lane/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.*

# Routing
# Top signals may use TopMetal1 outside the lanes; TopMetal2 carries power only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl

# Placement
# The top's cells fill about half of its free area; a density above that keeps them near the
# lane pins, SRAM pins and port edges that they serve. At 0.58 the matcher spread and global
# route overflowed by 1,021 tracks.
export PLACE_DENSITY = 0.65

# Place by wire length and density alone, and leave timing to the repairs. Timing-driven
# placement buffered nets as it went (7.4% of the area) and packed the matcher into the spine's
# west end, where global route then overflowed by 196 tracks; without it, 3.
export GPL_TIMING_DRIVEN = 0
export SCAN_TOP_FIRST_CHAIN = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/port_buffers.tcl

# Clock tree
# The tree balances the top's boundary registers against the insertion delay at each lane's
# clock pin, which the lane's timing view carries. Repair waits for the SDC to be read again
# with the tree in place, so that port budgets count from the built tree.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export TOP_SDC = $(PROJECT_DIR)/$(CONSTRAINTS_DIR)/mud_top.func.sdc

# Global routing
# Diodes go beside the lanes' pins first, since the lane's abstract has no antenna figures.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/lane_diodes.tcl

# Detailed routing
# The router works on the L's bounding box, since it marks pins on the notch's edge, and the
# L is restored after it.
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_outline.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_restore.tcl

# Fill cells
export PRE_FILLCELL_TCL = $(TOP_DIR)/fill_pre.tcl
