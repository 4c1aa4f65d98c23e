# Chickadee-MUD

Chickadee-MUD is the four-lane chirp spread-spectrum multi-user demodulator bank of a
satellite IoT gateway, in IHP SG13G2 at 130 MHz. The window stager sends it symbol windows
of SF7 to SF10. Each window goes to one of four identical lanes, which dechirps it, takes
its FFT, finds up to four peaks with three-bin interpolation and cancels each one after it
has been matched to a user. The top level matches every peak to one of 64 users by its
residue modulo 16 bins, tracks each user's timing and frequency offsets, and delivers one
32-bit result word per peak through a result FIFO. Settings and user state are reached
through a request/acknowledge register port on its own clock. The lane `mud_lane` is
hardened once and placed four times under the L-shaped top `mud_top`. The block is built in
two grades from the same sources, the 1-bin grade (1 bin per cycle) and the wide grade (2
bins per cycle). The SoC integrates revision 2 of the wide grade's top, `mud_top_wide_eco`,
which adds the register `LANE_ENABLE` by an ECO on the signed-off layout. The 150 MHz grade
(`GRADE=fast`) builds revision 2's function from its RTL at 6.666 ns, for 15% more windows a
second in the same slot.

<img src="runs/mud_top_wide_eco_routed.png" width="300" alt="Routed revision 2 of the wide grade's top: four lanes, the spine and the region beside lane 3">

## Targets and results

The top-level figures below come from the release run of 1.7: `make signoff
SIGNOFF_ARGS=--record` once on a clean clone of **1bdeb47**, the final tree, from an empty
build folder, which rebuilt every level of the three grades and revision 2 to GDS and passed
(`runs/release_1_7.rst`). Release 1.7 changes only revision 2, whose ECO patch now keeps off
the port net of `win_ready`; every other routed DEF keeps its MD5 sum of release 1.6. The
lanes' routed DEFs are those of release 1.5, and the run column names the release that first
recorded a lane figure (1.2 at 105a07d for the wide lane, 1.5 at 2edc910 for the 150 MHz
lane). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty unless the row says otherwise.

