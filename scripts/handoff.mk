# Hand-off views of both levels, each read back once
#
#   make handoff           both grades: views, resolved constraints, pin map and flat report in
#                          build/handoff, build/wide/handoff and build/fast/handoff (make grade-handoff does one),
#                          and the lane-enable ECO's in build/wide/mud_top_eco/handoff,
#                          failing where a view does not read back
#   make handoff-bad       the abstract check on a lane abstract with a pin off its edge, the
#                          GDS check on the lane's GDS with one shape outside its outline, and
#                          the merge check on the top's GDS with one shared via cell changed

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_THREADS ?= 4

# Inputs: the routed databases and views that the flows leave in build/
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_BUILD)/views
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_FLAT ?= $(BUILD_ROOT)/flat
HANDOFF_CONSTRAINTS ?= $(CONSTRAINTS_DIR)
HANDOFF_RC_CORNERS ?= $(firstword $(wildcard flow/common/rc_corners.tcl) flow/handoff/rc_corners.tcl)
HANDOFF_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

HANDOFF_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_LANE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_TOP_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_CELLS_slow = sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typ = sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast = sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C

# $(call handoff_libs,CORNER,SRAMS) gives the cell and SRAM libraries of one corner
handoff_libs = $(HANDOFF_KIT)/lib/$(HANDOFF_CELLS_$(1)).lib \
  $(foreach sram,$(2),$(HANDOFF_SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_CORNER_$(1)).lib)
# $(call handoff_view,MODE,CORNER) gives a timing view's name: slow, shift_slow and so on
handoff_view = $(if $(filter shift,$(1)),shift_)$(2)
# $(call handoff_part,STEM,N) takes the Nth of the dotted words LEVEL.MODE.CORNER
handoff_part = $(word $(2),$(subst ., ,$(1)))

HANDOFF_LEVEL_DB_mud_lane = $(HANDOFF_LANE_RESULTS)/6_final.odb
HANDOFF_LEVEL_DB_mud_top = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_LEVEL_SRAMS_mud_lane = $(HANDOFF_LANE_SRAMS)
HANDOFF_LEVEL_SRAMS_mud_top = $(HANDOFF_TOP_SRAMS)
HANDOFF_LANE_VIEW_NAMES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner))))
HANDOFF_STEMS = $(foreach level,mud_lane mud_top,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_FLAT_STEMS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode).$(corner)))

.PHONY: handoff grade-handoff handoff-bad

.SECONDEXPANSION:

$(HANDOFF)/%: private LAYOUT_THREADS = $(HANDOFF_THREADS)

# Lane: abstract, timing views and GDS as the flow wrote them
$(HANDOFF)/mud_lane/mud_lane.lef: $(HANDOFF_LANE_VIEWS)/mud_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mud_lane/mud_lane_%.lib: $(HANDOFF_LANE_VIEWS)/mud_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mud_lane/mud_lane.gds: $(HANDOFF_LANE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Top: GDS with the lanes' layout merged
$(HANDOFF)/mud_top/mud_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Netlists, without supply nets or physical cells
$(HANDOFF)/%.v:
	mkdir -p $(@D) $(HANDOFF)/checks
	NETLIST_DB=$(abspath $(HANDOFF_LEVEL_DB_$(notdir $*))) NETLIST_OUT=$(abspath $@) \
	  $(call layout_script,flow/common/write_netlist.tcl,$(HANDOFF)/checks/$(notdir $@).log)

$(HANDOFF)/mud_lane/mud_lane.v: $(HANDOFF_LEVEL_DB_mud_lane) flow/common/write_netlist.tcl
$(HANDOFF)/mud_top/mud_top.v: $(HANDOFF_LEVEL_DB_mud_top) flow/common/write_netlist.tcl

# Parasitics at each RC corner: slow at maximum RC, fast at minimum
define handoff_spef
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_LEVEL_DB_$(1)) flow/handoff/extract.tcl $(HANDOFF_RC_CORNERS)
	mkdir -p $$(@D) $(HANDOFF)/checks
	HANDOFF_DB=$$(abspath $$<) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$(abspath $$@) \
	  HANDOFF_RC_CORNERS=$$(abspath $(HANDOFF_RC_CORNERS)) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_TECH_LEF=$(HANDOFF_KIT)/lef/sg13g2_tech.lef \
	  $$(call layout_script,flow/handoff/extract.tcl,$(HANDOFF)/checks/$$(notdir $$@).log)
