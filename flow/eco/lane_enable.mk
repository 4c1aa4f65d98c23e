# Lane-enable ECO on the wide grade's routed top, from the main Makefile
#
#   make eco-sources   the RTL, the testbench and the four-state reset test with the patches of
#                      eco/lane_enable/ applied, in a copy
#   make eco-final     the ECO on the frozen routed top, to the final database and GDS
#   make eco-bench     the patched testbench on the patched RTL, through the sign-off command
#   make eco-bench-frozen  the patched testbench must fail on the frozen RTL
#   make eco-except    writes signoff/mud_top_wide_eco.frozen.toml from the ECO stage's list
#   make eco-test      the ECO's checks in CI, after the wide grade's top is routed
#   make eco-signoff   the ECO from its frozen top, its whole sign-off and the project's checks
#
# Every other target of the top runs on the ECO'd top with GRADE=wide ECO=lane_enable, for
# example make GRADE=wide ECO=lane_enable top-scan.

ECO_ROOT = build/wide/mud_top_eco
ECO_SOURCES = $(ECO_ROOT)/src
ECO_FROZEN = build/wide/mud_top
ECO_MAKE = $(MAKE) --no-print-directory GRADE=wide ECO=lane_enable

.PHONY: eco-patch-port eco-sources eco-final eco-bench eco-bench-frozen eco-except eco-except-check eco-test eco-signoff eco-bench-ci

eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(PATCHED_INPUTS)
	$(call apply_patches,$(ECO_SOURCES))

$(ECO_SOURCES)/rtl/%.sv $(ECO_SOURCES)/tb/%.sv $(ECO_SOURCES)/tests/reset4/%.sv: $(ECO_SOURCES)/applied ;

eco-final: $(ECO_SOURCES)/applied
	$(ECO_MAKE) top-final

eco-bench: $(ECO_SOURCES)/applied
	$(SIGNOFF) run signoff/mud_top_wide_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_ROOT)/signoff-bench-top

# CI runs the bench alone; coverage and mutants of the ECO run in make signoff
eco-bench-ci: $(ECO_SOURCES)/applied
	$(SIGNOFF) run signoff/mud_top_wide_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(ECO_ROOT)/signoff-bench-ci

# The patched testbench must fail on the frozen RTL
eco-bench-frozen: $(ECO_SOURCES)/applied
	! SOURCES=frozen TESTS=lane_enable tests/eco/lane_enable_bench.sh
	grep -m1 'BENCH FAIL' $(ECO_ROOT)/bench-frozen/lane_enable.log
	@echo "eco-bench-frozen: the lane_enable run failed on the frozen RTL, as it must"

# The ECO's checks in CI, on the wide grade's routed top that the checks before them built
ECO_CHECKS = eco-sources eco-bench-ci eco-bench-frozen top-final eco-except-check top-check top-flow-check top-sram-check \
  top-equivalence

eco-test:
	$(ECO_MAKE) grade-test GRADE_CHECKS="$(ECO_CHECKS)"

# The ECO from the frozen top that make signoff has just rebuilt, then the project's checks and
# the sign-off command, which waits for the lock like every level's run
ECO_SIGNOFF_CHECKS = eco-sources top-check top-scan flat-timing reset4 top-equivalence top-flow-check \
  top-sram-check eco-except-check top-signoff

eco-signoff:
	rm -rf $(ECO_ROOT)/mud_top $(ECO_ROOT)/signoff $(ECO_ROOT)/flowcheck
	$(ECO_MAKE) eco-final
	$(ECO_MAKE) SCAN_LANE_DB=$(LANE_RESULTS)/6_final.odb SCAN_TOP_DB=$(ECO_ROOT)/mud_top/results/6_final.odb \
	  FLAT_LANE_DB=$(LANE_RESULTS)/6_final.odb FLAT_TOP_DB=$(ECO_ROOT)/mud_top/results/6_final.odb FLAT_CLOCKS=propagated \
	  TOP_EQUIV_DB=$(ECO_ROOT)/mud_top/results/6_final.odb \
	  signoff-checks SIGNOFF_CHECK_LIST="$(ECO_SIGNOFF_CHECKS)"

# The patch must read a register's value ahead of its output port's buffer, never from the
# port's own net, even where the buffer stands nearer than the register (tests/cases/eco_port)
ECO_PORT_CASE = tests/cases/eco_port