| Target | Specification | Revision 2 of the wide grade | Run | 150 MHz grade | Run |
|---|---|---|---|---|---|
| Main clock, setup | 130 MHz (7.692 ns), or 150 MHz (6.666 ns) in the 150 MHz grade, 0.23 ns uncertainty | lane +0.857 ns, top +0.342 ns, TNS 0 at both | sign-off, lane 1.2, top 1.7 | lane +0.170 ns, top +0.579 ns, TNS 0 at both, at 6.666 ns | sign-off, lane 1.5, top 1.7 |
| Main clock, hold | 0.05 ns uncertainty, fast corner | lane +0.105 ns, top +0.087 ns | sign-off, lane 1.2, top 1.7 | lane +0.091 ns, top +0.100 ns | sign-off, lane 1.5, top 1.7 |
| Flat timing across both levels | both modes, extracted parasitics | functional setup +0.294 ns (slow) and hold +0.082 ns (fast), shift setup +6.002 ns, skew at the lane boundaries 0.172 ns | `make GRADE=wide ECO=lane_enable flat-timing`, 1.7 | functional setup +0.176 ns (slow) and hold +0.081 ns (fast), shift setup +4.960 ns, skew at the lane boundaries 0.119 ns | `make GRADE=fast flat-timing`, 1.7 |
| Register port clock | 50 MHz, asynchronous, 0.6 ns setup uncertainty | timed in the top's sign-off, no miss | sign-off, 1.7 | timed in the top's sign-off, no miss | sign-off, 1.7 |
| Scan shift | 25 MHz | lane shift setup +12.014 ns, and all 23 chains shift and capture, chain 18 holding 647 flops, in 740 cycles a pattern | sign-off 1.2, scan simulation 1.7 | lane shift setup +12.249 ns, and all 23 chains shift and capture, the top's of 640 or 641 flops, in 740 cycles a pattern | sign-off 1.5, scan simulation 1.7 |
| Window input and `win_ready` | 3.1 ns input and output delay | met | sign-off, 1.7 | met | sign-off, 1.7 |
| Result output | 3.8 ns output delay | met | sign-off, 1.7 | met | sign-off, 1.7 |
| Register port | 9 ns input and output delay on `reg_clk` | met | sign-off, 1.7 | met | sign-off, 1.7 |
| Peak-match round trip | at most 10 cycles, uncontended | 8 cycles | testbench, 1.7 | 8 cycles | top testbench, 1.7 |
| 1,024-point window, four users | 8,192 cycles at 2 bins per cycle (16,384 bin-cycles) | 6,876 cycles | testbench, 1.7 | 6,876 cycles | top testbench, 1.7 |
| 128-point window, four users | 1,024 cycles at 2 bins per cycle (2,048 bin-cycles) | 837 cycles | testbench, 1.7 | 837 cycles | top testbench, 1.7 |
| Bins per cycle | planned 2, accepted 1 to 2 | 2 | testbench, 1.7 | 2 | both testbenches |
| Lane utilization | 62% at RTL freeze (cells over the core less the SRAMs) | 62.7% placed, 64.9% routed (sign-off's cell area) | `make GRADE=wide lane-report` and sign-off, 1.2 | 62.1% placed, 64.6% routed (sign-off's cell area) | `make GRADE=fast lane-report` and sign-off, 1.5 |
| Channels between lanes | at most 40 um | 19.2 um | `make GRADE=wide top-check`, 1.7 | 19.2 um | `make GRADE=fast top-check`, 1.7 |
| Outline | within the 7 mm2 slot, the wide grade's box at most 9,333,333 um2 | L of 6.813 mm2 in a 3,094.56 x 2,940.84 um box (9,100,606 um2), kept by the ECO | `make GRADE=wide top-check`, sign-off's goals and frozen check, 1.7 | L of 6.848 mm2 in a 3,094.56 x 2,955.96 um box (9,147,396 um2) | `make GRADE=fast top-check`, sign-off's goals, 1.7 |
| Static IR drop | 3% per rail over both levels | VDD: lane 0.085% + top 0.087% = 0.172%; VSS: 0.078% + 0.079% = 0.157% | sign-off's ir check, lane 1.2, top 1.7 | VDD: lane 0.15467% + top 0.12150% = 0.27617%; VSS: 0.08267% + 0.10375% = 0.18642% | sign-off's ir check, lane 1.5, top 1.7 |
| SRAM reads | registered at once | every used SRAM output drives one register's data pin beside the SRAM (192 lane outputs at most 46.3 fF, 88 top outputs at most 7.6 fF) | `make GRADE=wide lane-sram-check` 1.2, `make GRADE=wide ECO=lane_enable top-sram-check` 1.7 | the same, 192 lane outputs and 88 top outputs at most 6.3 fF | `make GRADE=fast lane-sram-check top-sram-check`, 1.7 |
| Cells | at most 48,000 a level | lane 30,826, top 22,342 at synthesis | sign-off, lane 1.2, top 1.7 | lane 31,306, top 22,360 at synthesis | sign-off, lane 1.5, top 1.7 |
| Power on the workload | reported | lane 22.12 mW, bank 108.37 mW | sign-off's power check, lane 1.2, bank 1.7 | lane 37.79 mW on the lane testbench's workload, bank 173.81 mW with every lane at that figure | sign-off's power check, lane 1.5, bank 1.7 |
| ECO, frozen cells moved | 0 | 0 | sign-off's frozen check, 1.7 | not an ECO |  |
| ECO, cells added | at most 276 | 248 (200 gates, 8 flops, 1 clock buffer, 39 repair buffers), 178 removed | sign-off's frozen check, 1.7 | not an ECO |  |
| ECO, nets rerouted | at most 1,024 | 642 | sign-off's frozen check, 1.7 | not an ECO |  |
| Workload with one lane disabled | a figure, no target | 71,510 cycles | testbench, 1.7 | 71,510 cycles | top testbench, 1.7 |

Revision 2 is judged by `signoff/mud_top_wide_eco.toml`, which includes the wide top's
locked limits and adds the ECO's own targets that the plan derives from the patch. The
top's IR drop counts each lane at the power of the wide lane's own run.

### Signed off and open

In the release run of 1.7 the wide and 150 MHz grades are judged at the sign-off command's
release bars (`--release`), where only each level's main bench counts:

- `mud_top_wide_eco`, revision 2: **SIGNOFF PASS** at the release bars (31 passed). The
  top testbench catches 29 of 30 mutants and 18 of 20 in the control draw. The project's
  own checks pass on it: floorplan, scan, flat timing, four-state reset, equivalence with
  the patched RTL, flow, SRAM reads and the frozen exceptions, and its hand-off views read back
  24 of 24.
