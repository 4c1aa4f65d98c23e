# mud_lane layout settings

LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)
include $(PROJECT_DIR)/flow/common/grade.mk
LANE_BUILD ?= $(PROJECT_DIR)/$(GRADE_ROOT)/mud_lane

include $(PROJECT_DIR)/flow/common/platform.mk

export DESIGN_NAME = mud_lane
export DESIGN_NICKNAME = mud_lane

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/mud_lane.v
export SDC_FILE = $(PROJECT_DIR)/$(CONSTRAINTS_DIR)/mud_lane.func.sdc
export LANE_SDC = $(SDC_FILE)

# SRAMs
export LANE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(LANE_SRAM).lef
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(LANE_SRAM).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_SRAM)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_SRAM)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_SRAM)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The die, the SRAM slots and the pin span come from floorplan.py, run on the netlist.
export FLOORPLAN_GEOMETRY = $(LANE_BUILD)/floorplan/floorplan.tcl
-include $(LANE_BUILD)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
# The stock macro step only adds soft halos round the fixed SRAMs; keep them to the plan's.
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export SCAN_EXCLUDE = u_reset_sync.*

# Routing
# Signals stay on Metal1 to Metal5, so the top can cross the lane on TopMetal1 and TopMetal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/place_post.tcl
# Lanes of 2 bins per cycle fix their port registers beside the pins, which the placer drew away
export LANE_PORT_REGISTERS = $(if $(WIDE_LANE),1,0)

# Clock tree
# The SRAMs leave the tree before it is built and get their own branch after; the flow's
# repair waits for the SDC to be read again with the tree in place.
export PRE_CTS_TCL = $(LANE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8

# Global routing
# Diodes go on the input pins first, because the lane's abstract tells the top nothing of
# the gates behind them.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/port_diodes.tcl