endef
$(eval $(call handoff_spef,mud_lane))
$(eval $(call handoff_spef,mud_top))

# Constraints of each mode as the flows read them
$(HANDOFF)/mud_lane/mud_lane.%.sdc: $(HANDOFF_CONSTRAINTS)/mud_lane.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mud_top/mud_top.%.sdc: $(HANDOFF_CONSTRAINTS)/mud_top.%.sdc
	mkdir -p $(@D)
	cp $< $@

# Resolved constraints of one level, mode and corner (the stem LEVEL.MODE.CORNER), with the
# port slacks that the original and the resolved constraints give, once with clock
# reconvergence credit and once without
HANDOFF_CHECKS = $(HANDOFF)/checks
handoff_level_libs = $(call handoff_libs,$(call handoff_part,$(1),3),$(HANDOFF_LEVEL_SRAMS_$(call handoff_part,$(1),1))) \
  $(if $(filter mud_top,$(call handoff_part,$(1),1)),$(abspath $(HANDOFF_LANE_VIEWS))/mud_lane_$(call handoff_view,$(call handoff_part,$(1),2),$(call handoff_part,$(1),3)).lib)
handoff_session = HANDOFF_LIBS="$(call handoff_level_libs,$(1))" \
  HANDOFF_DB=$(abspath $(HANDOFF_LEVEL_DB_$(call handoff_part,$(1),1))) \
  HANDOFF_SPEF=$(abspath $(HANDOFF)/$(call handoff_part,$(1),1)/$(call handoff_part,$(1),1)_$(call handoff_part,$(1),3).spef)
handoff_resolved = $(HANDOFF)/$(call handoff_part,$(1),1)/$(1).sdc

$(HANDOFF_CHECKS)/%/sdc.rpt: $$(HANDOFF_LEVEL_DB_$$(call handoff_part,$$*,1)) \
  $(HANDOFF)/$$(call handoff_part,$$*,1)/$$(call handoff_part,$$*,1)_$$(call handoff_part,$$*,3).spef \
  $(HANDOFF_CONSTRAINTS)/$$(call handoff_part,$$*,1).$$(call handoff_part,$$*,2).sdc \
  flow/handoff/port_slacks.tcl flow/handoff/resolve_sdc.py flow/handoff/compare_slacks.py
	rm -f $@
	mkdir -p $(@D)
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(word 3,$^)) HANDOFF_CRPR=on \
	  HANDOFF_OUT=$(abspath $(@D))/original.tsv HANDOFF_RAW_SDC=$(abspath $(@D))/raw.sdc \
	  HANDOFF_ARRIVALS=$(abspath $(@D))/arrivals.tsv $(call layout_script,flow/handoff/port_slacks.tcl,$(@D)/original.log)
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(word 3,$^)) HANDOFF_CRPR=off \
	  HANDOFF_OUT=$(abspath $(@D))/original_off.tsv $(call layout_script,flow/handoff/port_slacks.tcl,$(@D)/original_off.log)
	$(PYTHON) flow/handoff/resolve_sdc.py --raw $(@D)/raw.sdc --arrivals $(@D)/arrivals.tsv \
	  --title "$(subst ., ,$*): constraints with resolved port delays" \
	  --out $(call handoff_resolved,$*) --budgets $(@D)/budgets.tsv
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(call handoff_resolved,$*)) HANDOFF_CRPR=on \
	  HANDOFF_OUT=$(abspath $(@D))/resolved.tsv $(call layout_script,flow/handoff/port_slacks.tcl,$(@D)/resolved.log)
	$(call handoff_session,$*) HANDOFF_SDC=$(abspath $(call handoff_resolved,$*)) HANDOFF_CRPR=off \
	  HANDOFF_OUT=$(abspath $(@D))/resolved_off.tsv $(call layout_script,flow/handoff/port_slacks.tcl,$(@D)/resolved_off.log)
	$(PYTHON) flow/handoff/compare_slacks.py --name $* --dir $(@D) --out $@ || test -s $@

