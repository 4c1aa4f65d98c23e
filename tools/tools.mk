# Tool commands of the flow

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

# Synthesis: gatesyn, by tools/synth.tcl
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,DONT_USE)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(5)" SYNTH_DONT_USE="$(6)" \
  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(GATESYN) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) \
  > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)

# Place and route: laypnr under the stock flow's make files
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8

# $(call layout_flow,DESIGN_CONFIG,BUILD_DIR) gives the make command for one level's steps
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
  WORK_HOME=$(abspath $(2)) \
  RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects

# $(call layout_script,SCRIPT,LOG) runs one of the project's Tcl scripts on a layout
layout_script = $(LAYPNR) -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
  || (tail -30 $(2); exit 1)

# Pictures: OpenROAD's own viewer, since laypnr draws none
OPENROAD_VIEWER ?= openroad
# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -no_splash -exit $(1) > $(2) 2>&1 \
  || (tail -30 $(2); exit 1)

# Sign-off
SIGNOFF ?= signoff
