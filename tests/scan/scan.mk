# Scan shift simulation of each level's layout netlist
#
#   make lane-scan        every lane chain, traced in the lane's database
#   make top-scan         every top chain, the lane chains through the four lane netlists
#   make lane-scan-bad    must find the one chain broken in a copy of the lane netlist

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

SCAN_BUILD = $(BUILD_ROOT)/scan
SCAN_THREADS ?= 4
SCAN_RUNS ?= 6
SCAN_BAD_CHAIN ?= 1

# Last database of each level; move these on as the flows go further
SCAN_LANE_DB ?= $(LANE_RESULTS)/3_place.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/3_place.odb

SCAN_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_BUILD)/cells.v tb/cells/sg13g2_slgcp_1.sv \
  $(foreach name,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(SCAN_SRAM_MODELS)/$(name).v)
SCAN_RUN = $(PYTHON) tests/scan/run_scan.py --testbench tests/scan/scan_tb.sv \
  --threads $(SCAN_THREADS) --runs $(SCAN_RUNS) $(addprefix --model ,$(SCAN_MODELS))

.PHONY: lane-scan top-scan lane-scan-bad

# The layout steps of this file run on SCAN_THREADS, which the flows behind them do not inherit
$(SCAN_BUILD)/%: private LAYOUT_THREADS = $(SCAN_THREADS)

# Cell models from the kit's Liberty, since Verilator rejects the UDPs of its Verilog models.
# Liberty leaves the clock gate without a function, so its model is written by hand in tb/cells.
$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 \
	  || (tail -20 $(@D)/cells.log; exit 1)

# Netlists of the databases
$(SCAN_BUILD)/mud_lane/netlist.v: $(SCAN_LANE_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/netlist.log)

$(SCAN_BUILD)/mud_top/netlist.v: $(SCAN_TOP_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(@D)/netlist.log)

# Chains traced in the databases; the top's pass through the lanes by the lane's own trace
$(SCAN_BUILD)/mud_lane/chains.txt: $(SCAN_LANE_DB) tests/scan/trace_chains.tcl
	mkdir -p $(@D)
	SCAN_DB=$(abspath $<) SCAN_CHAINS_OUT=$(abspath $@) SCAN_BLOCK_MASTER=mud_lane \
	  $(call layout_script,tests/scan/trace_chains.tcl,$(@D)/chains.log)
	grep '^scan:' $(@D)/chains.log

$(SCAN_BUILD)/mud_top/chains.txt: $(SCAN_TOP_DB) $(SCAN_BUILD)/mud_lane/chains.txt tests/scan/trace_chains.tcl
	mkdir -p $(@D)
	SCAN_DB=$(abspath $<) SCAN_CHAINS_OUT=$(abspath $@) SCAN_BLOCK_MASTER=mud_lane \
	  SCAN_BLOCK_CHAINS=$(abspath $(SCAN_BUILD)/mud_lane/chains.txt) \
	  $(call layout_script,tests/scan/trace_chains.tcl,$(@D)/chains.log)
	grep '^scan:' $(@D)/chains.log

# Simulations, rerun on every call, since a pass is never taken from an earlier run
lane-scan: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/mud_lane/netlist.v $(SCAN_BUILD)/mud_lane/chains.txt
	$(SCAN_RUN) --level lane --chains $(SCAN_BUILD)/mud_lane/chains.txt \
	  --netlist $(SCAN_BUILD)/mud_lane/netlist.v --build $(SCAN_BUILD)/mud_lane/sim

top-scan: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/mud_top/netlist.v $(SCAN_BUILD)/mud_top/chains.txt \
  $(SCAN_BUILD)/mud_lane/netlist.v
	$(SCAN_RUN) --level top --chains $(SCAN_BUILD)/mud_top/chains.txt \
	  --block-chains $(SCAN_BUILD)/mud_lane/chains.txt \
	  --netlist $(SCAN_BUILD)/mud_top/netlist.v --netlist $(SCAN_BUILD)/mud_lane/netlist.v \
	  --build $(SCAN_BUILD)/mud_top/sim

# The simulation must fail on a copy of the lane netlist in which one flop's scan input is tied
# low, and on that chain alone
lane-scan-bad: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/mud_lane/netlist.v $(SCAN_BUILD)/mud_lane/chains.txt
	$(SCAN_RUN) --level lane --chains $(SCAN_BUILD)/mud_lane/chains.txt \
	  --netlist $(SCAN_BUILD)/mud_lane/netlist.v --build $(SCAN_BUILD)/mud_lane_bad \
	  --break-chain $(SCAN_BAD_CHAIN) --expect-broken
