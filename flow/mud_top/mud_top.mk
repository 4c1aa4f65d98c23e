# mud_top flow, from the main Makefile
#
#   make top-synth        synthesis, with the lane as a black box by its timing view
#   make top-floorplan    L outline, lanes and SRAMs, pins, scan swap, power grid
#   make top-place        global placement, scan stitch, repair, detailed placement
#   make top-report       placed timing, placed DEF and picture
#   make top-cts          clock tree, balanced against the lanes, with repair at both corners
#   make top-grt          diodes at the lanes, global route with repair and antenna repair
#   make top-route        detailed route, antenna repair, fill cells
#   make top-final        final database, DEF, netlist, GDS with the lanes' layout, timing, picture
#   make top-early        sign-off's early check of constraints on the placed top
#   make top-check        floorplan and scan check of both levels
#
# Until the lane's abstract and timing views exist, point LANE_VIEWS at a folder that holds
# mud_lane.lef, mud_lane_slow.lib and mud_lane_fast.lib.

ifndef BUILD_ROOT
include flow/common/grade.mk
endif
ifndef TOOLS_DIR
include tools/tools.mk
endif
include flow/common/cells.mk

TOP_CONFIG = flow/mud_top/config.mk
TOP_BUILD = $(BUILD_ROOT)/mud_top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_SDC = $(CONSTRAINTS_DIR)/mud_top.func.sdc
LANE_VIEWS ?= $(GRADE_ROOT)/mud_lane/views
TOP_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(TOP_NAME).json"))["files"]))')
TOP_FLOW = $(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD)) LANE_VIEWS=$(abspath $(LANE_VIEWS))
TOP_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# Each macro of the top and the GDS that fills it
TOP_MACRO_GDS = mud_lane=$(abspath $(GRADE_ROOT)/mud_lane/results/6_final.gds) \
  $(foreach sram,$(TOP_SRAMS),$(sram)=$(TOP_SRAM_DIR)/gds/$(sram).gds)
TOP_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(LANE_VIEWS)/mud_lane_slow.lib
ECO_HOLD_MARGIN ?= 0.03
TOP_SETTINGS = $(TOP_CONFIG) flow/common/platform.mk flow/common/cells.mk \
  flow/common/layer_rc.tcl flow/common/rc_corners.tcl
TOP_LANE_VIEWS = $(LANE_VIEWS)/mud_lane.lef $(LANE_VIEWS)/mud_lane_slow.lib $(LANE_VIEWS)/mud_lane_fast.lib

.PHONY: top-files-listed top-synth top-floorplan top-place top-report top-cts top-grt top-route top-final top-early \
  top-check top-check-bad top-clean

top-synth: $(TOP_BUILD)/synth/mud_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-report: $(TOP_BUILD)/reports/placed_timing.rpt runs/$(TOP_NAME)_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/reports/routed_slow.rpt $(TOP_BUILD)/reports/routed_fast.rpt \
  runs/$(TOP_NAME)_routed.png

# Synthesis: the lane's Liberty cell takes the place of its RTL, so the lane stays a black box.
# The file list is rewritten only when it changes, as the lane's is.
$(TOP_BUILD)/synth/files.f: top-files-listed
	mkdir -p $(@D)
	list=$@.$$$$; printf '%s\n' $(TOP_FILES) > $$list; cmp -s $$list $@ && rm $$list || mv $$list $@

$(TOP_BUILD)/synth/mud_top.v: $(TOP_FILES) $(TOP_SDC) $(TOP_BUILD)/synth/files.f tools/synth.tcl \
  flow/common/cells.mk $(LANE_VIEWS)/mud_lane_slow.lib
	mkdir -p $(@D)
	$(call synthesize,mud_top,$(@D)/files.f,$(TOP_SDC),$(@D),$(TOP_SYNTH_LIBS),$(COMMON_SYNTH_DONT_USE))
	grep -E 'FLOW-040|wns|tns' $(@D)/synth.log

# Stages up to routing. An ECO takes the routed database from its own stage instead.
ifeq ($(ECO),)
$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/mud_top.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_LANE_VIEWS)
	mkdir -p $(@D)
	cp $< $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

# Floorplan: the L from the lane's outline, its abstract once it exists
$(TOP_BUILD)/floorplan/floorplan.tcl: flow/mud_top/floorplan.py $(LANE_VIEWS)/mud_lane.lef
	$(PYTHON) flow/mud_top/floorplan.py --lane-lef $(LANE_VIEWS)/mud_lane.lef \
	  --lane-floorplan $(GRADE_ROOT)/mud_lane/floorplan/floorplan.json \
	  --sram-lef-dir $(TOP_SRAM_DIR)/lef --out $(@D)

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan/floorplan.tcl \
  flow/mud_top/floorplan.tcl flow/mud_top/pins.tcl flow/mud_lane/scan_swap.tcl \
  flow/common/make_tracks.tcl flow/mud_top/fastroute.tcl flow/common/read_nets.tcl
	$(TOP_FLOW) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb flow/mud_top/macros.tcl
	$(TOP_FLOW) do-2_2_floorplan_macro

$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb flow/mud_top/pdn.tcl
	$(TOP_FLOW) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(TOP_FLOW) do-2_floorplan do-2_floorplan.sdc

