# Flow checks and the whole sign-off, from the main Makefile
#
#   make lane-flow-check   the lane's last database and flow reports after routing
#   make top-flow-check    the same for the top, as far as its flow has gone
#   make flow-check-bad    must fail each check once on the reports in tests/cases/flow_bad
#   make signoff           every grade, each level rebuilt to GDS from an empty build folder, the
#                          sign-off command on each, then the project's own checks;
#                          SIGNOFF_ARGS=--record writes the figures of every run to runs/signoff.csv
#                          The wide grade's part goes on with the lane-enable ECO (make eco-signoff).
#   make grade-signoff     the same for one grade (GRADE=1bin, wide or fast)
#   make top-full-drc      the top's drc with the kit's extra rules, on the layout in build/,
#                          outside the release sign-off (over an hour)
#   make top-window-drc    the kit's main deck on the merged GDS round each Metal2 marker that
#                          sign-off's drc of the top lists inside the lanes, after make signoff;
#                          it must also fail on sign-off's own copy of the GDS
#   make lane-strict-antenna, top-strict-antenna
#                          the kit's antenna deck, with a diode counted only where it is joined,
#                          on each level's GDS (the top's with the lanes merged)
#   make strict-antenna-bad  the strict deck must flag a net whose diode only Metal2 joins
#   make package-check     the wide and 150 MHz grades' packages match the 1-bin one but for BINS_PER_CYCLE
#   make package-check-bad must see the check fail on a wide package with one other constant changed
#   make release-miss-bad  must see the release-miss check fail on a failed item that is not listed

ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LANE_RESULTS
include flow/mud_lane/mud_lane.mk
endif
ifndef TOP_RESULTS
include flow/mud_top/mud_top.mk
endif
ifeq ($(filter flow/flat/flat.mk,$(MAKEFILE_LIST)),)
include flow/flat/flat.mk
endif
ifndef SCAN_BUILD
include tests/scan/scan.mk
endif

FLOWCHECK_BUILD = $(BUILD_ROOT)/flowcheck
FLOWCHECK_THREADS ?= 4
FLOWCHECK_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOWCHECK = $(PYTHON) scripts/check_flow.py
flowcheck_modes = $(patsubst $(CONSTRAINTS_DIR)/$(1).%.sdc,%,$(wildcard $(CONSTRAINTS_DIR)/$(1).*.sdc))

.PHONY: lane-flow-check top-flow-check flow-check-bad signoff grade-signoff signoff-checks \
  signoff-build lane-signoff top-signoff top-full-drc \
  top-window-drc lane-strict-antenna top-strict-antenna strict-antenna-bad package-check package-check-bad \
  release-miss-bad

lane-flow-check top-flow-check: LAYOUT_THREADS = $(FLOWCHECK_THREADS)

# $(call flow_check,DESIGN,BUILD,LEVEL): layout and timing sessions on the level's last database,
# then the check. A session that fails leaves its report missing, and the check then fails on that.
define flow_check
rm -rf $(FLOWCHECK_BUILD)/$(1)
mkdir -p $(FLOWCHECK_BUILD)/$(1)/layout $(foreach mode,$(call flowcheck_modes,$(1)),$(FLOWCHECK_BUILD)/$(1)/$(mode))
-FLOWCHECK_DB=$$($(FLOWCHECK) $(1) $(2) --print database) \
  FLOWCHECK_LIBS="$$($(FLOWCHECK) $(1) $(2) --print libraries)" \
  FLOWCHECK_OUT=$(abspath $(FLOWCHECK_BUILD)/$(1))/layout FLOWCHECK_RCX=$(FLOWCHECK_KIT)/rcx_patterns.rules \
  $(call layout_script,scripts/flow_layout.tcl,$(FLOWCHECK_BUILD)/$(1)/layout/session.log)
$(foreach mode,$(call flowcheck_modes,$(1)),$(call flow_check_mode,$(1),$(2),$(mode))
)$(FLOWCHECK) $(3) $(2) --design $(1) --reports $(FLOWCHECK_BUILD)/$(1) --pending signoff/pending
endef

define flow_check_mode
-FLOWCHECK_DB=$$($(FLOWCHECK) $(1) $(2) --print database) \
  FLOWCHECK_LIBS="$$($(FLOWCHECK) $(1) $(2) --print libraries --mode $(3))" \
  FLOWCHECK_SDC=$(abspath $(CONSTRAINTS_DIR)/$(1).$(3).sdc) FLOWCHECK_OUT=$(abspath $(FLOWCHECK_BUILD)/$(1))/$(3) \
  FLOWCHECK_SPEF=$(abspath $(FLOWCHECK_BUILD)/$(1))/layout/parasitics.spef FLOWCHECK_RC=$(FLOWCHECK_KIT)/setRC.tcl \
  $(call layout_script,scripts/flow_timing.tcl,$(FLOWCHECK_BUILD)/$(1)/$(3)/session.log)
endef

