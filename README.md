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
`mud_top`.

<img src="runs/mud_top_routed.png" width="360" alt="Routed top level: four lanes, the spine and the waist band">

The design is **not signed off**. See [Status](#status).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, unless the row says otherwise. Each names the run that gave it; the records
are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup | 130 MHz (7.692 ns), 0.23 ns uncertainty, slow corner | lane +0.496 ns, TNS 0; top **-0.197 ns** on 2 matcher endpoints (TNS -0.220 ns), listed | `make signoff` at commit 9121cf6 (lane run of be0d874, same lane) |
| Main clock, hold | 0.05 ns uncertainty, fast corner | lane +0.077 ns; top +0.015 ns | same |
| Flat timing across both levels | both modes, extracted parasitics | reported in `build/flat/flat_timing.rpt`; the script passed on the routed databases of 9121cf6, and on cd24350 read func setup +0.045 ns slow, hold +0.083 ns fast, shift setup +4.94 ns | `make flat-timing` |
| Register port clock | 50 MHz, asynchronous, 0.6 ns setup uncertainty | timed in the top's sign-off, no miss | top sign-off |
| Scan shift | 25 MHz | lane shift setup +13.48 ns; top +2.33 ns; all 19 chains shift and capture in simulation | `make signoff` at 9121cf6 |
| Window input / `win_ready` | 3.1 ns input and output delay | in the SDC, met | top sign-off |
| Result output | 3.8 ns output delay | in the SDC, met | top sign-off |
| Register port | 9 ns input and output delay on `reg_clk` | in the SDC, met | top sign-off |
| Peak-match round trip | at most 10 cycles, uncontended | 8 cycles | testbench, workload run |
| 1,024-point window, four users | 8,192 cycles at 2 bins per cycle (16,384 bin-cycles) | 13,554 cycles at 1 bin per cycle (13,554 bin-cycles) | testbench, workload run |
| 128-point window, four users | 1,024 cycles at 2 bins per cycle (2,048 bin-cycles) | 1,493 cycles at 1 bin per cycle | testbench, workload run |
| Lane utilization | 62% at RTL freeze (cells over the core less the SRAMs) | 61.8% placed, 63.9% routed | `runs/mud_lane_place.rst`, `make signoff` |
| Channels between lanes | at most 40 um | 38.88 um | `make top-check` |
| Outline | within the 7 mm2 slot | L of 6.40 mm2 (2,916.48 x 2,925.72 um box) | `runs/mud_top_place.rst` |
| Static IR drop | 3% per rail, 1.5% in each level | lane 0.06%, top 0.21% (estimate: lanes by their Liberty power) | `make signoff` at 9121cf6 |
| SRAM reads | registered at once | in the RTL, every SRAM's read data goes straight into a register of its wrapper; in the top's layout, timing repair has put buffers on some of these nets | `rtl/mud_sram_*.sv`, routed top |
| Cells | at most 48,000 a level | lane 22,342, top 22,296 at synthesis | first synthesis, `doc/plan.rst` |

## Status

Both levels are routed to GDS and have been through the whole sign-off, from a clean
rebuild (`make signoff`, commit 9121cf6 for the top; the lane's run is of the same lane
layout). Neither is signed off:

- `mud_lane`: **SIGNOFF OPEN**. Every check passes except mutants, where the benches
  catch 24 of 30 against 26 needed. The six survivors are registers without reset that
  are always loaded before use, a clip that the quotient's range never reaches, a memory
  write select that is never active with the other, and an intake condition that the
  top never exercises.
- `mud_top`: **SIGNOFF FAIL** on slack: two matcher endpoints miss setup by up to
  0.197 ns at the slow corner. The layout before, which met setup with +0.603 ns, had one
  SRAM output over its capacitance limit and one clock buffer over a fanout of 8; the fix
  of those moved the matcher. Its level check stays open while the lane is open.
- The flow gate lists the top's 19 unconstrained endpoints (inputs that no logic reads
  and the lanes' reset pins) and 70 router markers where the window pins meet the notch;
  sign-off's own routing check passes.

Every open item stands in `signoff/pending` with its figure and cause. RTL freeze is
declared in `doc/plan.rst`.

## Using the repository

You need the installed tools that `tools/README.rst` lists (the synthesis, layout,
simulation and equivalence tools, OpenROAD and its flow scripts), the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, Verilator, Python 3 with numpy and pytest, and the sign-off command
`signoff`, which judges every level. Everything that names a particular tool stays in
`tools/`.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: documents, model, lane unit test, testbench and mutants through the sign-off command, both levels through placement, early sign-off, floorplan check, equivalence, four-state reset simulation |
| `make place`, `make route` | both levels through placement, or through routing to GDS |
| `make signoff` | rebuilds every level from a clean build folder to GDS, runs the whole sign-off on each and then the project's own checks (floorplan, scan shift, flat timing, four-state reset, equivalence, flow gate); it takes over an hour |
| `make handoff` | the hand-off views in `build/handoff/`: the lane's LEF, GDS, Liberty for each mode and corner, netlist, SPEF and SDC, the top's GDS, netlist, SPEF and SDC, and `pin_map.csv` with every pin's place and port budget |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, arithmetic, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, formats, arithmetic, register map and resets, enough to verify from |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `tools/README.rst` | the tools, their versions and which one runs each step |
| `runs/` | the table of runs and a record of each run that decided something |