# Placement
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/mud_top/scan_stitch.tcl \
  flow/mud_top/port_buffers.tcl flow/common/read_registers.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_4_place_resized.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_4_place_resized.odb
	$(TOP_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then repair with the tree in place
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/mud_top/cts_pre.tcl flow/mud_top/cts_post.tcl
	$(TOP_FLOW) do-4_1_cts do-4_cts

# Global route, with repair at global-route parasitics and antenna repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/mud_top/lane_diodes.tcl
	$(TOP_FLOW) do-5_1_grt

# Detailed route, antenna repair and fill cells, then timing repair on the extracted wires with
# a hold margin of 0.03 ns, about three times the largest difference measured against sign-off
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/mud_top/route_outline.tcl flow/mud_top/route_restore.tcl flow/mud_top/fill_pre.tcl \
  flow/common/eco.tcl
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell
	rm -f $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -f $(TOP_RESULTS)/5_4_eco.odb || (tail -20 $(TOP_BUILD)/logs/5_4_eco.log; exit 1)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-5_route.sdc
endif

# Final database, DEF and netlist, then the GDS: the top's stream with its macros empty
# (6_1_merged.gds), each macro filled from its own GDS (6_1_macros.gds), and every pin shape,
# the lanes' too, drawn as metal
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(GRADE_ROOT)/mud_lane/results/6_final.gds \
  flow/mud_top/merge_macros.py flow/mud_top/pin_shapes.py
	$(TOP_FLOW) do-gds GDS_ALLOW_EMPTY="mud_lane|RM_IHPSG13_"
	$(PYTHON) flow/mud_top/merge_macros.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_1_macros.gds $(TOP_MACRO_GDS) \
	  > $(TOP_BUILD)/logs/6_1_macros.log || (tail -5 $(TOP_BUILD)/logs/6_1_macros.log; exit 1)
	grep -v " differs from " $(TOP_BUILD)/logs/6_1_macros.log
	$(PYTHON) flow/mud_top/pin_shapes.py $(TOP_RESULTS)/6_1_macros.gds $@

# Routed timing at each corner, from extracted wires
$(TOP_BUILD)/reports/routed_%.rpt: $(TOP_RESULTS)/6_final.odb flow/mud_top/report_stage.tcl $(TOP_SDC) \
  flow/common/layer_rc.tcl flow/common/rc_corners.tcl
	$(TOP_SCRIPT_ENV) TOP_STAGE=6_final TOP_CORNER=$* \
	  $(call layout_script,flow/mud_top/report_stage.tcl,$(TOP_BUILD)/reports/report_routed_$*.log)
	cat $@

runs/$(TOP_NAME)_routed.png: $(TOP_RESULTS)/6_final.odb flow/mud_top/picture.tcl
	$(TOP_SCRIPT_ENV) TOP_PICTURE=$(abspath $@) TOP_DEF=$(abspath $(TOP_RESULTS))/6_final.def \
	  $(call picture,flow/mud_top/picture.tcl,$(TOP_BUILD)/logs/picture_routed.log)

# Placed top: timing, DEF and picture
TOP_SCRIPT_ENV = TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
  TOP_SDC=$(abspath $(TOP_SDC)) TOP_KIT=$(TOP_KIT) TOP_SRAM_DIR=$(TOP_SRAM_DIR) \
  TOP_SRAMS="$(TOP_SRAMS)" LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
  TOP_FASTROUTE=$(abspath flow/mud_top/fastroute.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  PLATFORM_DIR=$(TOP_KIT) LAYER_RC_TCL=$(abspath flow/common/layer_rc.tcl)

ifeq ($(ECO),)
$(TOP_BUILD)/reports/placed_timing.rpt $(TOP_BUILD)/placed/mud_top.def: $(TOP_RESULTS)/3_place.odb \
  flow/mud_top/report_placed.tcl $(TOP_SDC)
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/placed
	$(TOP_SCRIPT_ENV) $(call layout_script,flow/mud_top/report_placed.tcl,$(TOP_BUILD)/reports/report_placed.log)
	cat $(TOP_BUILD)/reports/placed_timing.rpt
	$(PYTHON) flow/mud_lane/path_table.py $(TOP_BUILD)/reports/placed_paths.rpt --count 10
	$(PYTHON) flow/mud_lane/path_table.py $(TOP_BUILD)/reports/placed_matcher.rpt --count 10
	grep -E 'MET|VIOLATED' $(TOP_BUILD)/reports/placed_round_trip.rpt

runs/$(TOP_NAME)_placed.png: $(TOP_BUILD)/placed/mud_top.def flow/mud_top/picture.tcl
	$(TOP_SCRIPT_ENV) TOP_PICTURE=$(abspath $@) TOP_DEF=$(abspath $<) \
	  $(call picture,flow/mud_top/picture.tcl,$(TOP_BUILD)/placed/picture.log)
endif

# Sign-off's early check of the constraints
top-early: $(TOP_BUILD)/placed/mud_top.def
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $< --out $(BUILD_ROOT)/signoff-early-top

# Floorplan and scan targets of both levels, on the placed layouts
TOP_CHECK_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(TOP_SRAMS) RM_IHPSG13_1P_512x64_c2_bm_bist,$(TOP_SRAM_DIR)/lef/$(sram).lef)

top-check: $(TOP_BUILD)/placed/mud_top.def
	$(PYTHON) scripts/check_floorplan.py --top-def $< --top-config $(TOP_CONFIG) \
	  --lane-def $(GRADE_ROOT)/mud_lane/placed/mud_lane.def --lane-config flow/mud_lane/config.mk \
	  --lef $(TOP_CHECK_LEFS) $(LANE_VIEWS)/mud_lane.lef

# The check must fail on a floorplan that breaks its targets
top-check-bad:
	! $(PYTHON) scripts/check_floorplan.py --top-def tests/cases/floorplan_bad.def \
	  --top-config $(TOP_CONFIG) --lef $(TOP_CHECK_LEFS) tests/cases/floorplan_bad_lane.lef
	@echo "check_floorplan: failed on the bad floorplan, as it must"

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
	  $(TOP_BUILD)/floorplan $(TOP_BUILD)/synth $(TOP_BUILD)/placed
