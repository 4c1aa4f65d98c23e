# Chickadee-MUD

Chickadee-MUD is the four-lane chirp spread-spectrum multi-user demodulator bank of a
satellite IoT gateway, in IHP SG13G2 at 130 MHz. The window stager sends it symbol windows
of SF7 to SF10. Each window goes to one of four identical lanes, which dechirps it, takes
its FFT, finds up to four peaks with three-bin interpolation and cancels each one after it
has been matched to a user. The top level matches every peak to one of 64 users by its
residue modulo 16 bins, tracks each user's timing and frequency offsets, and delivers one
32-bit result word per peak through a result FIFO. Settings and user state are reached
through a request/acknowledge register port on its own clock.

The lane `mud_lane` is hardened once and placed four times under the L-shaped top
`mud_top`. The block comes in two grades, built from the same sources. The released grade
runs each lane at 1 bin per cycle. The wide grade runs it at the planned 2 bins per cycle,
so a window takes about half the cycles, in lanes of 928.32 x 1,323 um instead of 878.4 x
1,209.6 um.

<img src="runs/mud_top_routed.png" width="300" alt="Routed top level of the released grade: four lanes, the spine and the waist band"> <img src="runs/mud_top_wide_routed.png" width="316" alt="Routed top level of the wide grade">

Released grade (left) and wide grade (right), routed.

The wide grade is **signed off**: both of its levels gave SIGNOFF PASS in the release run of 1.2, and again in that of 1.3. Its top's revision 2, which adds the register `LANE_ENABLE` by an ECO on the signed-off layout, is **signed off** too: SIGNOFF PASS in the release run of 1.3, with flat timing met in both modes. The released grade is **not signed off**: its lane's sign-off is OPEN on its mutant score (25 of 30 caught, 26 needed), and its top's is OPEN because its level check waits on the lane. See [Status](#status).

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
105a07d (the release run of 1.2), at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, unless the row says otherwise. The records are in `runs/`. The
released grade's layout is that of release 1.1, and its figures are the same.