# Top: timing view of each mode and corner, one a session, with the lanes by their views
$(HANDOFF)/mud_top/mud_top_%.lib: $(HANDOFF_LEVEL_DB_mud_top) $(HANDOFF)/mud_top/mud_top_$$(lastword $$(subst _, ,$$*)).spef \
  $(HANDOFF_LANE_VIEWS)/mud_lane_%.lib $(HANDOFF_CONSTRAINTS)/mud_top.$$(if $$(findstring shift,$$*),shift,func).sdc \
  flow/handoff/timing_view.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)/views
	HANDOFF_VIEW=$* HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)),$(HANDOFF_TOP_SRAMS)) $(abspath $(word 3,$^))" \
	  HANDOFF_DB=$(abspath $<) HANDOFF_SPEF=$(abspath $(word 2,$^)) HANDOFF_SDC=$(abspath $(word 4,$^)) \
	  HANDOFF_WORK=$(abspath $(HANDOFF_CHECKS))/views HANDOFF_LIB=$(abspath $@) \
	  $(call layout_script,flow/handoff/timing_view.tcl,$(HANDOFF_CHECKS)/views/$*.log)

# Top: abstract with the L as its outline
$(HANDOFF)/mud_top/mud_top.lef: $(HANDOFF_LEVEL_DB_mud_top) $(HANDOFF_TOP_RESULTS)/6_final.def \
  flow/handoff/abstract.tcl flow/handoff/top_abstract.py
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	HANDOFF_DB=$(abspath $<) HANDOFF_LEF=$(abspath $(HANDOFF_CHECKS))/mud_top.raw.lef \
	  $(call layout_script,flow/handoff/abstract.tcl,$(HANDOFF_CHECKS)/abstract.log)
	$(PYTHON) flow/handoff/top_abstract.py --lef $(HANDOFF_CHECKS)/mud_top.raw.lef \
	  --def $(HANDOFF_TOP_RESULTS)/6_final.def --out $@

# Flat timing across both levels, with the lanes as netlists, against the top's timing views
HANDOFF_FLAT_LIBS = $(call handoff_libs,$(1),$(HANDOFF_LANE_SRAMS) $(HANDOFF_TOP_SRAMS))

$(HANDOFF_CHECKS)/flat.%/ports.tsv: $(HANDOFF)/mud_lane/mud_lane.v $(HANDOFF)/mud_top/mud_top.v \
  $(HANDOFF)/mud_lane/mud_lane_$$(call handoff_part,$$*,2).spef $(HANDOFF)/mud_top/mud_top_$$(call handoff_part,$$*,2).spef \
  $(HANDOFF_CHECKS)/mud_top.$$*/sdc.rpt flow/handoff/flat_ports.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call HANDOFF_FLAT_LIBS,$(call handoff_part,$*,2))" \
	  HANDOFF_LANE_NETLIST=$(abspath $<) HANDOFF_TOP_NETLIST=$(abspath $(word 2,$^)) \
	  HANDOFF_LANE_SPEF=$(abspath $(word 3,$^)) HANDOFF_TOP_SPEF=$(abspath $(word 4,$^)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF)/mud_top/mud_top.$*.sdc) HANDOFF_OUT=$(abspath $(@D)) \
	  $(call layout_script,flow/handoff/flat_ports.tcl,$(@D)/flat.log)

HANDOFF_STA ?= sta

