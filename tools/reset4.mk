# Four-state reset simulation of mud_top
#
#   make reset4           top and lane RTL
#   make reset4-netlist   top RTL with the synthesized lane, on the kit's cell models
#   make reset4-bad       must find an unknown output once res_valid has lost its reset

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_BUILD
include flow/mud_lane/mud_lane.mk
endif

RESET4_BUILD = $(BUILD_ROOT)/reset4
RESET4_THREADS ?= 4
RESET4_RUN = $(PYTHON) tools/reset4.py --threads $(RESET4_THREADS) \
  --design designs/$(TOP_NAME).json --lane-design designs/$(LANE_NAME).json
# An ECO, and the 150 MHz grade that carries its change, run the test as the patches leave it
ifneq ($(ECO),)
RESET4_RUN += --testbench $(ECO_SOURCES)/tests/reset4/reset4_tb.sv
endif
ifeq ($(GRADE),fast)
RESET4_RUN += --testbench $(FAST_SOURCES)/tests/reset4/reset4_tb.sv
endif

.PHONY: reset4 reset4-netlist reset4-bad

reset4:
	$(RESET4_RUN) --build $(RESET4_BUILD)/rtl --label reset4

reset4-netlist: $(LANE_BUILD)/synth/mud_lane.v
	$(RESET4_RUN) --build $(RESET4_BUILD)/lane_netlist --lane-netlist $< --label reset4-netlist

reset4-bad:
	$(RESET4_RUN) --build $(RESET4_BUILD)/bad --drop-reset mud_result_fifo.sv:res_valid \
	  --expect-fail --label reset4-bad
