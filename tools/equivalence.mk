# Equivalence of each level's last netlist with its RTL
#
#   make lane-eqcheck        placed lane against the lane RTL
#   make top-eqcheck         placed top against the top RTL, the lane a black box on both sides
#   make lane-eqcheck-bad    the lane check must fail on a netlist with one gate inverted

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

GATESYN ?= gatesyn
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1800
EQCHECK_BUILD = $(BUILD_ROOT)/eqcheck

# Last database of each level's flow; the rest of the project names it LANE_EQUIV_DB and
# TOP_EQUIV_DB, and the targets lane-equivalence and top-equivalence
LANE_EQUIV_DB ?= $(LANE_RESULTS)/3_place.odb
TOP_EQUIV_DB ?= $(TOP_RESULTS)/3_place.odb
LANE_EQCHECK_DB ?= $(LANE_EQUIV_DB)
TOP_EQCHECK_DB ?= $(TOP_EQUIV_DB)

STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
LANE_EQCHECK_LIBS = $(STDCELL_SLOW_LIB) $(call SRAM_SLOW_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist)
TOP_EQCHECK_LIBS = $(STDCELL_SLOW_LIB) \
  $(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(call SRAM_SLOW_LIB,$(sram)))

# In functional mode scan_en and test_mode are low, and the scan outputs are left out
EQCHECK_FUNC = --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL)

.PHONY: lane-eqcheck top-eqcheck lane-eqcheck-bad lane-equivalence top-equivalence tools-check

lane-equivalence: lane-eqcheck

top-equivalence: top-eqcheck

# References: the RTL as word-level cells, nothing optimised
$(EQCHECK_BUILD)/mud_lane/reference.v: $(LANE_FILES) designs/$(LANE_NAME).json
	mkdir -p $(@D)
	$(GATESYN) ref --top mud_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(LANE_FILES) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)

$(EQCHECK_BUILD)/mud_top/reference.v: $(TOP_FILES) designs/$(TOP_NAME).json
	mkdir -p $(@D)
	$(GATESYN) ref --top mud_top $(addprefix --lib ,$(TOP_EQCHECK_LIBS)) --blackbox mud_lane \
	  --remove-port scan_out --findings $@.findings -o $@ $(TOP_FILES) \
	  > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)

# Netlists of the last databases
$(EQCHECK_BUILD)/mud_lane/netlist.v: $(LANE_EQCHECK_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYPNR) -threads $(EQCHECK_THREADS) -exit flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

$(EQCHECK_BUILD)/mud_top/netlist.v: $(TOP_EQCHECK_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYPNR) -threads $(EQCHECK_THREADS) -exit flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

# Checks, rerun on every call, since a pass is never taken from an earlier run
lane-eqcheck: $(EQCHECK_BUILD)/mud_lane/reference.v $(EQCHECK_BUILD)/mud_lane/netlist.v
	$(PYTHON) tools/eqcheck_run.py --dir $(EQCHECK_BUILD)/mud_lane/job --top mud_lane \
	  --reference $(EQCHECK_BUILD)/mud_lane/reference.v --netlist $(EQCHECK_BUILD)/mud_lane/netlist.v \
	  $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) --clock clk --hints $(LANE_BUILD)/synth/stages \
	  $(EQCHECK_FUNC)

# The synthesis stages name the lane, which the top's hints cannot resolve, so the top runs without them
top-eqcheck: $(EQCHECK_BUILD)/mud_top/reference.v $(EQCHECK_BUILD)/mud_top/netlist.v
	$(PYTHON) tools/eqcheck_run.py --dir $(EQCHECK_BUILD)/mud_top/job --top mud_top \
	  --reference $(EQCHECK_BUILD)/mud_top/reference.v --netlist $(EQCHECK_BUILD)/mud_top/netlist.v \
	  $(addprefix --lib ,$(TOP_EQCHECK_LIBS)) --clock clk --clock reg_clk $(EQCHECK_FUNC)

lane-eqcheck-bad: $(EQCHECK_BUILD)/mud_lane/reference.v $(EQCHECK_BUILD)/mud_lane/netlist.v
	$(PYTHON) tools/eqcheck_run.py --dir $(EQCHECK_BUILD)/mud_lane/bad --top mud_lane \
	  --label "mud_lane, one gate inverted" --invert-gate --expect-difference \
	  --reference $(EQCHECK_BUILD)/mud_lane/reference.v --netlist $(EQCHECK_BUILD)/mud_lane/netlist.v \
	  $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) --clock clk --hints $(LANE_BUILD)/synth/stages \
	  $(EQCHECK_FUNC)

# Tools that the flow and the checks call
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"