| Target | Specification | Released grade, 1 bin per cycle | Wide grade, 2 bins per cycle | Run |
|---|---|---|---|---|
| Main clock, setup | 130 MHz (7.692 ns), 0.23 ns uncertainty, slow corner | lane +0.793 ns, top +1.253 ns, TNS 0 at both | lane +0.857 ns, top +1.602 ns, TNS 0 at both | sign-off |
| Main clock, hold | 0.05 ns uncertainty, fast corner | lane +0.082 ns, top +0.089 ns | lane +0.105 ns, top +0.102 ns | sign-off |
| Flat timing across both levels | both modes, extracted parasitics | functional setup +0.713 ns (slow) and hold +0.087 ns (fast), TNS 0; shift setup +5.733 ns; skew at the lane boundaries at most 0.133 ns; `rst_n` into each lane at least +5.691 ns | functional setup +1.048 ns and hold +0.090 ns, TNS 0; shift setup +5.576 ns; skew at most 0.099 ns; `rst_n` at least +5.681 ns | `make flat-timing` |
| Register port clock | 50 MHz, asynchronous, 0.6 ns setup uncertainty | timed in the top's sign-off, no miss | the same | sign-off |
| Scan shift | 25 MHz | shift setup lane +13.841 ns, top +5.711 ns; all 23 chains shift and capture in simulation, 665 cycles a pattern | lane +12.014 ns, top +5.576 ns; all 23 chains, 740 cycles a pattern | sign-off, `make top-scan` |
| Window input / `win_ready` | 3.1 ns input and output delay | in the SDC, met | met | sign-off |
| Result output | 3.8 ns output delay | in the SDC, met | met | sign-off |
| Register port | 9 ns input and output delay on `reg_clk` | in the SDC, met | met | sign-off |
| Peak-match round trip | at most 10 cycles, uncontended | 8 cycles | 8 cycles | testbench, workload run |
| 1,024-point window, four users | 8,192 cycles at 2 bins per cycle (16,384 bin-cycles) | 13,554 cycles at 1 bin per cycle | 6,876 cycles | testbench, workload run |
| 128-point window, four users | 1,024 cycles at 2 bins per cycle (2,048 bin-cycles) | 1,493 cycles at 1 bin per cycle | 837 cycles | testbench, workload run |
| Bins per cycle | planned 2, accepted 1 to 2 | 1 | 2 | testbench |
| Lane utilization | 62% at RTL freeze (cells over the core less the SRAMs) | 61.8% placed, 64.7% routed (sign-off's cell area) | 62.7% placed, 64.9% routed | `make lane-report`, sign-off |
| Channels between lanes | at most 40 um | 18.72 um | 19.2 um | `make top-check` |
| Outline | within the 7 mm2 slot; the wide grade's box at most 9,333,333 um2 | L of 5.98 mm2 in a 2,943.36 x 2,714.04 um box | L of 6.813 mm2 in a 3,094.56 x 2,940.84 um box (9,100,606 um2) | `make top-check`, sign-off's goals |
| Static IR drop | 3% per rail over both levels | VDD: lane 0.062% + top 0.089% = 0.151%; VSS: 0.061% + 0.073% = 0.134% | VDD: 0.085% + 0.083% = 0.168%; VSS: 0.078% + 0.076% = 0.154% | sign-off's ir check |
| SRAM reads | registered at once | every used SRAM output drives one register's data pin, beside the SRAM, within 64 fF (192 lane outputs at most 33.5 fF, 88 read top outputs at most 7.6 fF) | the same (192 lane outputs at most 46.3 fF, 88 top outputs at most 7.1 fF) | `make lane-sram-check top-sram-check` |
| Cells | at most 48,000 a level | lane 22,339, top 22,270 at synthesis | lane 30,826, top 22,358 | sign-off |
| Power on the workload | reported | lane 18.54 mW, bank 93.52 mW with four lanes | lane 22.12 mW, bank 108.48 mW | sign-off's power check |

The top's IR drop counts each lane at the power of that grade's own lane run. Every figure of the wide grade comes from its own sign-off configurations, `signoff/mud_lane_wide.toml` and `signoff/mud_top_wide.toml`.

### Lane-enable ECO (revision 2 of the wide top)

Figures from the release run of 1.3 (`make signoff SIGNOFF_ARGS=--record` on a clean clone of
bf97d93), on `signoff/mud_top_wide_eco.toml`, which includes the wide top's locked limits.
Every target of the wide grade's table above holds for revision 2 as well; these rows add
the ECO's own targets, which the plan derives from the patch, and the figures that moved.

| Target | Limit | Revision 2 of the wide top | Run |
|---|---|---|---|
| Cells of the frozen layout moved | 0 | 0 | sign-off's frozen check |
| Cells added | at most 276 | 244 (199 gates, 8 flops, 1 clock buffer, 36 repair buffers), 187 removed | sign-off's frozen check |
| Nets rerouted | at most 1,024 | 680 | sign-off's frozen check |
| Main clock, setup and hold | as above | +0.452 ns (slow), +0.096 ns (fast), TNS 0 | sign-off |
| Flat timing across both levels | as above | functional setup +0.370 ns and hold +0.081 ns, shift setup +5.576 ns, skew 0.100 ns | `make GRADE=wide ECO=lane_enable flat-timing` |
| Scan shift | 25 MHz | chain 17 holds 647 flops, the others as before; all 23 chains shift and capture, 740 cycles a pattern | scan simulation |
| Sustained workload with one lane disabled | a figure, no target | 71,510 cycles | testbench |
| Static IR drop, top | 3% over both levels | VDD 0.083%, VSS 0.076% | sign-off's ir check |
| Power on the workload | reported | bank 108.56 mW | sign-off's power check |

## Status

Both grades are rebuilt from a clean clone to GDS by `make signoff`, which runs the whole
sign-off on each level and then the project's own checks, and goes on from the wide grade's
rebuilt top to the lane-enable ECO. At bf97d93, the release run of 1.3:

- `mud_top_wide_eco`, revision 2 of the wide top: **SIGNOFF PASS** (30 passed), its level
  check reading the wide lane's PASS of the same run. The ECO moved no cell of the frozen
  layout, and the four other routed DEFs equal release 1.2's (MD5). The benches catch 28 of
  30 mutants and 18 of 20 in the control draw; survivor 9 lies in the patched dispatcher and
  a formal run found it equal to the design (`runs/release_1_3.rst`). The project's own
  checks pass on it: floorplan, scan, flat timing, four-state reset, equivalence with the
  patched RTL, flow, SRAM reads.
- The four other levels give the verdicts of release 1.2, below, which stand as recorded at
  105a07d.

At 105a07d, the release run of 1.2:

- `mud_lane_wide`: **SIGNOFF PASS** in the release run of 1.2. The benches catch 26 of 30
  mutants (18 of 20 in the control draw). The survivors, and the evidence that none of them
  changes a lane output, are in `runs/wide_grade.rst`. Note that the run was not made with
  `--release`, under which the top testbench alone must reach 85% and catches 25 of 30.
- `mud_top_wide`: **SIGNOFF PASS** in the same run, its level check reading the wide lane's PASS. The benches catch 28 of 30 mutants (18 of 20 in the control draw); `runs/wide_grade.rst` gives the survivors and their evidence.
- `mud_lane`: **SIGNOFF OPEN**. Every check passes but mutants: the benches catch 25 of
  30 against 26 needed. The command's proof replaced six other mutants of the draw (five
  proved equivalent, one set aside) and leaves the five survivors undecided. Reading the
  RTL, though not a proof, finds that none of them changes a lane output for any input
  (registers without reset that are loaded before use, a clip that the quotient never
  reaches, a write select that never meets a read), so the row in `signoff/pending` begins
  with `tool:`. Run again in every release run since 1.0.2, mutants gave the same 25 of 30.