eco-patch-port:
	mkdir -p build/eco_port
	$(PYTHON) flow/eco/patch_netlist.py --routed $(ECO_PORT_CASE)/routed.v --def $(ECO_PORT_CASE)/routed.def \
	  --new $(ECO_PORT_CASE)/new.v --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out build/eco_port/patch.txt > build/eco_port/patch.log 2>&1 || (tail -20 build/eco_port/patch.log; exit 1)
	grep -qx 'pin eco_cell_1 B old:q_r' build/eco_port/patch.txt
	! grep -E ' old:(y|z)$$' build/eco_port/patch.txt
	@echo "eco-patch-port: the new gate reads q_r, ahead of the port buffer of y"

# Picture of the ECO's changes on the frozen routed top: new cells, removed cells and every net
# whose wiring changed
ECO_PICTURE_LEFS = $(TOP_CHECK_LEFS) build/wide/mud_lane/views/mud_lane.lef

runs/mud_top_wide_eco_changes.png: $(ECO_FROZEN)/results/6_final.def $(ECO_ROOT)/mud_top/results/6_final.def \
  flow/eco/draw_changes.py
	$(PYTHON) flow/eco/draw_changes.py $(word 1,$^) $(word 2,$^) $@ --lef $(ECO_PICTURE_LEFS) --width $(PICTURE_WIDTH)

ifeq ($(ECO),lane_enable)

pictures: runs/mud_top_wide_eco_changes.png

reset4 reset4-netlist: $(ECO_SOURCES)/applied

# Patch of the frozen routed netlist: the changed registers' fan-in cones of the new netlist,
# with the synthesized netlist of the patched RTL from the top's own synthesis step
ECO_PATCH_LIBS = $(TOP_SYNTH_LIBS)

$(TOP_BUILD)/patch/patch.txt: $(TOP_BUILD)/synth/mud_top.v $(ECO_FROZEN)/results/6_final.odb flow/eco/patch_netlist.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/patch_netlist.py --routed $(ECO_FROZEN)/results/6_final.v \
	  --def $(ECO_FROZEN)/results/6_final.def --new $< --lib $(ECO_PATCH_LIBS) \
	  --check u_regs. u_dispatch. --prefix eco_ --out $@ > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)
	grep '^patch:' $(@D)/patch.log

# The ECO stage on a copy of the frozen routed database. The new flops take a leaf buffer of
# their own, since the tree's leaves near them are full at the fanout limit of 8. They join the
# clk chain among 16 to 21 that they lengthen least.
ECO_CLOCK_FANOUT = 8
ECO_SCAN_CHAINS = 16 17 18 19 20 21

# Setup margin of the ECO's timing repair. It repairs on global-route wires, and the paths into
# the dispatcher's new flops lost up to 0.2 ns more once routed and timed with sign-off's derates.
ECO_SETUP_MARGIN = 0.3

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/patch/patch.txt flow/eco/eco.tcl $(ECO_FROZEN)/results/6_final.odb
	mkdir -p $(@D) $(TOP_BUILD)/reports
	cp $(ECO_FROZEN)/results/6_final.odb $(@D)/eco_start.odb
	cp $(ECO_FROZEN)/results/6_final.sdc $(@D)/eco_start.sdc
	rm -f $@
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $<) ECO_PREFIX=eco_ ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_CLOCK_FANOUT=$(ECO_CLOCK_FANOUT) ECO_SCAN_CHAINS="$(ECO_SCAN_CHAINS)" \
	  ECO_REPORT=$(abspath $(TOP_BUILD))/reports/eco.txt ECO_EXCEPT=$(abspath $(TOP_BUILD))/reports/frozen_except.txt
	test -f $@ || (tail -20 $(TOP_BUILD)/logs/5_eco.log; exit 1)
	cp $(@D)/eco_start.sdc $(@D)/5_route.sdc
	cat $(TOP_BUILD)/reports/eco.txt

# The floorplan check reads the ECO'd top's final DEF, since the ECO has no placement stage
$(TOP_BUILD)/placed/mud_top.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

# Exceptions of the frozen check, from the names that the ECO stage lists
eco-except: $(TOP_RESULTS)/5_route.odb
	$(PYTHON) flow/eco/frozen_except.py $(TOP_BUILD)/reports/frozen_except.txt --out signoff/mud_top_wide_eco.frozen.toml

# The committed exceptions must be those of the ECO just run, or sign-off's frozen check fails
eco-except-check: $(TOP_RESULTS)/5_route.odb
	$(PYTHON) flow/eco/frozen_except.py $(TOP_BUILD)/reports/frozen_except.txt --out $(TOP_BUILD)/reports/frozen.toml
	diff signoff/mud_top_wide_eco.frozen.toml $(TOP_BUILD)/reports/frozen.toml
	@echo "eco-except-check: the committed exceptions are those of this ECO"

endif