$(HANDOFF_CHECKS)/liberty.%/ports.tsv: \
  $(HANDOFF)/mud_top/mud_top_$$(call handoff_view,$$(call handoff_part,$$*,1),$$(call handoff_part,$$*,2)).lib \
  $(HANDOFF_CHECKS)/mud_top.$$*/sdc.rpt flow/handoff/liberty_ports.tcl flow/handoff/wrapper.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/wrapper.py --lib $< --cell mud_top --out $(@D)/mud_top_wrapper.v
	HANDOFF_CELL=mud_top HANDOFF_CELLS=$(HANDOFF_KIT)/lib/$(HANDOFF_CELLS_$(call handoff_part,$*,2)).lib \
	  HANDOFF_LIB=$(abspath $<) HANDOFF_WRAPPER=$(abspath $(@D))/mud_top_wrapper.v \
	  HANDOFF_SDC=$(abspath $(HANDOFF)/mud_top/mud_top.$*.sdc) HANDOFF_OUT=$(abspath $@) \
	  $(HANDOFF_STA) -no_splash -exit flow/handoff/liberty_ports.tcl > $(@D)/sta.log 2>&1 \
	  || (tail -30 $(@D)/sta.log; exit 1)

# A timing view's port slacks must lie within this of the layout's. A view holds no bound that
# ignores clock latency on a path that ends inside it, so the asynchronous reset inputs are
# compared on hold alone.
HANDOFF_PORT_TOLERANCE ?= 0.030
HANDOFF_PORT_EXEMPT = rst_n:setup reg_rst_n:setup

# The lane's timing views against the routed lane under the same resolved constraints
$(HANDOFF_CHECKS)/lane_liberty.%/compare.rpt: \
  $(HANDOFF)/mud_lane/mud_lane_$$(call handoff_view,$$(call handoff_part,$$*,1),$$(call handoff_part,$$*,2)).lib \
  $(HANDOFF_CHECKS)/mud_lane.$$*/sdc.rpt flow/handoff/liberty_ports.tcl flow/handoff/wrapper.py flow/handoff/compare_ports.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/wrapper.py --lib $< --cell mud_lane --out $(@D)/mud_lane_wrapper.v
	HANDOFF_CELL=mud_lane HANDOFF_CELLS=$(HANDOFF_KIT)/lib/$(HANDOFF_CELLS_$(call handoff_part,$*,2)).lib \
	  HANDOFF_LIB=$(abspath $<) HANDOFF_WRAPPER=$(abspath $(@D))/mud_lane_wrapper.v \
	  HANDOFF_SDC=$(abspath $(HANDOFF)/mud_lane/mud_lane.$*.sdc) HANDOFF_OUT=$(abspath $(@D))/ports.tsv \
	  $(HANDOFF_STA) -no_splash -exit flow/handoff/liberty_ports.tcl > $(@D)/sta.log 2>&1 \
	  || (tail -30 $(@D)/sta.log; exit 1)
	$(PYTHON) flow/handoff/compare_ports.py --name lane.$* --liberty $(@D)/ports.tsv \
	  --flat $(HANDOFF_CHECKS)/mud_lane.$*/resolved.tsv --tolerance $(HANDOFF_PORT_TOLERANCE) \
	  --sdc $(HANDOFF)/mud_lane/mud_lane.$*.sdc --exempt $(HANDOFF_PORT_EXEMPT) --out $@ || test -s $@

# The top's timing views against flat timing of the same constraints
.PRECIOUS: $(HANDOFF_CHECKS)/liberty.%/ports.tsv $(HANDOFF_CHECKS)/flat.%/ports.tsv

$(HANDOFF_CHECKS)/liberty.%/compare.rpt: $(HANDOFF_CHECKS)/liberty.%/ports.tsv $(HANDOFF_CHECKS)/flat.%/ports.tsv \
  flow/handoff/compare_ports.py
	rm -f $@
	$(PYTHON) flow/handoff/compare_ports.py --name $* --liberty $< --flat $(word 2,$^) \
	  --tolerance $(HANDOFF_PORT_TOLERANCE) --sdc $(HANDOFF)/mud_top/mud_top.$*.sdc \
	  --exempt $(HANDOFF_PORT_EXEMPT) --out $@ || test -s $@