- `mud_top`: **SIGNOFF OPEN**. Every check passes but levels, which waits on the lane's
  verdict.
- The project's own checks of both grades pass in the same run: floorplan, scan shift and
  capture of all 23 chains, flat timing, four-state reset, equivalence, flow gates and SRAM
  reads.
- The released grade's routed DEFs are those of release 1.1 (equal MD5 sums), and its
  figures in `runs/signoff.csv` did not move.
- Global route of both tops ends without overflow at the flow's fixed seed. Run once each
  on the release layouts, placement seeds 2 and 3 ended without overflow and with 2 tracks
  over (released grade), and without overflow and with 1 track over (wide grade), with free
  tracks, inside the matcher. Detailed routing ends without a violation at every level. The
  lanes' global routes overflow only their reserve, the released lane by 1,563 tracks on
  679 edges and the wide lane by 759 on 518, all with free tracks.
- The kit's extra DRC rules are left out of the tops' drc in the release sign-off, as for
  a block of over 10,000 cells. `make top-full-drc` ran them with nothing else on the
  machine and passed on the layouts of 1.1 and of the wide grade (`runs/release_1_2.rst`). A
  strict copy of the kit's antenna deck finds no violation in any level's GDS. Metal density
  was not checked, because the GDS carries no fill: the SoC fills the block
  (`doc/integration.rst`).
- Sign-off's drc of the released top lists 24 Metal2 slivers of 5 nm inside the lanes,
  which it does not count. They lie in sign-off's own copy of the GDS, which keeps some of
  the lanes' wires by their edges but not their via cells. The delivered GDS has the vias,
  and the kit's deck on windows of it round each marker finds none (`make top-window-drc`).
  The row in `signoff/pending` begins with `tool:`. The wide top's drc lists 8 such
  markers, also uncounted, and `make GRADE=wide top-window-drc` finds none of them in the
  merged GDS (`runs/release_1_2.rst`).

