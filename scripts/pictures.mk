# Layout pictures coloured by unit
#
#   make pictures    runs/mud_top_units.png and runs/mud_lane_units.png from the routed databases;
#                    with GRADE=wide ECO=lane_enable also runs/mud_top_wide_eco_changes.png

ifndef TOOLS_DIR
include tools/tools.mk
endif

PICTURE_TOP_ODB ?= $(BUILD_ROOT)/mud_top/results/6_final.odb
PICTURE_LANE_ODB ?= $(GRADE_ROOT)/mud_lane/results/6_final.odb
PICTURE_BUILD ?= $(BUILD_ROOT)/pictures
PICTURE_WIDTH ?= 1600
PICTURE_SCRIPTS = flow/handoff/pictures

.PHONY: pictures

pictures: runs/$(TOP_NAME)_units.png runs/$(LANE_NAME)_units.png

# Cell tables, one session of the layout tool a level
$(PICTURE_BUILD)/mud_top.cells: LAYOUT_THREADS = 4
$(PICTURE_BUILD)/mud_top.cells: $(PICTURE_TOP_ODB) $(PICTURE_SCRIPTS)/cells.tcl
	mkdir -p $(@D)
	PICTURE_DB=$(abspath $<) PICTURE_TABLE=$(abspath $@) \
	  $(call layout_script,$(PICTURE_SCRIPTS)/cells.tcl,$(@D)/mud_top_cells.log)

$(PICTURE_BUILD)/mud_lane.cells: LAYOUT_THREADS = 4
$(PICTURE_BUILD)/mud_lane.cells: $(PICTURE_LANE_ODB) $(PICTURE_SCRIPTS)/cells.tcl
	mkdir -p $(@D)
	PICTURE_DB=$(abspath $<) PICTURE_TABLE=$(abspath $@) \
	  $(call layout_script,$(PICTURE_SCRIPTS)/cells.tcl,$(@D)/mud_lane_cells.log)

# Pictures; the top's lanes get their pins from the lane's table
runs/$(TOP_NAME)_units.png: $(PICTURE_BUILD)/mud_top.cells $(PICTURE_BUILD)/mud_lane.cells $(PICTURE_SCRIPTS)/draw_units.py
	$(PYTHON) $(PICTURE_SCRIPTS)/draw_units.py $< $@ --block-table $(PICTURE_BUILD)/mud_lane.cells --width $(PICTURE_WIDTH)

runs/$(LANE_NAME)_units.png: $(PICTURE_BUILD)/mud_lane.cells $(PICTURE_SCRIPTS)/draw_units.py
	$(PYTHON) $(PICTURE_SCRIPTS)/draw_units.py $< $@ --width $(PICTURE_WIDTH)
