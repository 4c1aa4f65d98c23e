# Chickadee-MUD build
#
#   make test        the checks that CI runs on every landing
#   make place       both levels through placement
#   make signoff     every level of both grades through the whole sign-off
#   make handoff     the hand-off views and the pin map of both grades
#   GRADE=wide       the wide grade, at 2 bins per cycle, for any other target
#   GRADE=fast       the 150 MHz grade of revision 2, for any other target

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include flow/common/grade.mk
include flow/common/sources.mk
include tools/tools.mk
include flow/mud_lane/mud_lane.mk
include flow/mud_top/mud_top.mk
include tools/equivalence.mk
include tools/reset4.mk
include scripts/checks.mk
include scripts/sram_check.mk
include scripts/handoff.mk
include scripts/pictures.mk
include flow/eco/lane_enable.mk
include tests/mutants/mutants.mk

.PHONY: all test wide-test fast-test grade-test model-test cases lane-test lane-bench top-bench place route early docs-check \
  handoff

all: place

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) -m model.cases

# Lane unit test against the model
lane-test:
	LANE_BUILD=$(BUILD_ROOT)/lane_rtl tests/lane/run_lane_tests.sh $(if $(filter wide fast,$(GRADE)),2)

# Testbench, coverage and mutants on the RTL, through the sign-off command
lane-bench:
	$(SIGNOFF) run signoff/$(LANE_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff-bench-lane

top-bench:
	$(SIGNOFF) run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff-bench-top

# Layout through placement and through routing
place: lane-place top-place

route: lane-final lane-views top-final

early: lane-early top-early

# Documents render without errors
docs-check:
	$(PYTHON) -c 'import docutils.core, sys; [docutils.core.publish_string(open(f).read(), writer_name="null", settings_overrides={"report_level": 2, "halt_level": 2}) for f in sys.argv[1:]]; print("documents render")' doc/*.rst

CHECKS = +wide-test +fast-test docs-check package-check package-check-bad model-test lane-test top-bench lane-bench \
  lane-place lane-report lane-early lane-final +lane-strict-antenna lane-views lane-flow-check \
  top-place top-report top-early top-check top-final top-flow-check flow-check-bad \
  lane-sram-check top-sram-check sram-check-bad \
  lane-equivalence top-equivalence reset4 reset4-netlist lane-scan lane-scan-bad top-scan flat-timing \
  top-check-bad grade-handoff handoff-bad strict-antenna-bad release-miss-bad eco-patch-port

# The equivalence, scan and flat timing checks read each level's routed database
ROUTED_DATABASES = LANE_EQUIV_DB=$(SIGNOFF_LANE_DB) TOP_EQUIV_DB=$(SIGNOFF_TOP_DB) \
  SCAN_LANE_DB=$(SIGNOFF_LANE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB) \
  FLAT_LANE_DB=$(SIGNOFF_LANE_DB) FLAT_TOP_DB=$(SIGNOFF_TOP_DB) FLAT_CLOCKS=propagated

test:
	$(ROUTED_DATABASES) scripts/run_checks.sh $(CHECKS)

# The wide grade's checks in CI, started beside the 1-bin grade's: its testbench, coverage and
# mutants, both levels through routing with the early sign-off, flow, floorplan and SRAM-read
# checks, equivalence, flat timing and its hand-off views, then the lane-enable ECO on its routed
# top (make eco-test). The rest of its checks run in make signoff.
WIDE_CHECKS = lane-test lane-bench top-bench lane-place lane-report lane-early lane-final lane-views lane-flow-check \
  top-place top-report top-early top-check top-final top-flow-check lane-sram-check top-sram-check \
  lane-equivalence top-equivalence flat-timing grade-handoff eco-test

wide-test:
	$(MAKE) --no-print-directory GRADE=wide grade-test GRADE_CHECKS="$(WIDE_CHECKS)"

# The 150 MHz grade's checks in CI, started beside the other two: its testbench, coverage and
# mutants, both levels through routing with the early sign-off, flow, floorplan, scan and
# SRAM-read checks, equivalence and flat timing. The lane unit test at 2 bins per cycle runs in
# the wide grade's checks, on the same lane RTL. The rest of its checks run in make signoff.
FAST_CHECKS = lane-bench top-bench lane-place lane-report lane-early lane-final lane-views lane-flow-check \
  top-place top-report top-early top-check top-final top-flow-check lane-sram-check top-sram-check \
  lane-equivalence top-equivalence flat-timing

fast-test:
	$(MAKE) --no-print-directory GRADE=fast grade-test GRADE_CHECKS="$(FAST_CHECKS)"

grade-test:
	$(ROUTED_DATABASES) scripts/run_checks.sh $(GRADE_CHECKS)