Every open item stands in `signoff/pending` with its figure and cause, and
`runs/closure.rst` records the work on each. RTL freeze and the changes after it are in
`doc/plan.rst`.

## Using the repository

You need the installed tools that `tools/README.rst` lists (the synthesis, layout,
simulation and equivalence tools, OpenROAD and its flow scripts), the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, Verilator, KLayout, Python 3 with numpy, pytest and docutils, and the
sign-off command `signoff`, which judges every level. Everything that names a particular
tool stays in `tools/`.

Every target builds the released grade unless you add `GRADE=wide`, which builds the wide
grade into `build/wide/` (for example `make GRADE=wide route`).

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs. For the released grade: documents, model, lane unit test, testbench, coverage and mutants through the sign-off command, both levels through routing, early sign-off, floorplan, flow, SRAM-read and scan checks with their failing demonstrations, equivalence, four-state reset simulation, flat timing, the hand-off and the lane's strict antenna deck. For the wide grade, beside them: lane unit test, testbench, coverage and mutants, both levels through routing, early sign-off, floorplan, flow and SRAM-read checks, equivalence and the hand-off with flat timing, then the lane-enable ECO: its stage to GDS, its bench (and the new run on the frozen RTL, where it must fail), the committed frozen exceptions, floorplan, flow, SRAM-read and equivalence checks. It takes about 27 minutes on 15 cores |
| `make place`, `make route` | both levels through placement, or through routing to GDS |
| `make signoff` | rebuilds both grades from clean build folders to GDS, runs the whole sign-off on each level and then the project's own checks, among them the wide grade's scan and four-state reset simulations, which the wide grade's part of CI leaves out, then rebuilds the lane-enable ECO from the wide top and signs it off with its own checks (`make eco-signoff`); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`; it takes about 71 minutes. `make grade-signoff` does one grade |
| `make GRADE=wide ECO=lane_enable TARGET` | any top target on revision 2 of the wide top, which the ECO builds in `build/wide/mud_top_eco/` from the wide top's routed database and the patches in `eco/lane_enable/` (`make eco-final` builds it to GDS); `rtl/` and `tb/` stay those of the frozen design |
| `make top-full-drc` | the top's drc with the kit's extra rules, outside the release sign-off; about 18 minutes |
| `make lane-strict-antenna`, `make top-strict-antenna` | a strict copy of the kit's antenna deck on each level's GDS (5 and 15 minutes); `make strict-antenna-bad` shows it failing |
| `make top-window-drc` | after `make signoff`: the kit's main deck on the merged GDS round each marker that sign-off lists inside the lanes, and on sign-off's own copy, which must fail |
| `make handoff` | the hand-off views of both grades in `build/handoff/` and `build/wide/handoff/`, and of revision 2 of the wide top in `build/wide/mud_top_eco/handoff/`, each read back (see `doc/integration.rst`); `make grade-handoff` does one grade |
| `make pictures` | the unit pictures in `runs/` from the routed layouts; with `GRADE=wide ECO=lane_enable` also the picture of the ECO's changes |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed.

### Hand-off views

