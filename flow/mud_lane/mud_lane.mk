# mud_lane flow, from the main Makefile
#
#   make lane-synth        synthesis, cell counts
#   make lane-floorplan    die, SRAMs, pins, scan swap, power grid
#   make lane-place        global placement, scan stitch, repair, detailed placement
#   make lane-report       placed timing, utilization and picture
#   make lane-cts          clock tree with the SRAM branch, repair, timing at the slow corner
#   make lane-grt          input diodes, global route with repair and antenna repair
#   make lane-route        detailed route, antenna repair, fill cells
#   make lane-final        final database, DEF, netlist, GDS and picture
#   make lane-views        abstract and timing views for the top
#   make lane-early        sign-off's early check of constraints on the placed lane
#
# Each step starts again from the first stage whose inputs changed.

ifndef BUILD_ROOT
include flow/common/grade.mk
endif
ifndef TOOLS_DIR
include tools/tools.mk
endif
include flow/common/cells.mk

LANE_CONFIG = flow/mud_lane/config.mk
LANE_BUILD = $(GRADE_ROOT)/mud_lane
LANE_RESULTS = $(LANE_BUILD)/results
LANE_SDC = $(CONSTRAINTS_DIR)/mud_lane.func.sdc
LANE_SHIFT_SDC = $(CONSTRAINTS_DIR)/mud_lane.shift.sdc
LANE_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(LANE_NAME).json"))["files"]))')
LANE_FLOW = $(call layout_flow,$(LANE_CONFIG),$(LANE_BUILD))
LANE_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_SYNTH_LIBS = $(LANE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LANE_SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
ECO_HOLD_MARGIN ?= 0.03
LANE_SETTINGS = $(LANE_CONFIG) flow/common/platform.mk flow/common/cells.mk \
  flow/common/layer_rc.tcl flow/common/rc_corners.tcl

.PHONY: lane-files-listed lane-synth lane-floorplan lane-place lane-report lane-cts lane-grt lane-route lane-final lane-views \
  lane-early lane-clean

lane-synth: $(LANE_BUILD)/synth/mud_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-report: $(LANE_BUILD)/reports/3_place_func/timing.rpt $(LANE_BUILD)/reports/3_place_shift/timing.rpt \
  runs/$(LANE_NAME)_placed.png
lane-cts: $(LANE_BUILD)/reports/4_cts_func/timing.rpt $(LANE_BUILD)/reports/4_cts_shift/timing.rpt
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds runs/$(LANE_NAME)_routed.png
lane-views: $(LANE_BUILD)/views/mud_lane.lef \
  $(foreach view,slow typ fast shift_slow shift_typ shift_fast,$(LANE_BUILD)/views/mud_lane_$(view).lib)

# Synthesis
# The file list is rewritten only when it changes, so that an edit of the design file's bench
# does not redo the layout. Each make writes its own temporary copy, since checks that run side
# by side reach this rule at the same time.
$(LANE_BUILD)/synth/files.f: lane-files-listed
	mkdir -p $(@D)
	list=$@.$$$$; printf '%s\n' $(LANE_FILES) > $$list; cmp -s $$list $@ && rm $$list || mv $$list $@

$(LANE_BUILD)/synth/mud_lane.v: $(LANE_FILES) $(LANE_SDC) $(LANE_BUILD)/synth/files.f tools/synth.tcl \
  flow/common/cells.mk
	mkdir -p $(@D)
	$(call synthesize,mud_lane,$(@D)/files.f,$(LANE_SDC),$(@D),$(LANE_SYNTH_LIBS),$(COMMON_SYNTH_DONT_USE))
	grep -E 'FLOW-040|wns|tns' $(@D)/synth.log

$(LANE_RESULTS)/1_synth.odb: $(LANE_BUILD)/synth/mud_lane.v $(LANE_SDC) $(LANE_SETTINGS)
	mkdir -p $(@D)
	cp $< $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth

# Floorplan
# The wide grade's dechirp holds twice the multipliers but few more registers, so its bands are
# split by cell area. Its side channels carry the wider buses between the bands.
LANE_SIDE_CHANNELS ?= 80 60
LANE_FLOORPLAN_ARGS_1bin =
LANE_FLOORPLAN_ARGS_wide = --band-split area --side-channels $(LANE_SIDE_CHANNELS) $(LANE_CLEAR_CHANNELS)
LANE_FLOORPLAN_ARGS_fast = $(LANE_FLOORPLAN_ARGS_wide)
LANE_CLEAR_CHANNELS ?= --clear-channels

$(LANE_BUILD)/floorplan/floorplan.tcl: $(LANE_BUILD)/synth/mud_lane.v flow/mud_lane/floorplan.py
	$(PYTHON) flow/mud_lane/floorplan.py --netlist $< \
	  --liberty $(LANE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --sram-lef $(LANE_SRAM_DIR)/lef/$(LANE_SRAM).lef --out $(@D) $(LANE_FLOORPLAN_ARGS_$(GRADE))

$(LANE_RESULTS)/2_1_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_BUILD)/floorplan/floorplan.tcl \
  flow/mud_lane/floorplan.tcl flow/mud_lane/pins.tcl flow/mud_lane/scan_swap.tcl \
  flow/common/make_tracks.tcl flow/common/fastroute.tcl flow/common/read_nets.tcl
	$(LANE_FLOW) do-2_1_floorplan

$(LANE_RESULTS)/2_2_floorplan_macro.odb: $(LANE_RESULTS)/2_1_floorplan.odb flow/mud_lane/macros.tcl
	$(LANE_FLOW) do-2_2_floorplan_macro

$(LANE_RESULTS)/2_4_floorplan_pdn.odb: $(LANE_RESULTS)/2_2_floorplan_macro.odb flow/mud_lane/pdn.tcl
	$(LANE_FLOW) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/2_4_floorplan_pdn.odb
	$(LANE_FLOW) do-2_floorplan do-2_floorplan.sdc

# Placement
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb flow/mud_lane/place_post.tcl \
  flow/mud_lane/scan_stitch.tcl flow/common/read_registers.tcl
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_4_place_resized.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_FLOW) do-3_4_place_resized

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_4_place_resized.odb
	$(LANE_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with the SRAMs on a branch of their own
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb flow/mud_lane/cts_pre.tcl flow/mud_lane/cts_post.tcl
	$(LANE_FLOW) do-4_1_cts do-4_cts

$(LANE_BUILD)/reports/4_cts_%/timing.rpt: $(LANE_RESULTS)/4_cts.odb flow/mud_lane/report_placed.tcl \
  $(LANE_SDC) $(LANE_SHIFT_SDC)
	mkdir -p $(@D)
	$(LANE_SCRIPT_ENV) LANE_STAGE=4_cts LANE_MODE=$* \
	  $(call layout_script,flow/mud_lane/report_placed.tcl,$(@D)/report.log)
	cat $@
	$(PYTHON) flow/mud_lane/path_table.py $(@D)/paths.rpt --count 10

# Global route, with repair at global-route parasitics and antenna repair
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb flow/mud_lane/port_diodes.tcl
	$(LANE_FLOW) do-5_1_grt

# Detailed route, antenna repair and fill cells, then timing repair on the extracted wires with
# a hold margin of 0.03 ns, about three times the largest difference measured against sign-off
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb flow/common/eco.tcl
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell
	rm -f $(LANE_RESULTS)/5_4_eco.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -f $(LANE_RESULTS)/5_4_eco.odb || (tail -20 $(LANE_BUILD)/logs/5_4_eco.log; exit 1)
	cp $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-5_route.sdc

# Final database, DEF and netlist, then the GDS
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_FLOW) do-gds