lane-flow-check:
	$(call flow_check,mud_lane,$(LANE_BUILD),$(LANE_NAME))

top-flow-check:
	$(call flow_check,mud_top,$(TOP_BUILD),$(TOP_NAME))

# Each check must fail on its own fault among the doctored reports
flow-check-bad:
	$(FLOWCHECK) mud_lane tests/cases/flow_bad/flow --reports tests/cases/flow_bad/reports \
	  --pending tests/cases/flow_bad/pending --expect-fail

# Whole sign-off
# The levels are rebuilt from clean build folders, the lane first because the top reads its views
# and GDS. The scan, flat timing and equivalence checks then read the routed databases.
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIGNOFF_JOBS ?= 8
LANE_SIGNOFF_OUT = $(GRADE_ROOT)/signoff/mud_lane
TOP_SIGNOFF_OUT = $(BUILD_ROOT)/signoff/mud_top
SIGNOFF_LANE_DB = $(LANE_RESULTS)/6_final.odb
SIGNOFF_TOP_DB = $(TOP_RESULTS)/6_final.odb
# The project's own checks come first, so that each grade runs them while the other holds the
# sign-off command
SIGNOFF_CHECKS = top-check lane-scan top-scan flat-timing reset4 \
  lane-equivalence top-equivalence lane-flow-check top-flow-check lane-sram-check top-sram-check \
  lane-signoff top-signoff

# The three grades side by side, the wide and 150 MHz grades' logs printed when all have ended.
# The sign-off command runs one level at a time, since each run takes most of the machine and
# every run writes runs/signoff.csv.
SIGNOFF_LOCK = build/signoff.lock

signoff:
	mkdir -p build
	( $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) GRADE=wide grade-signoff && \
	  $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) GRADE=wide eco-signoff ) > build/signoff-wide.log 2>&1 & \
	  wide_pid=$$!; \
	  $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) GRADE=fast grade-signoff > build/signoff-fast.log 2>&1 & \
	  fast_pid=$$!; \
	  $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) GRADE=1bin grade-signoff; onebin=$$?; \
	  wait $$wide_pid; wide=$$?; wait $$fast_pid; fast=$$?; \
	  echo "== wide grade, from build/signoff-wide.log"; cat build/signoff-wide.log; \
	  echo "== 150 MHz grade, from build/signoff-fast.log"; cat build/signoff-fast.log; \
	  [ $$onebin -eq 0 ] && [ $$wide -eq 0 ] && [ $$fast -eq 0 ]

grade-signoff:
	$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) lane-clean top-clean
	rm -rf $(LANE_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) $(FLOWCHECK_BUILD)
	$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) signoff-build
	SCAN_LANE_DB=$(SIGNOFF_LANE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB) \
	  FLAT_LANE_DB=$(SIGNOFF_LANE_DB) FLAT_TOP_DB=$(SIGNOFF_TOP_DB) FLAT_CLOCKS=propagated \
	  LANE_EQUIV_DB=$(SIGNOFF_LANE_DB) TOP_EQUIV_DB=$(SIGNOFF_TOP_DB) \
	  scripts/run_checks.sh $(SIGNOFF_CHECKS)

# A list of checks on the databases that the caller names
signoff-checks:
	scripts/run_checks.sh $(SIGNOFF_CHECK_LIST)

signoff-build:
	$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) lane-synth lane-floorplan lane-place lane-report lane-cts lane-grt \
	  lane-route lane-final lane-views
	$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) top-synth top-floorplan top-place top-report top-cts top-grt top-route \
	  top-final

# The wide and 150 MHz grades' levels, the ECO'd top among them, are judged at the release bars. The 1-bin
# grade's are not, since its listed misses would fail a release run. A release run compares its
# figures with runs/signoff.csv instead of writing them, so it never gets --record. Where it fails
# only on misses that signoff/pending lists as release:LEVEL:CHECK rows, its report is kept in
# OUT-release and the level's run without the release bars stands.
SIGNOFF_RELEASE = $(if $(filter wide fast,$(GRADE)),--release)

# $(call signoff_level,NAME,OUT)
define signoff_level
mkdir -p build
rm -rf $(2)-release
flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_RELEASE) \
  $(if $(SIGNOFF_RELEASE),$(filter-out --record,$(SIGNOFF_ARGS)),$(SIGNOFF_ARGS)) \
  $(if $(SIGNOFF_RELEASE),|| { $(PYTHON) scripts/release_miss.py $(2)/report.json $(1) && mv $(2) $(2)-release && \
  flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_ARGS); })
endef

lane-signoff:
	$(call signoff_level,$(LANE_NAME),$(LANE_SIGNOFF_OUT))

top-signoff:
	$(call signoff_level,$(TOP_NAME),$(TOP_SIGNOFF_OUT))