`make handoff` builds, for each grade, for the lane and for the top: the LEF abstract (the top's outline is
the L), the GDS (the top's with the lanes merged), the netlist, Liberty for the functional
and shift modes at the slow, typical and fast corners, SPEF at sign-off's three RC corners,
each mode's SDC and the same constraints resolved to plain numbers. It also writes the pin
map with every pin's side, position, layer, clock and budget, the per-lane budgets against
flat timing, and a copy of the flat timing report. Each view is read back: the LEF and
Liberty by the layout tool, the Liberty by the timing tool against flat timing, the GDS
against the LEF, and the top's merged GDS, cell by cell and shape by shape, against the
lane's and the SRAMs' own GDS and the top's stream. A view that does not read back fails
the target.

## Release 1.3

Release 1.3 is the layout of commit bf97d93, built and judged by the release run above. It
revises the wide grade's top by an ECO on its signed-off layout of 1.2, and leaves every
other level exactly as 1.2 built it (equal MD5 sums, unchanged rows of `runs/signoff.csv`,
the same verdicts). Against release 1.2:

- Revision 2 of the wide top has the register `LANE_ENABLE` (0x0018), with which software
  takes a lane out of dispatch, and reads 0x4D554402 at the identification register
  (`doc/interface.rst`, Lane enable). The plan's section Lane-enable ECO was reviewed
  independently before the work (rows 57 to 65 of `doc/design_review.rst`).
- The RTL, testbench and four-state reset changes are patches in `eco/lane_enable/` that make
  applies to a copy, so the frozen sources and the database that they build stay as they were.
- The ECO (`flow/eco/`) computes the patch from the frozen routed netlist and the patched RTL's
  synthesis, places the 207 new cells with every frozen cell fixed, gives the new flops a
  clock leaf of their own and a place in scan chain 17, and routes only the nets that changed.
  Sign-off's frozen check holds ports, pins, pin order, outline, placement and clock tree.
- `make signoff`, `make handoff`, `make pictures` and CI cover the ECO; CI runs its stage,
  bench, floorplan, flow, SRAM-read and equivalence checks, and the ECO's coverage, mutants,
  scan and four-state reset simulations run in `make signoff`. `rtl/mud_pkg_wide.sv` is
  checked in CI to differ from `rtl/mud_pkg.sv` only in `BINS_PER_CYCLE`.

The records are in `runs/release_1_3.rst` and `runs/eco_lane_enable.rst`.

## Release 1.2

Release 1.2 is the layout of commit 105a07d, built and judged by the release run above. It
adds the wide grade, each lane at the planned 2 bins per cycle, and keeps the released grade
exactly as release 1.1: its RTL, testbench, routed DEFs (equal MD5 sums) and figures are
unchanged. Against release 1.1:

- `rtl/mud_pkg_wide.sv` sets `BINS_PER_CYCLE` to 2 for the wide grade, which has its own
  design files, sign-off configurations and locked limits, and builds into `build/wide/`.
  Every other source, constraint and script is shared, and `make` takes the grade as
  `GRADE=wide`.
- The wide lane is 928.32 x 1,323 um. Its bands are split by cell area, its side channels
  beside the window and spectrum A strips are 79.68 and 60.32 um wide and hold no cells,
  and its port registers are fixed beside the pins. With the released lane's floorplan
  stretched to the wide netlist, global route had failed (`runs/wide_grade.rst`).
- The wide top is built from that outline by the same scripts: an L of 6.813 mm2 in a box of
  9.10 mm2, against the 9.33 mm2 that the wide grade allows.
- Both wide levels are signed off (SIGNOFF PASS), and the project's own checks pass at both
  grades. The wide grade's plan was reviewed independently before its layout (rows 47 to
  56 of `doc/design_review.rst`).
- The lane testbench checks `sts_tag` in every cycle and has a new case, `lane_tags`, which
  catches a mutant that both grades' draws had left.
- `make signoff` and `make handoff` cover both grades, and CI runs the wide grade's checks
  beside the released grade's.

The record is in `runs/release_1_2.rst`. The released grade is not signed off, for the same
reasons as 1.0.

## Release 1.1

Release 1.1 is the layout of commit c17ed8e, built and judged by the release run above. It
changes the top's floorplan and outline only; the RTL, the testbench and the lane are those of
1.0.2. Against release 1.0.2:

- The matcher and the tracker stand in the region beside lane 3, between the two user-state
  SRAMs upright at its top, and the result FIFO stands upright in a 268.8 um corridor. The
  spine and the band shrink from about 250 um to 144 and 150.84 um.
