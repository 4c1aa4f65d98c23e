# Chickadee-MUD build
#
#   make test        the checks that CI runs on every landing
#   make place       both levels through placement
#   make signoff     every level through the whole sign-off
#   make handoff     the hand-off views and the pin map

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/mud_lane/mud_lane.mk
include flow/mud_top/mud_top.mk
include tools/equivalence.mk
include tools/reset4.mk
include scripts/checks.mk

.PHONY: all test model-test cases lane-test lane-bench top-bench place route early docs-check handoff

all: place

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) -m model.cases

# Lane unit test against the model
lane-test:
	tests/lane/run_lane_tests.sh

# Testbench, coverage and mutants on the RTL, through the sign-off command
lane-bench:
	$(SIGNOFF) run signoff/mud_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench-lane

top-bench:
	$(SIGNOFF) run signoff/mud_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench-top

# Layout through placement and through routing
place: lane-place top-place

route: lane-final lane-views top-final

early: lane-early top-early

# Documents render without errors
docs-check:
	$(PYTHON) -c 'import docutils.core, sys; [docutils.core.publish_string(open(f).read(), writer_name="null", settings_overrides={"report_level": 2, "halt_level": 2}) for f in sys.argv[1:]]; print("documents render")' doc/*.rst

CHECKS = docs-check model-test lane-test top-bench lane-bench \
  lane-place lane-report lane-early lane-final lane-views lane-flow-check \
  top-place top-report top-early top-check top-final top-flow-check flow-check-bad \
  lane-equivalence top-equivalence reset4 reset4-netlist lane-scan lane-scan-bad top-scan flat-timing \
  top-check-bad handoff

# The equivalence, scan and flat timing checks read each level's routed database
ROUTED_DATABASES = LANE_EQUIV_DB=$(SIGNOFF_LANE_DB) TOP_EQUIV_DB=$(SIGNOFF_TOP_DB) \
  SCAN_LANE_DB=$(SIGNOFF_LANE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB) \
  FLAT_LANE_DB=$(SIGNOFF_LANE_DB) FLAT_TOP_DB=$(SIGNOFF_TOP_DB) FLAT_CLOCKS=propagated \
  FLAT_LANE_SPEF=$(LANE_RESULTS)/6_final.spef FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  FLAT_PARASITICS="extracted from each level's routed database by the flow's final report"

test:
	$(ROUTED_DATABASES) scripts/run_checks.sh $(CHECKS)

# Hand-off views: the lane's abstract, GDS, timing views, netlist, parasitics and
# constraints, the top's GDS, netlist, parasitics and constraints, and the pin map
HANDOFF = build/handoff

handoff: lane-final lane-views top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mud_lane $(HANDOFF)/mud_top
	cp $(LANE_BUILD)/views/*.lef $(LANE_BUILD)/views/*.lib $(HANDOFF)/mud_lane/
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/mud_lane/mud_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/mud_lane/mud_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/mud_lane/mud_lane.spef
	cp constraints/mud_lane.func.sdc constraints/mud_lane.shift.sdc $(HANDOFF)/mud_lane/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/mud_top/mud_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/mud_top/mud_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/mud_top/mud_top.spef
	cp constraints/mud_top.func.sdc constraints/mud_top.shift.sdc $(HANDOFF)/mud_top/
	$(PYTHON) scripts/pin_map.py --lane-lef $(LANE_BUILD)/views/mud_lane.lef \
	  --top-def $(TOP_RESULTS)/6_final.def --out $(HANDOFF)/pin_map.csv
	@echo "hand-off views in $(HANDOFF)"