- `mud_top_wide`: **SIGNOFF PASS** at the release bars (30 passed), 29 of 30 and 18 of 20.
- `mud_lane_wide`: **SIGNOFF PASS** without the release bars (28 passed, 26 of 30 mutants
  with the lane's own testbench), which the tops' level checks read. At the release bars it
  fails on mutants alone: the top testbench catches 25 of 30, one short. Formal runs prove
  that none of the five survivors changes what the top can see, so no test at the top's
  ports can catch them. The miss is listed in `signoff/pending` as a release miss, with its
  evidence in `runs/mutant_proofs.rst`.
- The 1-bin grade is **not signed off**. Its lane is OPEN on its mutant score (25 of 30
  caught, 26 needed), although formal runs prove all five survivors equivalent, and its top
  is OPEN because its level check waits on the lane.
- Every mutant survivor of the default draws and of the draws with seeds 2 and 3 (53 in all)
  is answered in `tests/mutants/`: 50 are proved to change no visible output by a formal run
  of the smallest set of modules, on proved lemmas and on facts that the lane unit test
  checks in every cycle, and 3 change `win_ready` after a reset within the specification.
  The verdicts are from `make mutant-proofs` on a clean clone of **3e8c678**
  (`runs/mutant_proofs.rst`), which was not run again after the register port's repair. In the
  release run of 1.7 the default draws of the wide and 150 MHz levels left exactly the
  survivors that the table lists, by number and change, and the 1-bin lane its five and
  control mutant 111, which the table does not list. The 1-bin top, which the table does not
  list either, keeps 29 of 30: its survivors 7, 105 and 109 are the same changes as the wide
  top's 9, 104 and 108. The draws with seeds 2 and 3 were not run again.
- The 150 MHz grade (`GRADE=fast`): `mud_lane_fast` **SIGNOFF PASS** at the release bars,
  judged by the lane's own testbench, which catches 26 of 30 mutants and 18 of 20 in the
  control draw; `mud_top_fast` **SIGNOFF PASS** at the release bars (30 passed), with the top
  testbench catching 29 of 30 and 18 of 20. The project's own checks pass on it: floorplan,
  scan, flat timing, four-state reset, equivalence, flow, SRAM reads and the hand-off views'
  read-back.
- Every count of passed checks is one lower than in release 1.6, because the lock check,
  which reads the locked limits from outside the repository, had nothing to compare in the
  clean clone and is not applicable; `signoff lock` in the working tree at the final commit
  passed. The project's own checks passed 13 of 13 for each grade and 10 of 10 for revision
  2, and `make handoff` read back 24 of 24 views for every grade and for revision 2.
- Metal density was not checked, because the GDS carries no fill. The kit's extra DRC rules
  were not run on the top layouts of 1.6 and 1.7, and the strict antenna deck on none of
  them but revision 2's, where it found no marker.

Every miss of a sign-off check or of the project's own checks stands in `signoff/pending`
with its figure and cause. The items above that were not run are not misses, and are listed
here instead. `doc/releases.rst`
gives the 1-bin grade's figures, the wide grade's before revision 2 and every release.

## Using the repository

You need the installed tools that `tools/README.rst` lists (the synthesis, layout,
simulation and equivalence tools, OpenROAD and its flow scripts), the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, Verilator, KLayout, Python 3 with numpy, pytest and docutils, and the
sign-off command `signoff`. Every target builds the 1-bin grade (`GRADE=1bin`, the default)
into `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, on all three grades and revision 2 side by side, in about 36 minutes on 15 cores |
| `make signoff` | rebuilds every level of the three grades and revision 2 from clean build folders to GDS, and runs the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` writes the 1-bin grade's figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views of the three grades and of revision 2, each read back; revision 2's are in `build/wide/mud_top_eco/handoff/`, the 150 MHz grade's in `build/fast/handoff/` |
| `make pictures` | the unit pictures in `runs/` from the routed layouts, and with `GRADE=wide ECO=lane_enable` the picture of the ECO's changes |
| `GRADE=wide` | builds the wide grade into `build/wide/` (for example `make GRADE=wide route`) |
| `GRADE=wide ECO=lane_enable` | any top target on revision 2, built in `build/wide/mud_top_eco/` (for example `make GRADE=wide ECO=lane_enable grade-handoff`) |
| `GRADE=fast` | builds the 150 MHz grade into `build/fast/` (for example `make GRADE=fast route`) |
| `make mutant-proofs` | formal runs of the mutant survivors, outside CI |

`doc/releases.rst` lists the other targets.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the interface specification: ports, formats, arithmetic, register map, resets and scan, enough to verify from |
| `doc/integration.rst` | how to place, supply, clock, reset, test and time revision 2 in the SoC, what differs at 150 MHz, and the 1-bin grade as an alternative |
| `doc/plan.rst` | the plan: units, memories, clocks, floorplan, budgets, RTL freeze, the wide grade, the lane-enable ECO and the 150 MHz grade |
| `doc/design_review.rst` | faults found in the plan and later, their fixes and the tests that cover them |
| `doc/releases.rst` | every grade's figures, how a release is built and judged, and releases 1.0 to 1.4 |
| `runs/README.rst` | the table of runs, with a record of each run that decided something, and the unit pictures |
| `tools/README.rst` | the installed tools, their versions and which one runs each step |