- The L shrinks from 6.38 to 5.98 mm2, in a box of 2,943.36 x 2,714.04 um (2,913.12 x
  2,921.94 before). The window pins move 108 um down with the notch, which still holds the
  upper-right quarter. `doc/integration.rst` gives the new outline, pins and lane places.
- Global route of the top ends without overflow at the fixed seed (1 track before), with
  6,493 repair, hold and scan buffers against 7,366.
- Top setup rose from +0.891 to +1.253 ns and shift setup from +4.374 to +5.711 ns; the
  other figures moved little. The plan was reviewed independently before the layout (rows
  38 to 46 of `doc/design_review.rst`).

The record, with the two release builds that failed on the way, is in
`runs/release_1_1.rst`. It is not signed off, for the same reasons as 1.0.

## Release 1.0.2

Release 1.0.2 is the layout of commit 6d0674b, built and judged by `make signoff
SIGNOFF_ARGS=--record` on a clean clone of it;
dc33761 mends the paths of two KLayout checks that ran after it on the same build. It
changes no RTL, no testbench and no routed database. Against release 1.0.1:

- The top's GDS step fills each lane and SRAM from its own GDS once. The stock merge had
  given every shared cell its shapes two or three times and would have mixed two cells of
  one name. `make handoff` now reads the merged GDS back cell by cell against its sources.
- The 24 Metal2 slivers that sign-off's drc lists inside the lanes are shown to lie only in
  sign-off's own copy of the GDS, and the delivered GDS is checked round each of them.
- The kit's extra DRC rules passed on the release layout, and the strict antenna deck was
  run on both levels with no violation.

Every sign-off and hand-off figure is the same as 1.0.1's. The record is in
`runs/release_1_0_2.rst`. It is not signed off, for the same reasons as 1.0.

## Release 1.0.1

Release 1.0.1 is the layout of commit e1f1b87, built and judged by `make signoff
SIGNOFF_ARGS=--record` on a clean clone of it, with the same figures as 1.0.2 (`runs/release_1_0_2.rst`).
It changes no RTL and no testbench. Against release 1.0:

- Every shape and label of the top's GDS lies inside its L (1,405 shapes and 64 labels lay
  outside in 1.0), since the core is inset from the outline, and the hand-off's read-back
  now fails on any shape outside a level's outline. The SoC needs no halo round the block.
- The routed-wire repair resizes the driver of any macro input that the extracted wires
  leave over its slew limit; the inset core had left one at 1.26 ns.
- The kit's extra DRC rules were run once on the top (`make top-full-drc`), on the first
  build of 1.0.1.
- The surviving lane mutants are stated by their evidence, which is reading the RTL.

Top setup rose from +0.468 to +0.891 ns and the other figures moved little; the record and
the before-and-after table are in `runs/release_1_0_1.rst`. It is not signed off, for the
same reasons as 1.0.

## Release 1.0

Release 1.0 is the layout of commit 3c95129, built and judged by `make signoff` on a clean
clone of it, and stays buildable from that commit. It is not signed off: the lane's sign-off is OPEN on its mutant score (25 of 30 caught, 26 needed), the top's is OPEN because its level check waits on the lane, and global route of the top ends with one track of overflow. The hand-off views are built from it by `make handoff`,
and `doc/integration.rst` tells the SoC team how to integrate it.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, arithmetic, memories, clocks, floorplan, budgets, RTL freeze, the wide grade and the lane-enable ECO |
| `doc/interface.rst` | ports, formats, arithmetic, register map, resets and scan, enough to verify from |
| `doc/integration.rst` | how to place, supply, clock, reset, test and time the block in the SoC |
| `doc/design_review.rst` | faults found in the plan and later, their fixes and the tests that cover them |
| `tools/README.rst` | the tools, their versions and which one runs each step |
| `runs/` | the table of runs, a record of each run that decided something, and the unit pictures |
