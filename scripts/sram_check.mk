# SRAM read checks, from the main Makefile
#
#   make lane-sram-check   every SRAM read data pin of the routed lane drives one flop's data pin
#   make top-sram-check    the same for the routed top
#   make sram-check-bad    must see the check fail on each doctored report in tests/cases/sram_bad

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

SRAMCHECK_BUILD ?= $(BUILD_ROOT)/sramcheck
SRAMCHECK_THREADS ?= 4
SRAMCHECK_LANE_DB ?= $(LANE_RESULTS)/6_final.odb
SRAMCHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SRAMCHECK_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMCHECK_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMCHECK_CELLS = $(SRAMCHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMCHECK = $(PYTHON) scripts/check_sram_reads.py --sram-libs $(SRAMCHECK_SRAM_LIBS) --cells $(SRAMCHECK_CELLS)

# Libraries of the slow corner, the lane's own view among the top's
SRAMCHECK_LANE_LIBS = $(SRAMCHECK_CELLS) $(SRAMCHECK_SRAM_LIBS)/$(LANE_SRAM)_slow_1p08V_125C.lib
SRAMCHECK_TOP_LIBS = $(SRAMCHECK_CELLS) $(foreach sram,$(TOP_SRAMS),$(SRAMCHECK_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib) \
  $(abspath $(LANE_VIEWS))/mud_lane_slow.lib

.PHONY: lane-sram-check top-sram-check sram-check-bad

lane-sram-check top-sram-check: LAYOUT_THREADS = $(SRAMCHECK_THREADS)

# $(call sram_check,LEVEL,DATABASE,LIBRARIES): the layout session, then the check on its report.
# A session that fails leaves the report missing or without its last line, and the check fails on that.
define sram_check
rm -rf $(SRAMCHECK_BUILD)/$(1)
mkdir -p $(SRAMCHECK_BUILD)/$(1)
-SRAMCHECK_DB=$(abspath $(2)) SRAMCHECK_LIBS="$(3)" \
  SRAMCHECK_RC=$(SRAMCHECK_KIT)/setRC.tcl SRAMCHECK_RCX=$(SRAMCHECK_KIT)/rcx_patterns.rules \
  SRAMCHECK_REPORT=$(abspath $(SRAMCHECK_BUILD)/$(1))/sram_reads.rpt \
  $(call layout_script,scripts/sram_reads.tcl,$(SRAMCHECK_BUILD)/$(1)/session.log)
$(SRAMCHECK) $(SRAMCHECK_BUILD)/$(1)/sram_reads.rpt
endef

lane-sram-check:
	$(call sram_check,mud_lane,$(SRAMCHECK_LANE_DB),$(SRAMCHECK_LANE_LIBS))

top-sram-check:
	$(call sram_check,mud_top,$(SRAMCHECK_TOP_DB),$(SRAMCHECK_TOP_LIBS))

# The undoctored report must pass, and each doctored one must fail on its own fault alone
sram-check-bad:
	$(SRAMCHECK) tests/cases/sram_bad/direct.rpt
	$(SRAMCHECK) tests/cases/sram_bad/buffer_sink.rpt --expect-fault sink
	$(SRAMCHECK) tests/cases/sram_bad/over_limit.rpt --expect-fault capacitance
	$(SRAMCHECK) tests/cases/sram_bad/scan_pin.rpt --expect-fault sink
