# Flat timing of mud_top with the four lanes as netlists
#
#   make flat-timing     setup and hold in func and shift, slow and fast corners, with the
#                        paths across the lane boundary, the skew at its registers and the
#                        release of rst_n at each lane's reset synchronizer

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

FLAT_BUILD = $(BUILD_ROOT)/flat
FLAT_THREADS ?= 4

# Last database of each level; move these on as the flows go further
FLAT_LANE_DB ?= $(LANE_RESULTS)/3_place.odb
FLAT_TOP_DB ?= $(TOP_RESULTS)/3_place.odb

# Clocks stay ideal until both levels have their trees
FLAT_CLOCKS ?= ideal

# Constraints of the top, one file a mode
FLAT_SDC_DIR ?= $(CONSTRAINTS_DIR)

FLAT_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLAT_LIBS_slow = $(FLAT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(FLAT_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)
FLAT_VIEWS = func_slow func_fast shift_slow shift_fast

.PHONY: flat-timing flat-always

# The layout steps of this file run on FLAT_THREADS, which the flows behind them do not inherit
$(FLAT_BUILD)/%: private LAYOUT_THREADS = $(FLAT_THREADS)

# Netlist of each level
$(FLAT_BUILD)/mud_lane.v: $(FLAT_LANE_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/mud_lane_netlist.log)

$(FLAT_BUILD)/mud_top.v: $(FLAT_TOP_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/mud_top_netlist.log)

# Parasitics of each level at sign-off's RC corners: slow with the most wire capacitance, fast
# with the least
FLAT_RC_CORNERS = flow/common/rc_corners.tcl
FLAT_RC = slow fast

# $(call flat_parasitics,LEVEL,DATABASE)
define flat_parasitics
mkdir -p $(FLAT_BUILD)
FLAT_LEVEL=$(1) FLAT_DB=$(abspath $(2)) FLAT_SPEF_DIR=$(abspath $(FLAT_BUILD)) FLAT_RC="$(FLAT_RC)" \
  FLAT_RC_CORNERS=$(abspath $(FLAT_RC_CORNERS)) FLAT_KIT=$(FLAT_KIT) FLAT_LIBS="$(FLAT_LIBS_slow)" \
  $(call layout_script,flow/flat/write_parasitics.tcl,$(FLAT_BUILD)/$(1)_parasitics.log)
endef

$(foreach corner,$(FLAT_RC),$(FLAT_BUILD)/mud_lane_$(corner).spef) &: $(FLAT_LANE_DB) \
    flow/flat/write_parasitics.tcl $(FLAT_RC_CORNERS)
	$(call flat_parasitics,mud_lane,$(FLAT_LANE_DB))

$(foreach corner,$(FLAT_RC),$(FLAT_BUILD)/mud_top_$(corner).spef) &: $(FLAT_TOP_DB) \
    flow/flat/write_parasitics.tcl $(FLAT_RC_CORNERS)
	$(call flat_parasitics,mud_top,$(FLAT_TOP_DB))

# One session for each mode and corner, rerun on every call, since a pass is never taken from an
# earlier run
# $(call flat_view,MODE,CORNER)
define flat_view
$(FLAT_BUILD)/$(1)_$(2)/summary.rpt: $(FLAT_BUILD)/mud_lane.v $(FLAT_BUILD)/mud_top.v \
    $(FLAT_BUILD)/mud_lane_$(2).spef $(FLAT_BUILD)/mud_top_$(2).spef $(FLAT_SDC_DIR)/mud_top.$(1).sdc \
    flow/flat/flat_timing.tcl flat-always
	mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$$(abspath $(FLAT_SDC_DIR)/mud_top.$(1).sdc) \
	  FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_OUT=$$(abspath $$(@D)) \
	  FLAT_LANE_NETLIST=$$(abspath $(FLAT_BUILD)/mud_lane.v) FLAT_TOP_NETLIST=$$(abspath $(FLAT_BUILD)/mud_top.v) \
	  FLAT_LANE_SPEF=$$(abspath $(FLAT_BUILD)/mud_lane_$(2).spef) FLAT_TOP_SPEF=$$(abspath $(FLAT_BUILD)/mud_top_$(2).spef) \
	  FLAT_PARASITICS="$$(abspath $(FLAT_BUILD)/mud_lane_parasitics.txt $(FLAT_BUILD)/mud_top_parasitics.txt)" \
	  FLAT_CLOCKS=$$(FLAT_CLOCKS) \
	  $$(call layout_script,flow/flat/flat_timing.tcl,$$(@D)/timing.log)
endef
$(foreach view,$(FLAT_VIEWS),$(eval $(call flat_view,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

# Report of all four, failing where any slack is negative or a section is missing
flat-timing: $(foreach view,$(FLAT_VIEWS),$(FLAT_BUILD)/$(view)/summary.rpt)
	$(PYTHON) flow/flat/flat_report.py --out $(FLAT_BUILD)/flat_timing.rpt $^