# The release-miss check must fail where a failed item is not listed
release-miss-bad:
	$(PYTHON) scripts/release_miss.py tests/cases/release_miss/listed.json mud_lane_wide \
	  --pending tests/cases/release_miss/pending
	! $(PYTHON) scripts/release_miss.py tests/cases/release_miss/unlisted.json mud_lane_wide \
	  --pending tests/cases/release_miss/pending
	! $(PYTHON) scripts/release_miss.py tests/cases/release_miss/listed.json mud_top_wide \
	  --pending tests/cases/release_miss/pending
	@echo "release-miss-bad: the check failed on both unlisted misses, as it must"

TOP_FULL_DRC_OUT ?= $(BUILD_ROOT)/signoff-top-full-drc

top-full-drc:
	$(SIGNOFF) run signoff/$(TOP_NAME).toml -D decks=full_decks --only drc -j $(SIGNOFF_JOBS) --out $(TOP_FULL_DRC_OUT)

# Sign-off reads each lane of the top as a black box that keeps some of the lane's own wires by
# its edge and none of its via cells, so the router's 5 nm patches between a via and a wire stand
# alone there and break M2.a and M2.b. The delivered GDS is checked round each such marker.
WINDOW_DRC = $(BUILD_ROOT)/checks/window_drc
WINDOW_DRC_ARGS = --cell mud_top --markers $(TOP_SIGNOFF_OUT)/drc/back.lyrdb --rules M2.a M2.b \
  --deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc --threads 4

top-window-drc: $(TOP_RESULTS)/6_final.gds flow/handoff/window_drc.py
	$(PYTHON) flow/handoff/window_drc.py --gds $< $(WINDOW_DRC_ARGS) --work $(WINDOW_DRC)/merged \
	  --out $(WINDOW_DRC)/merged.rpt
	! $(PYTHON) flow/handoff/window_drc.py --gds $(TOP_SIGNOFF_OUT)/drc/checked.gds $(WINDOW_DRC_ARGS) \
	  --work $(WINDOW_DRC)/checked --out $(WINDOW_DRC)/checked.rpt
	grep -q "inside the windows: FAIL" $(WINDOW_DRC)/checked.rpt
	@echo "top-window-drc: the merged GDS passes round the markers, and sign-off's copy fails there"

# Strict antenna deck on each level's GDS, outside sign-off
STRICT_ANTENNA = $(BUILD_ROOT)/checks/strict_antenna
STRICT_ANTENNA_ARGS = --kit-deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc --threads 4

lane-strict-antenna: $(LANE_RESULTS)/6_final.gds scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --gds $< --cell mud_lane $(STRICT_ANTENNA_ARGS) \
	  --work $(STRICT_ANTENNA)/mud_lane --out $(STRICT_ANTENNA)/mud_lane.rpt

top-strict-antenna: $(TOP_RESULTS)/6_final.gds scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --gds $< --cell mud_top $(STRICT_ANTENNA_ARGS) \
	  --work $(STRICT_ANTENNA)/mud_top --out $(STRICT_ANTENNA)/mud_top.rpt

strict-antenna-bad: scripts/strict_antenna.py scripts/antenna_case.py
	mkdir -p $(STRICT_ANTENNA)/bad
	$(PYTHON) scripts/antenna_case.py --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --out $(STRICT_ANTENNA)/bad/antenna_case.gds
	! $(PYTHON) scripts/strict_antenna.py --gds $(STRICT_ANTENNA)/bad/antenna_case.gds --cell ANTENNA_CASE \
	  $(STRICT_ANTENNA_ARGS) --work $(STRICT_ANTENNA)/bad --out $(STRICT_ANTENNA)/bad/antenna_case.rpt
	grep -q "^  Ant.b_Metal1: 4 markers" $(STRICT_ANTENNA)/bad/antenna_case.rpt
	@echo "strict-antenna-bad: both nets flagged, the one whose diode only Metal2 joins too"

# Packages of the two grades
PACKAGECHECK = $(PYTHON) scripts/check_packages.py
PACKAGECHECK_BUILD = $(BUILD_ROOT)/packagecheck

package-check:
	$(PACKAGECHECK) rtl/mud_pkg.sv rtl/mud_pkg_wide.sv
	$(PACKAGECHECK) rtl/mud_pkg.sv rtl/mud_pkg_fast.sv

# The doctored copy changes TOP_SCAN_CHAINS, and the check must name its line
package-check-bad:
	mkdir -p $(PACKAGECHECK_BUILD)
	$(PACKAGECHECK) rtl/mud_pkg.sv tests/cases/mud_pkg_wide_bad.sv > $(PACKAGECHECK_BUILD)/bad.log; \
	  status=$$?; cat $(PACKAGECHECK_BUILD)/bad.log; [ $$status -eq 1 ]
	grep -q "^FAIL tests/cases/mud_pkg_wide_bad.sv line 11: .*TOP_SCAN_CHAINS" $(PACKAGECHECK_BUILD)/bad.log
	@echo "package-check-bad: the check failed on the doctored wide package, as it must"
