# Settings shared by both levels

export PLATFORM = ihp-sg13g2

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners
# Each level is repaired at both corners; the SRAMs have views of their own at each.
export CORNERS = slow fast

# Cells
include $(COMMON_DIR)/cells.mk
export DONT_USE_CELLS = $(COMMON_DONT_USE)

# Decap cells break the Metal1 rule M1.b where they are placed after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
# Tracks on the cells' own grid of 0.48 um across and 0.42 um up, on every signal layer
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl

# Wire parasitics
# Estimates and repair use the kit's wire parasitics at sign-off's RC corners.
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl

# Placement and repair
export TIE_SEPARATION = 20
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
export GPL_ROUTABILITY_DRIVEN = 1

# SRAM read nets, kept from repair from the floorplan on, and their registers, moved beside
# the pins after global placement at both levels
export READ_NETS_TCL = $(COMMON_DIR)/read_nets.tcl
export READ_REGISTERS_TCL = $(COMMON_DIR)/read_registers.tcl
