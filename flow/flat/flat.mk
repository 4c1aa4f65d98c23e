# Flat timing of mud_top with the four lanes as netlists
#
#   make flat-timing     setup and hold in func and shift, slow and fast corners, with the
#                        paths across the lane boundary and the skew at its registers

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

FLAT_BUILD = build/flat
FLAT_THREADS ?= 4

# Last database of each level; move these on as the flows go further
FLAT_LANE_DB ?= $(LANE_RESULTS)/3_place.odb
FLAT_TOP_DB ?= $(TOP_RESULTS)/3_place.odb

# Clocks stay ideal until both levels have their trees. Parasitics are estimated from the
# placement until both levels are routed; then point FLAT_LANE_SPEF and FLAT_TOP_SPEF at the
# extracted files and describe them in FLAT_PARASITICS.
FLAT_CLOCKS ?= ideal
FLAT_LANE_SPEF ?= $(FLAT_BUILD)/mud_lane.spef
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/mud_top.spef
FLAT_PARASITICS ?= estimated from the placed databases (estimate_parasitics -placement), not extracted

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

# Netlist and estimated parasitics of each level
$(FLAT_BUILD)/mud_lane.v: $(FLAT_LANE_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/mud_lane_netlist.log)

$(FLAT_BUILD)/mud_top.v: $(FLAT_TOP_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/mud_top_netlist.log)

$(FLAT_BUILD)/mud_lane.spef: $(FLAT_LANE_DB) flow/flat/write_parasitics.tcl
	mkdir -p $(@D)
	FLAT_DB=$(abspath $<) FLAT_SPEF=$(abspath $@) FLAT_KIT=$(FLAT_KIT) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  $(call layout_script,flow/flat/write_parasitics.tcl,$(@D)/mud_lane_parasitics.log)

$(FLAT_BUILD)/mud_top.spef: $(FLAT_TOP_DB) flow/flat/write_parasitics.tcl
	mkdir -p $(@D)
	FLAT_DB=$(abspath $<) FLAT_SPEF=$(abspath $@) FLAT_KIT=$(FLAT_KIT) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  $(call layout_script,flow/flat/write_parasitics.tcl,$(@D)/mud_top_parasitics.log)

# One session for each mode and corner, rerun on every call, since a pass is never taken from an
# earlier run
FLAT_INPUTS = $(FLAT_BUILD)/mud_lane.v $(FLAT_BUILD)/mud_top.v $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF) \
  flow/flat/flat_timing.tcl constraints/mud_top.func.sdc constraints/mud_top.shift.sdc

$(FLAT_BUILD)/%/summary.rpt: $(FLAT_INPUTS) flat-always
	mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(abspath constraints/mud_top.$(word 1,$(subst _, ,$*)).sdc) \
	  FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" FLAT_OUT=$(abspath $(@D)) \
	  FLAT_LANE_NETLIST=$(abspath $(FLAT_BUILD)/mud_lane.v) FLAT_TOP_NETLIST=$(abspath $(FLAT_BUILD)/mud_top.v) \
	  FLAT_LANE_SPEF=$(abspath $(FLAT_LANE_SPEF)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	  $(call layout_script,flow/flat/flat_timing.tcl,$(@D)/timing.log)

# Report of all four, failing where any slack is negative
flat-timing: $(foreach view,$(FLAT_VIEWS),$(FLAT_BUILD)/$(view)/summary.rpt)
	$(PYTHON) flow/flat/flat_report.py --out $(FLAT_BUILD)/flat_timing.rpt $^
