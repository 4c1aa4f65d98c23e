Design review
=============

This table holds every fault that the two reviews of the plan found, with
the failing case, its severity, the fix that the plan and the interface
specification now carry, and the test or run that covers it. Rows 1 to 10
come from the first review and rows 11 to 16 from the second. Rows 17 and 18
are faults of the floorplan that the layout runs found later. Rows 19 to 29
come from the review of the first full sign-off; their runs are recorded in
``runs/closure.rst``. Rows 30 to 37 come from the review of the first estimate of
the floorplan proposed for release 1.1, and the trials that answer them are
recorded in the run record Floorplan of release 1.1. Rows 38 to 46 come from an
independent review of that proposed floorplan, given only the specification and
the plan; the release run of 1.1 answers those that need a layout. Rows 47 to 56
come from an independent review of the wide grade's plan (the plan's section Wide
grade), given only the specification and the plan. Rows 57 to 65 come from an
independent review of the plan's section Lane-enable ECO, given only the
specification and the plan. Rows 66 to 72 come from an independent review of
the plan's section 150 MHz grade, given only the specification, the locked
limits, the grade's constraints, the kit's Liberty files and the plan. Rows 73
and 74 are faults that later runs found: a test of the register port, and the
hand-off read-back of revision 2.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The match round trip put the whole 64-way choice of the nearest user
       and the SRAM's address setup into one cycle. Six compare-and-select
       levels take 6 to 9 ns at the slow corner, so the trip really took 9
       to 10 cycles with nothing in reserve.
     - serious
     - Eight 8-way minima are registered at edge 4, and the last three
       levels drive the SRAM's address at edge 5. The read data is
       registered at edge 6 and drives the answer. The trip takes 8 cycles.
     - placed timing of the matcher at the slow corner, and
       ``FIGURE match_round_trip_cycles`` from workload
   * - 2
     - Choosing the setting nearest the planned size could pick 1 bin per
       cycle. A 1,024-point window then takes about 15,000 cycles against a
       goal fixed at 8,192.
     - serious
     - The goals are locked in bin-cycles, that is cycles times
       ``BINS_PER_CYCLE`` (16,384 for SF10 and 2,048 for SF7), and the
       testbench prints ``FIGURE bins_per_cycle``.
     - workload, sf_sweep
   * - 3
     - A reset of one side of the register port. With ``rst_n`` asserted
       after the ``clk`` side had acknowledged, the ``reg_clk`` side still
       raised ``reg_ack`` 15 ns into the reset, with cleared read data.
       With ``reg_rst_n`` asserted during a request, the ``clk`` side acted
       on cleared address and data.
     - serious
     - ``reg_ack`` stays low until both domains are out of reset. The
       address and data registers have no reset. A transfer in flight
       takes effect once or not at all and is never acknowledged. Each
       reset lasts at least four ``reg_clk`` cycles.
     - reset_clk, reset_reg, reset_min
   * - 4
     - A register write to a user's state landed in the SRAM's idle cycle
       between a match's read and its loop write-back, and the write-back
       then overwrote it.
     - serious
     - Register accesses to user state and predicted residues are a fifth
       requester at the matcher's arbiter and hold it until their own
       write.
     - reg_traffic
   * - 5
     - Dispatch to the lowest-numbered lane with a free window SRAM. With
       one SF10 window every 2,000 cycles, a window waited behind lane 0
       for 13,500 cycles while lanes 1 to 3 were idle, and half of the
       channel's loop updates arrived out of order.
     - serious
     - A window goes to an idle lane first, and otherwise to the free
       window SRAM of the lane whose current window was dispatched earliest.
     - busy_channel
   * - 6
     - The SF7 budget came to 964 of the 1,024 cycles before any wait at
       the arbiter, so SF7 windows missed their goal and no test measured
       it.
     - serious
     - The first search runs on the last FFT stage's outputs as they are
       written, which saves ``N/2`` cycles. A locked goal covers SF7.
     - sf_sweep, with ``FIGURE sf7_window_cycles``
   * - 7
     - The top's SRAMs did not fit. The 256x32 (416.64 um wide) placed in
       the 200 um corridor overlapped lane 2, and the 64x64s (784.48 um)
       reached 204 um under lane 3's pin edge and blocked Metal1 to Metal4
       at the elbow.
     - serious
     - The FIFO SRAM first sat in the top's region beside lane 3, and
       later moved to the spine's east end (row 17). The
       user-state SRAMs lie at x 675 to 1,460 in a waist band raised to
       250 um, with pins towards the matcher. Lane pins are kept between
       40 and 640 um of the pin edge.
     - scripts/check_floorplan.py (overlaps, orientation, pin sides)
   * - 8
     - Lane utilization read 57%, not 62%, because the plan's free area
       left out the side channels. The sign-off tool's figure, which counts
       the SRAMs, read 75%.
     - serious
     - Utilization is defined as standard-cell area over the lane core
       less its SRAMs and measured by the project's script. The lane was
       resized to 880 x 1,175 um.
     - scripts/check_floorplan.py on the placed lane
   * - 9
     - ``scan_en`` was held at 1 in ``shift`` and at 0 in ``func``, so its
       buffer tree and the hold of the shift paths were never timed.
     - medium
     - ``shift`` holds only ``test_mode``, and ``scan_en`` is free with an
       input delay on the shift clocks.
     - the shift-mode SDC, timed at both corners
   * - 10
     - A result FIFO on a single-port SRAM cannot keep ``res_valid`` high
       in every cycle while results are being written.
     - medium
     - Writes come first, and a result written into an empty FIFO goes
       straight to the output register. The claim of a gap-free output was
       dropped.
     - backpressure
   * - 11
     - Matching on the raw peak bin. A data symbol moves its user's peak by
       16 bins per step of the symbol value, so most data symbols were
       given to the wrong user or to none.
     - serious
     - Users are matched on the residue of the peak position modulo 16
       bins, and the result word carries the symbol value.
     - workload, sf_sweep, unmatched
   * - 12
     - A half-step window moves every peak by ``N/2`` bins, which put the
       symbol value off by half its range.
     - serious
     - A half-step bit in the descriptor and the report. It is removed
       from the symbol value, and the residue does not change.
     - halfstep
   * - 13
     - Window sequence numbers compared modulo their range. After a user
       was silent for more than 32,768 windows, each new window looked
       older than the last one taken, and the user's loops froze.
     - serious
     - The window-age rule, which keeps for each user a set of the windows
       in flight and compares no sequence numbers.
     - silence
   * - 14
     - ``reg_req`` held high through a reset of ``clk`` alone. The
       outcome was not stated, so the transfer could hang or be repeated.
     - medium
     - The interface specification now states it. ``reg_req`` still high
       after both domains leave reset is a new transfer and is
       acknowledged normally.
     - reset_clk
   * - 15
     - Either reset cleared the other domain's handshake registers
       asynchronously, which could change a register of a running domain
       in mid-cycle and corrupt its logic.
     - serious
     - Each domain's registers are cleared only by its own reset. The
       other domain's reset arrives through a synchronizer, and an access
       that has started is completed.
     - reset_clk, reset_reg, reset_min
   * - 16
     - After a reset in the middle of a window, the stager went on with
       the cut window, and the dispatcher could take a sample beat for a
       descriptor.
     - serious
     - The ``win_first`` input marks descriptors. After ``rst_n`` is
       released, beats are discarded until one with ``win_first`` high.
     - framing, reset_clk
   * - 17
     - The result FIFO's SRAM stood in the top's region beside lane 3. The
       two user-state SRAMs span that region's whole width and block Metal1
       to Metal4, so every wire into it crossed a 21.9 um channel at the
       elbow or TopMetal1. Global routing of the placed top missed by 146
       tracks on 93 edges.
     - serious
     - The FIFO sits at the east end of the spine, pins down, and the
       region beside lane 3 holds no cells. The results run along the spine
       to the corridor and keep 0.97 ns of setup.
     - global route of the top, ``runs/mud_top_route.rst``; floorplan check
   * - 18
     - The two 64x64 user-state SRAMs, stacked with pins down, take
       128.72 um and their pin access, more than the upper half (125 um) of
       the 250 um band.
     - medium
     - They stand at y 1,546 and 1,641 um, with the matcher below them in
       the band's lower part.
     - floorplan check (overlaps, halos, pin sides)
   * - 19
     - ``reg_ack`` was gated by the raw ``rst_n`` through logic alone, so
       it could fall at any moment against ``reg_clk``. A master that
       samples it on ``reg_clk`` could go metastable, and the maximum
       delay that bounded the path could not prevent that.
     - medium
     - ``reg_ack`` comes straight from a register of the ``reg_clk``
       domain, which the synchronized ``clk``-side reset clears. An access
       that the ``clk`` side completed just before ``rst_n`` has taken
       effect, so it may still be acknowledged in the first three
       ``reg_clk`` cycles of that reset. The timing exception on the path
       was removed.
     - reset_min, which asserts ``rst_n`` in every ``clk`` cycle of a
       transfer and checks that each acknowledged write reads back and each
       acknowledged read is right, and reset_clk
   * - 20
     - The top's own ``clk`` flops were stitched into two chains of 1,917
       and 1,918 flops, against 665 in a lane chain, so a scan pattern
       took almost three times the shift cycles that the lanes need.
     - medium
     - The top's ``clk`` flops are cut into six chains of 639 or 640
       flops (16 to 21), and chain 22 keeps the ``reg_clk`` flops. The
       longest lane chain now sets the shift at 665 cycles. The new ports
       lie on the bottom edge with the other scan ports.
     - scan shift simulation of the routed top, which flushes every chain
       and fails on a chain longer than the longest lane chain
   * - 21
     - The top missed setup by 0.197 ns from ``u_matcher.group_distance``
       to ``u_matcher.s3_matched``: the match flag waited for the last
       level's 9-bit compares (4.3 ns of cells) and 2 ns of wire.
     - serious
     - The flag is the OR of the eight groups' tolerance bits, which equals
       the nearest user's own bit, so it skips the compares. The flow now
       repairs at sign-off's RC corners (row 22).
     - the testbench's matched and unmatched reports; sign-off of the top
   * - 22
     - The flow read long wires up to 0.6 ns faster than sign-off: its
       extraction took 2 ohm per via where the LEF and sign-off take 20, it
       used the nominal capacitance at both corners, and its estimates gave
       TopMetal1 no resistance or capacitance.
     - serious
     - Estimates, extraction, the lane's views and flat timing use the LEF's
       via resistance and sign-off's corners (capacitance 12% up at slow and
       down at fast). A repair on the routed wires mends the rest.
     - the flow's routed report against sign-off on the same layout
       (``runs/closure.rst``)
   * - 23
     - Repair and timing-driven placement put buffers between SRAM outputs
       and their read registers (41 in the lane, 42 at the top), and the
       legalizer left one register 90 um from its pin, at 73.4 fF against
       the SRAM's 64 fF.
     - serious
     - SRAM output nets are kept from repair from the floorplan on, and each
       read register is fixed beside its pin after global placement.
     - ``lane-sram-check``, ``top-sram-check`` and ``sram-check-bad``
   * - 24
     - Global route of the top overflowed by 122 tracks at a chosen seed,
       and by up to 1,355 at others, where the matcher packed the spine's
       west end.
     - medium
     - Placement without timing-driven spreading and the notch on the
       router's cell grid leave 1 track on 1 edge (1 and 3 at seeds 2 and
       3). Not closed: global route still ends with overflow.
     - global route of the top, ``runs/closure.rst``
   * - 25
     - The router counted the L's notch as an obstruction touching the 70
       window pins and reported a marker at each.
     - medium
     - The router works on the bounding box with the notch blocked from the
       L's edge and a window round each window pin; the L is restored after
       routing.
     - the flow gate's router check and sign-off's routing check
   * - 26
     - Each lane's ``rst_n`` pin was an unconstrained endpoint at the top,
       because the lane's timing view held its reset check as a setup check.
     - medium
     - The view names the check a recovery and removal check; the flow gate
       leaves out only inputs that sign-off lists as unread and pins that a
       maximum delay bounds.
     - the flow gate and its failing demonstration, flat timing's reset
       table
   * - 27
     - Six lane mutants survived; the intake's FILL condition was never
       reached, since no bench sent a sample beat while a complete window
       waited.
     - low
     - The lane case ``lane_trailing`` sends such beats and catches it. The
       other five change no lane output; the command's proof leaves them
       undecided.
     - sign-off's mutants check of the lane
   * - 28
     - Flat timing read one nominal parasitics file at both corners, so it
       could neither confirm setup at the slow corner with maximum RC nor
       hold at the fast corner with minimum RC.
     - medium
     - Each level is extracted at each corner, and flat timing times both
       modes at both corners, with the paths across each lane's boundary,
       the skew at its registers and the reset into each lane.
     - ``make flat-timing``
   * - 29
     - The functional mode's case analysis hid the scan enable's nets from
       repair, and the shift mode found a buffer at 378 fF against 300 fF;
       hold buffers left on long wires drove SRAM inputs at up to 1.4 ns
       against 0.6 ns.
     - medium
     - The clock tree step repairs the scan enable's nets with it free, and
       the repair on routed wires repairs slew, capacitance and fanout before
       and after its timing repair.
     - sign-off's electrical check of both levels
   * - 30
     - Spine and band cut to 151.2 um: the busiest cuts carry 328 to 351
       wires, 69 to 74% of the tracks left above the relays, which is the
       release's failing condition of cells under through wires.
     - high
     - The trials routed the spine and band at 151.2, 144 and 136.8 um without
       overflow once the matcher had left them. They are 144 um, where the
       busiest spine cut takes 63% of its tracks.
     - global route of the top, trials 4 to 6 and seeds 2 and 3
   * - 31
     - Upright SRAMs: every signal pin is a small Metal2 shape under the
       Metal3 obstruction, so on an upright edge each must leave on Metal2
       against its preferred direction.
     - medium
     - Tried in detailed routing: the router reached every pin of the three
       upright SRAMs with no violation. Read registers and clock buffers are
       placed beside an upright pin edge.
     - the one detailed routing of 854ddb7; ``top-sram-check``
   * - 32
     - The region beside lane 3 reaches about 69% density once all the top's
       cells are counted, above the flow's 65%.
     - medium
     - Dispatch sits in the spine and the register file in the band; the
       region holds the matcher and the tracker. They pack its lower part to
       65 to 90% in 50 um squares, and seeds 2 and 3 overflow there by 3 and
       6 tracks. Two ways to spread them failed. Open.
     - global route at seeds 2 and 3, trials 7 to 9
   * - 33
     - The width formula gave 2,913.12 um for 2,911.20 um of lanes, and
       slivers 1.92, 2.0 and 2.44 um wide were left beside lane 0 and the
       SRAM halos.
     - low
     - ``W`` is lane 0's right edge rounded up to the 3.36 um grid, and each
       sliver is blocked for cells.
     - floorplan generator; floorplan check of the placed top
   * - 34
     - The bottom-edge pins at 1.32 um pitch did not fit the corridor with
       10 um clearance at both ends.
     - low
     - The corridor is 268.8 um; the 167 pins run from 10 to 258.8 um at a
       pitch of 1.50 um.
     - floorplan check, ports on their edges
   * - 35
     - The round-trip distances were not quoted at the far ends of the pin
       spans.
     - low
     - Measured instead: the report hop into the matcher keeps at least
       1.57 ns and the answer hop at least 2.67 ns in the placed timing.
     - placed round-trip report of 854ddb7
   * - 36
     - The FIFO's move to the corridor puts far clock sinks at the corridor's
       foot, and the output ports pay for the longer tree.
     - low
     - No fix needed: in the routed trial the results keep at least 2.62 ns
       at the slow corner (0.97 ns in release 1.0.1) and ``win_ready``
       3.65 ns, on the flow's own extraction.
     - routed timing of 854ddb7; sign-off still to run
   * - 37
     - The plan's port table listed 19 scan chains against the 23 of the
       interface specification, and its synthesis table gives the top
       0.16 mm2 against 3,916 registers.
     - low
     - The port table lists 23 chains. The 0.16 mm2 is synthesis area before
       the scan swap and repair; the floorplan sizes the region from the
       placed area of 0.50 mm2.
     - the plan
   * - 38
     - The matcher packs the region's lower part to 65 to 90% in 50 um
       squares, and global route overflowed there at placement seeds 2 and 3
       (3 and 6 tracks) while about 0.2 mm2 between the SRAMs stayed empty.
     - high
     - With the band at 150.84 um (row 45) and the release's 8 threads, the
       fixed seed routes without overflow. On the release layout seed 2 does
       too, and seed 3 ends 2 tracks over on 2 edges in the matcher, with free
       tracks. Two ways to cap the density (partial blockages, a lower
       target) failed in the trials. Seeds other than the flow's stay a
       recorded weakness.
     - global route at the fixed seed and seeds 2 and 3 (eeafaa2, c17ed8e)
   * - 39
     - The plan gave the matcher and tracker about 0.35 mm2 of cells against
       0.16 mm2 of synthesis area for the whole top, so the region's density
       and reserve could not be checked.
     - medium
     - The plan now gives the placed standard-cell area of each zone from the
       trial: 247 thousand um2 in the region (35% of it), 131 in the spine,
       94 in the band and 27 in the corridor.
     - the plan; trial eeafaa2
   * - 40
     - The strip beside the FIFO in the corridor is 136.66 um wide, about 387
       tracks, and 157 to 299 wires cross it depending on where the placer
       puts the register port.
     - medium
     - No region is set for the register port: partial blockages leave their
       area nearly empty in this placer (trials 7 and 8). Global route at the
       fixed seed ends without overflow in the corridor, and the release's
       detailed routing has no violation.
     - global route and sign-off's routing check of the release run
   * - 41
     - The outline changes against the die plan: 30.24 um wider, 207.9 um
       lower, the notch 0.124 mm2 smaller and the elbow with the window pins
       108 um lower.
     - medium
     - The slot is the 7 mm2 of the specification and the notch still holds
       the upper-right quarter. The integration notes give the new outline,
       pin positions and lane places for the SoC's die plan.
     - floorplan check; the hand-off's abstract and pin map
   * - 42
     - The plan's power grid section asks for Metal5 straps across the top
       SRAMs' Metal4 bars, which an upright SRAM turns parallel to Metal5;
       the FIFO's grid and the IR drop were not stated.
     - medium
     - The three upright SRAMs (the two user-state memories and the FIFO's)
       get TopMetal1 straps at a 12 um pitch across their bars, joined to the
       top's TopMetal2 straps; the plan's power section says so.
     - sign-off's grid and ir checks of the release run
   * - 43
     - The result write, the full flag and the bypass now run 1.6 to 3.0 mm
       between the matcher's side and the FIFO in the corridor within one
       cycle, and no slack was quoted for them.
     - low
     - They are timed in sign-off and in flat timing of both levels at both
       corners; the release run gives their slack.
     - sign-off's slack check; ``make flat-timing``
   * - 44
     - The farthest clock branch, to the corridor's foot, is 2.3 to 3.1 mm,
       and the hops between each lane and its boundary register have about
       0.05 to 0.1 ns of hold margin at the fast corner.
     - low
     - Flat timing of both levels reads the skew at the lane boundaries and
       hold at the fast corner, and sign-off times hold at the top.
     - ``make flat-timing``; sign-off's slack check
   * - 45
     - The elbow stood at y 1,353.6 um against half the box's height of
       1,353.24 um, so the block took 0.36 um of the quarter that the notch
       must leave to the channelizer.
     - low
     - The band is 150.84 um, lane 3 stands on row 398 and the box is
       2,714.04 um high; the elbow lies 3.42 um below half the height. The
       floorplan check requires the notch to hold the whole quarter.
     - floorplan check
   * - 46
     - Figures in the plan's text disagreed: the busiest spine cut placed
       inside lane 2's pin span, the bottom pins ending at 258.8 um, and
       "near 60%" for a cut at 62.9%.
     - low
     - The plan's text is corrected.
     - the plan
   * - 47
     - The wide lane keeps its side channels beside the window and spectrum A
       strips free of cells, 79.68 and 60.32 um wide, so between two lower
       lanes 163.04 um carry no cell at that height, four times the 40 um cap
       on plain channels.
     - low
     - No change. The cap is on the plain channels between lanes, which are
       19.2 um. The side channels lie inside the lane's outline and carry its
       wires between its bands, as the 1-bin lane's 45 um channels do, and
       without them global route failed (the plan's section Lane outline).
     - floorplan check (channels between lanes)
   * - 48
     - The 61.9% utilization counts the 53,575 um2 of cleared channels as free
       core, so the placer works at about 67% of the area that it may fill.
     - medium
     - The plan now gives both figures. Utilization keeps its definition, in
       which every channel of the core counts, and placement measured 62.7%
       against 61.8% in the 1-bin lane.
     - ``make GRADE=wide lane-report``; floorplan check
   * - 49
     - The outline assumes that placement adds 5% of cell area, where the
       1-bin lane's figures imply 5 to 8%, so the wide lane could place at
       up to 63.7%.
     - medium
     - The plan now quotes the measured placement, 62.7%, which lies within
       the floorplan check's tolerance of 62%.
     - floorplan check
   * - 50
     - The plan did not count the wires between the bands; read back from the
       trials' overflow, the chosen channels are near their adjusted capacity,
       not well inside it.
     - medium
     - The plan now gives the count from the placed layout, 328 nets across
       about 350 adjusted tracks (583 raw), and says that the channels are
       nearly full. Detailed routing is the test.
     - ``make GRADE=wide lane-route``: no router violation
   * - 51
     - The plan said every script is shared and the 1-bin grade unchanged,
       yet the lane's floorplan rules differ, with no settings by grade
       described.
     - medium
     - The plan names the four settings that the lane's make file and
       layout settings choose by grade. The 1-bin grade's floorplan files
       were compared with release 1.1's and are the same.
     - release run: the 1-bin grade's routed DEFs against release 1.1's
   * - 52
     - The interface specification fixed the lane chains at 665 flops and
       26.6 us a pattern, and register 0x0004 had no value, for either grade.
     - medium
     - The interface specification gives the wide grade's chains (740, 740,
       740 and 738 flops, 29.6 us a pattern) and register 0x0004 for both
       grades.
     - ``make GRADE=wide top-scan``; testbench
   * - 53
     - The plan spoke of two butterflies at 2 bins per cycle, where the lane
       section has one whole butterfly a cycle, which one 64-bit SRAM word in
       and one out can feed.
     - low
     - The text is corrected.
     - the plan
   * - 54
     - The 1.5% IR share per level was asserted for the wide grade without a
       figure, while the lane's cell area grows by 28%.
     - low
     - The plan quotes the 1-bin grade's drops (0.062% and 0.089% on VDD),
       far below the share.
     - sign-off's ir check of both wide levels
   * - 55
     - The window pins' positions on the moved notch were not stated.
     - low
     - The plan gives their start and pitch on the notch's edge.
     - floorplan check (notch ports)
   * - 56
     - The plan named no limits files for the wide grade.
     - low
     - The plan names both.
     - sign-off's lock check
   * - 57
     - A descriptor that cuts a window short with every bit of ``LANE_ENABLE``
       clear: the plan lowered ``win_ready`` after any descriptor that finds no
       free lane, and nothing exempted the cut window's successor, which the
       specification sends to the cut window's lane, so ``win_ready`` could stay
       low until software set a bit.
     - medium
     - The plan states that the hold applies only when no window is open (no
       sample beats owed), and that a cutting descriptor takes the cut window's
       lane without looking at ``enabled``. The RTL patch does so.
     - testbench case for a cut successor with every bit clear; equivalence of
       the ECO's netlist with the patched RTL
   * - 58
     - The plan gave the reset of ``lane_enable`` and ``enabled`` as 1, where the
       specification gives 0xF, and did not say how a reset to one is built from
       flops that reset to 0.
     - low
     - The plan gives 0xF and the inverted storage that synthesis uses.
     - testbench reset and read-back case; four-state reset simulation of the
       ECO'd top
   * - 59
     - Placement by the centre of joined pins is undefined for new gates that
       join only new gates, could pull ``enabled`` between the register file and
       the dispatcher into the matcher's crowded region, and nothing kept new
       cells out of the lanes' channels.
     - medium
     - The ECO stage places new cells in passes, each taking the centres found
       in the pass before, and reports how far legalization moved them. The
       layout section of the plan gives where they landed.
     - ECO stage report; sign-off's slack check of the paths into ``enabled``
   * - 60
     - The sites of removed gates that no new cell takes were not refilled, and
       that fill was not counted.
     - low
     - Every gap is filled again by new fill cells. The sign-off command counts
       no fill cell in ``cells_added`` or in its placement item, so fill is
       left out of both the target and the exceptions, and the ECO stage
       reports it.
     - sign-off's placement and drc checks of the ECO'd top
   * - 61
     - ``cells_added`` and ``nets_rerouted`` include repair buffers and the
       router's repair of neighbouring nets, which the patch alone does not
       give, and clock, scan and reset nets that gain pins were left out. A
       resized frozen cell could overlap a locked neighbour.
     - medium
     - The targets are the patch's counts plus named allowances, each derived
       in the plan. The ECO's repair may resize only new cells, so no frozen
       cell changes size.
     - sign-off's goals and frozen checks of the ECO'd top
   * - 62
     - The specification's scan table gave six equal top ``clk`` chains, which
       the ECO's eight new flops make unequal, and the plan did not say which
       chain takes them or where their scan enable and reset come from.
     - medium
     - The specification gives revision 2's chain lengths. The plan says that the
       flops join the chain that they lengthen least, take the scan enable of
       their chain successor and the reset that the patch names.
     - scan shift and capture simulation of the ECO'd top
   * - 63
     - Hold repair was limited to the new flops' data and scan inputs, and left
       out their chain successors, the short paths into ``enabled`` and the
       changed registers now fed from a new clock leaf.
     - medium
     - The ECO's repair covers every endpoint in functional mode, with only new
       cells and touched nets changeable. Shift mode is judged by sign-off and
       flat timing.
     - sign-off's slack check in both modes at the fast corner; flat timing
   * - 64
     - The plan's table of changed registers summed to 124 bits against the
       patch computation's 106 inputs and 8 new flops.
     - low
     - The table now lists the registers as the patch computation finds them,
       106 inputs and 8 new flops.
     - equivalence of the ECO's netlist with the patched RTL
   * - 65
     - The free-site figures used overlapping boxes, one of them partly east of
       the elbow, and a single figure for two areas.
     - low
     - The plan reports where the new cells landed and the free sites of
       separate areas.
     - the plan
   * - 66
     - The section said that the lane keeps the wide lane's outline, and
       cited a freeze section that did not exist. At the wide outline the
       trial's cells would fill 62.1%, over the 62% of the specification,
       and nothing locked held the grade to any outline.
     - medium
     - The floorplan script sizes the lane from the grade's own netlist, as
       in the wide grade: 928.32 x 1,330.56 um, an expected 61.8%. The plan
       gives the top's box and L that follow, and the section RTL freeze of
       the 150 MHz grade gives the outline that joins the limits.
     - the floorplan check (lane utilization, pins, outline) and sign-off's
       ``die_area_um2`` goal at the top
   * - 67
     - The spine-hop row put lane 0's 1.6 mm into two hops of at most
       1.5 ns, which cover only 1.2 mm at the plan's 2.5 ns a mm. The answer
       hop, from the tracker's read registers to lane 0's boundary registers,
       and the result word's path into the FIFO SRAM had no budget; at the
       plan's wire rate the far answer register would miss by 0.28 ns.
     - medium
     - The budgets give each of the three hops its own row, with the distance
       up to which it meets timing, and the routed top's slack for each.
     - routed timing of the top, lane 0's answer +3.71 ns and the FIFO's
       inputs +3.75 ns; sign-off's slack check
   * - 68
     - The lane SRAM's inputs were said to have negative setup, but the write
       and memory enables need up to 0.56 ns, and the 0.8 ns of early SRAM
       clock ignored the derates on the two clock branches.
     - low
     - The plan gives each input's setup, states that every input path starts
       at a register, and asks for 0.9 ns of nominal difference between the
       SRAM branch and the read registers.
     - the lane's timing after the tree and sign-off's slack check
   * - 69
     - The round trip's edge budgets (three compare levels into the SRAM
       address, the loop update) and the time left inside the block at the
       top's ports were not derived again at 6.666 ns.
     - low
     - The plan derives them and gives the routed slack of each.
     - routed timing of the top; sign-off's slack check
   * - 70
     - A one-period bound on the resets was said to make every synchronizer
       see the same release edge, which no bound can do, and the lane's shift
       bound was quoted as 40 ns where its constraints give 20 ns.
     - low
     - The bound keeps the spread of the release under one cycle, so the
       lanes and the top leave reset within about two cycles, inside the
       8 cycles in which ``win_ready`` stays low. The shift bounds are quoted
       for each level.
     - the reset runs of the testbench and the four-state reset simulation
   * - 71
     - The interface specification gave ``clk`` at 130 MHz only, the minimum
       reset as ten ``clk`` cycles, and revision 2's scan counts from the
       ECO's stitching, which the 150 MHz grade does not use.
     - low
     - The specification gives the 150 MHz clock, twelve cycles for 80 ns at
       that clock, and the grade's top chains of 640 or 641 flops.
     - the floorplan and scan check and the scan shift simulation of the
       grade
   * - 72
     - The crossing row said that each synchronizer's second stage has a
       whole ``clk`` cycle to settle. It has about 5.9 ns once uncertainty,
       setup and clock-to-output are taken off.
     - low
     - The plan gives the settling time.
     - the plan
   * - 73
     - A request that the master still held after its acknowledgement
       through a reset of one domain was taken as a new transfer after the
       release. When the master lowered it before that transfer completed,
       the completion still raised ``reg_ack``, and the master took it as the
       acknowledgement of its next request, whose fields the port never took:
       the next write was lost. The reason given for the reset bound in the
       constraints said that it makes every synchronizer see the same
       release edge.
     - serious
     - The port notes that ``reg_req`` fell while a transfer was under way
       and returns to idle at its completion without raising ``reg_ack``, so
       that the next request is taken afresh. The interface specification
       states the outcome in its Resets table. The constraints give the
       bound's reason as in row 70.
     - reset_min
   * - 74
     - Revision 2's netlist patch read ``win_ready`` for the new lane choice
       from the output port's own net, behind the port buffer, instead of from
       the register that drives that buffer. The block's path from
       ``win_valid`` into ``u_dispatch.enabled`` then slowed with the load
       hung on ``win_ready``, through the output slew of the gate that read
       it, and the slow-corner timing view, made at the view's own loads,
       gave ``win_valid`` 0.064 ns less setup slack than flat timing.
     - low
     - The patch no longer matches an output port's net behind its own
       buffer, so new gates read the buffer's input, which carries the same
       value. The plan's section Lane-enable ECO says so.
     - the hand-off read-back of revision 2's timing views