runs/$(LANE_NAME)_routed.png: $(LANE_RESULTS)/6_final.odb flow/mud_lane/picture.tcl
	$(LANE_SCRIPT_ENV) LANE_DEF=$(abspath $(LANE_RESULTS))/6_final.def LANE_PICTURE=$(abspath $@) \
	  $(call picture,flow/mud_lane/picture.tcl,$(LANE_BUILD)/logs/picture_routed.log)

# Placed lane: DEF, timing, utilization and picture
LANE_SCRIPT_ENV = LANE_RESULTS=$(abspath $(LANE_RESULTS)) LANE_BUILD=$(abspath $(LANE_BUILD)) \
  LANE_SDC=$(abspath $(LANE_SDC)) LANE_SHIFT_SDC=$(abspath $(LANE_SHIFT_SDC)) \
  LANE_KIT=$(LANE_KIT) LANE_SRAM_DIR=$(LANE_SRAM_DIR) LANE_SRAM=$(LANE_SRAM) \
  PLATFORM_DIR=$(LANE_KIT) LAYER_RC_TCL=$(abspath flow/common/layer_rc.tcl)

$(LANE_BUILD)/placed/mud_lane.def: $(LANE_RESULTS)/3_place.odb flow/mud_lane/write_placed.tcl
	mkdir -p $(@D)
	$(LANE_SCRIPT_ENV) $(call layout_script,flow/mud_lane/write_placed.tcl,$(@D)/write_placed.log)

$(LANE_BUILD)/reports/3_place_%/timing.rpt: $(LANE_RESULTS)/3_place.odb flow/mud_lane/report_placed.tcl \
  $(LANE_SDC) $(LANE_SHIFT_SDC)
	mkdir -p $(@D)
	$(LANE_SCRIPT_ENV) LANE_STAGE=3_place LANE_MODE=$* \
	  $(call layout_script,flow/mud_lane/report_placed.tcl,$(@D)/report.log)
	cat $@
	$(PYTHON) flow/mud_lane/path_table.py $(@D)/paths.rpt --count 10

runs/$(LANE_NAME)_placed.png: $(LANE_BUILD)/placed/mud_lane.def flow/mud_lane/picture.tcl
	$(LANE_SCRIPT_ENV) LANE_PICTURE=$(abspath $@) \
	  $(call picture,flow/mud_lane/picture.tcl,$(LANE_BUILD)/placed/picture.log)

# Views for the top, one corner a session, from the routed lane unless LANE_VIEW_STAGE names
# an earlier stage (3_place or 4_cts)
LANE_VIEW_STAGE ?= 6_final

$(LANE_BUILD)/views/mud_lane.lef: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/mud_lane/views.tcl
	mkdir -p $(@D)
	$(LANE_SCRIPT_ENV) LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW=abstract \
	  $(call layout_script,flow/mud_lane/views.tcl,$(@D)/abstract.log)

$(LANE_BUILD)/views/mud_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/mud_lane/views.tcl flow/common/rc_corners.tcl \
  $(LANE_SDC) $(LANE_SHIFT_SDC)
	mkdir -p $(@D)
	$(LANE_SCRIPT_ENV) LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW=$* \
	  $(call layout_script,flow/mud_lane/views.tcl,$(@D)/timing_$*.log)

# Sign-off's early check of the constraints
lane-early: $(LANE_BUILD)/placed/mud_lane.def
	$(SIGNOFF) run signoff/$(LANE_NAME).toml --early $< --out $(BUILD_ROOT)/signoff-early-lane

lane-clean:
	rm -rf $(LANE_BUILD)