# Layout tool: both abstracts and every timing view, the lane's pins on its bottom edge and
# the top's on the edges of its L
HANDOFF_LIBRARIES = $(foreach view,$(HANDOFF_LANE_VIEW_NAMES),$(HANDOFF)/mud_lane/mud_lane_$(view).lib \
  $(HANDOFF)/mud_top/mud_top_$(view).lib)
HANDOFF_KIT_LEFS = $(HANDOFF_KIT)/lef/sg13g2_tech.lef $(HANDOFF_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(HANDOFF_LANE_SRAMS) $(HANDOFF_TOP_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(sram).lef)

# $(call handoff_readback,LEFS,LIBS,MACROS,FOLDER) reads views into the layout tool and checks them
handoff_readback = mkdir -p $(4) && HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_LEFS="$(abspath $(1))" \
  HANDOFF_LIBS="$(abspath $(2))" HANDOFF_MACROS="$(3)" HANDOFF_OUT=$(abspath $(4))/readback.txt \
  $(call layout_script,flow/handoff/readback_layout.tcl,$(4)/readback.log) && \
  $(PYTHON) flow/handoff/check_abstract.py --readback $(4)/readback.txt --libraries $(words $(2)) --out $(4)/abstract.rpt

$(HANDOFF_CHECKS)/layout/abstract.rpt: $(HANDOFF)/mud_lane/mud_lane.lef $(HANDOFF)/mud_top/mud_top.lef $(HANDOFF_LIBRARIES) \
  flow/handoff/readback_layout.tcl flow/handoff/check_abstract.py
	rm -f $@
	$(call handoff_readback,$(HANDOFF)/mud_lane/mud_lane.lef $(HANDOFF)/mud_top/mud_top.lef,$(HANDOFF_LIBRARIES),mud_lane mud_top,$(@D)) \
	  || test -s $@

# GDS against the abstract
$(HANDOFF_CHECKS)/%/gds.rpt: $(HANDOFF)/$$*/$$*.gds $(HANDOFF)/$$*/$$*.lef flow/handoff/check_gds.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/check_gds.py --gds $< --lef $(word 2,$^) --cell $* \
	  --layer-map $(HANDOFF_KIT)/sg13g2.map --out $@ || test -s $@

# The top's merged GDS against its stream and each macro's own GDS, cell by cell
HANDOFF_MERGE_SOURCES = --stream $(HANDOFF_TOP_RESULTS)/6_1_merged.gds --cell mud_top --block mud_lane \
  $(foreach sram,$(HANDOFF_TOP_SRAMS),--macro $(sram)=$(HANDOFF_SRAM_DIR)/gds/$(sram).gds)

$(HANDOFF_CHECKS)/mud_top/merge.rpt: $(HANDOFF)/mud_top/mud_top.gds $(HANDOFF)/mud_lane/mud_lane.gds \
  $(HANDOFF_TOP_RESULTS)/6_1_merged.gds flow/handoff/check_merge.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/check_merge.py --gds $< --macro mud_lane=$(word 2,$^) $(HANDOFF_MERGE_SOURCES) \
	  --out $@ || test -s $@

# Flat timing report of the flows, both modes at the slow and fast corners
$(HANDOFF)/flat/flat_timing.rpt: $(HANDOFF_FLAT)/flat_timing.rpt
	mkdir -p $(@D)
	cp $< $@
	for summary in $(HANDOFF_FLAT)/*/summary.rpt; do \
	  view=$$(basename $$(dirname $$summary)); mkdir -p $(@D)/$$view && cp $(HANDOFF_FLAT)/$$view/*.rpt $(@D)/$$view/; done

# Pin map of both levels with each pin's clock and budget, and the lanes' budgets against flat timing
HANDOFF_BUDGETS = $(foreach level,mud_lane mud_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level).$(mode).slow/sdc.rpt))

$(HANDOFF)/pin_map.csv: $(HANDOFF)/mud_lane/mud_lane.lef $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_BUDGETS) scripts/pin_map.py
	$(PYTHON) scripts/pin_map.py --lane-lef $< --top-def $(HANDOFF_TOP_RESULTS)/6_final.def \
	  --budgets $(foreach report,$(HANDOFF_BUDGETS),$(dir $(report))budgets.tsv) --out $@

$(HANDOFF)/lane_budgets.csv: $(HANDOFF_CHECKS)/flat.func.slow/ports.tsv $(HANDOFF_CHECKS)/flat.func.fast/ports.tsv \
  $(HANDOFF_CHECKS)/mud_lane.func.slow/sdc.rpt flow/handoff/lane_budgets.py
	$(PYTHON) flow/handoff/lane_budgets.py --budgets $(HANDOFF_CHECKS)/mud_lane.func.slow/budgets.tsv \
	  --setup $(HANDOFF_CHECKS)/flat.func.slow/lane_groups.tsv --hold $(HANDOFF_CHECKS)/flat.func.fast/lane_groups.tsv --out $@

# Everything, then one verdict over every read-back. Each check writes its report with PASS or
# FAIL, and fails its own step only where it could not run.
HANDOFF_REPORTS = $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_CHECKS)/$(stem)/sdc.rpt) \
  $(foreach stem,$(HANDOFF_FLAT_STEMS),$(HANDOFF_CHECKS)/liberty.$(stem)/compare.rpt \
  $(HANDOFF_CHECKS)/lane_liberty.$(stem)/compare.rpt) \
  $(HANDOFF_CHECKS)/layout/abstract.rpt $(HANDOFF_CHECKS)/mud_lane/gds.rpt $(HANDOFF_CHECKS)/mud_top/gds.rpt \
  $(HANDOFF_CHECKS)/mud_top/merge.rpt

# Every grade's views, each in the grade's own build folder, and the lane-enable ECO's in its own
handoff:
	$(MAKE) --no-print-directory GRADE=1bin grade-handoff
	$(MAKE) --no-print-directory GRADE=wide grade-handoff
	$(MAKE) --no-print-directory GRADE=wide ECO=lane_enable grade-handoff
	$(MAKE) --no-print-directory GRADE=fast grade-handoff

grade-handoff: $(foreach level,mud_lane mud_top,$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).gds \
  $(HANDOFF)/$(level)/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc)) $(HANDOFF_LIBRARIES) \
  $(HANDOFF)/flat/flat_timing.rpt $(HANDOFF)/pin_map.csv $(HANDOFF)/lane_budgets.csv $(HANDOFF_REPORTS)
	cat $(HANDOFF_REPORTS) > $(HANDOFF)/readback.rpt
	@grep -E ': (PASS|FAIL)$$' $(HANDOFF)/readback.rpt
	@awk '/: FAIL$$/ { print "failed: " $$0; show = 1; next } /^[^ ]/ { show = 0 } show' $(HANDOFF)/readback.rpt
	@! grep -qE ': FAIL$$' $(HANDOFF)/readback.rpt
	@echo "hand-off views in $(HANDOFF), read-back in $(HANDOFF)/readback.rpt"

# The abstract check on a lane abstract with a pin in the middle of the block must fail, and so
# must the GDS check on the lane's GDS with one Metal1 shape below its bottom edge, and the merge
# check on the top's GDS with the Metal2 of one via cell that the lanes and the top share widened.
# The merge itself, given a lane GDS whose via cell of a top name has another shape, must give
# that cell a name of its own and pass the merge check.
handoff-bad: $(HANDOFF)/mud_lane/mud_lane.gds $(HANDOFF)/mud_lane/mud_lane.lef flow/handoff/stray_shape.py \
  flow/handoff/check_gds.py $(HANDOFF)/mud_top/mud_top.gds $(HANDOFF_TOP_RESULTS)/6_1_merged.gds \
  flow/handoff/check_merge.py flow/handoff/doctored_via.py flow/mud_top/merge_macros.py flow/mud_top/pin_shapes.py
	! ( $(call handoff_readback,tests/cases/handoff_bad_lane.lef,,mud_lane,$(HANDOFF_CHECKS)/bad) )
	@echo "handoff-bad: the abstract with a pin off its edge was refused"
	mkdir -p $(HANDOFF_CHECKS)/bad
	$(PYTHON) flow/handoff/stray_shape.py --gds $< --cell mud_lane --out $(HANDOFF_CHECKS)/bad/mud_lane_stray.gds
	! $(PYTHON) flow/handoff/check_gds.py --gds $(HANDOFF_CHECKS)/bad/mud_lane_stray.gds --lef $(word 2,$^) \
	  --cell mud_lane --layer-map $(HANDOFF_KIT)/sg13g2.map --out $(HANDOFF_CHECKS)/bad/gds.rpt
	grep -q "^  layer 8/0: 1 shapes of 0.8 um2 and 0 labels outside" $(HANDOFF_CHECKS)/bad/gds.rpt
	@echo "handoff-bad: the GDS with a shape outside its outline was refused"
	$(PYTHON) flow/handoff/doctored_via.py --gds $(HANDOFF)/mud_top/mud_top.gds \
	  --names-from $(HANDOFF_TOP_RESULTS)/6_1_merged.gds $< --out $(HANDOFF_CHECKS)/bad/mud_top_via.gds \
	  | tee $(HANDOFF_CHECKS)/bad/mud_top_via.log
	! $(PYTHON) flow/handoff/check_merge.py --gds $(HANDOFF_CHECKS)/bad/mud_top_via.gds --macro mud_lane=$< \
	  $(HANDOFF_MERGE_SOURCES) --out $(HANDOFF_CHECKS)/bad/merge.rpt
	via=$$(sed -n 's/.*: \(VIA_[^ ]*\) has its Metal2 widened.*/\1/p' $(HANDOFF_CHECKS)/bad/mud_top_via.log); \
	  grep -q "^  mud_lane/$$via: layer 10/0: 1 shapes more and 1 fewer" $(HANDOFF_CHECKS)/bad/merge.rpt && \
	  grep -q "^  mud_top/$$via: layer 10/0: 1 shapes more and 1 fewer" $(HANDOFF_CHECKS)/bad/merge.rpt
	@echo "handoff-bad: the merged GDS with a changed via cell was refused"
	$(PYTHON) flow/handoff/doctored_via.py --gds $< --names-from $(HANDOFF_TOP_RESULTS)/6_1_merged.gds \
	  --out $(HANDOFF_CHECKS)/bad/mud_lane_via.gds | tee $(HANDOFF_CHECKS)/bad/mud_lane_via.log
	$(PYTHON) flow/mud_top/merge_macros.py $(HANDOFF_TOP_RESULTS)/6_1_merged.gds $(HANDOFF_CHECKS)/bad/merged_via.gds \
	  mud_lane=$(HANDOFF_CHECKS)/bad/mud_lane_via.gds \
	  $(foreach sram,$(HANDOFF_TOP_SRAMS),$(sram)=$(HANDOFF_SRAM_DIR)/gds/$(sram).gds) > $(HANDOFF_CHECKS)/bad/merged_via.log
	via=$$(sed -n 's/.*: \(VIA_[^ ]*\) has its Metal2 widened.*/\1/p' $(HANDOFF_CHECKS)/bad/mud_lane_via.log); \
	  grep "^merge: mud_lane: $$via differs from the top's cell of its name, copied as mud_lane__$$via$$" \
	  $(HANDOFF_CHECKS)/bad/merged_via.log
	$(PYTHON) flow/mud_top/pin_shapes.py $(HANDOFF_CHECKS)/bad/merged_via.gds $(HANDOFF_CHECKS)/bad/merged_via_pins.gds
	$(PYTHON) flow/handoff/check_merge.py --gds $(HANDOFF_CHECKS)/bad/merged_via_pins.gds \
	  --macro mud_lane=$(HANDOFF_CHECKS)/bad/mud_lane_via.gds $(HANDOFF_MERGE_SOURCES) --out $(HANDOFF_CHECKS)/bad/merged_via.rpt
	@echo "handoff-bad: the merge gave the lane's changed via cell a name of its own, and the merge check passed"
