Closure of both levels
======================

This record follows the work that took the top from a setup miss and an open flow gate to
the release layout. Each class of fault has its failing lines, the cause, the fix and the
figures before and after. Figures before come from ``make signoff`` at 9121cf6 (top) and
be0d874 (lane). Figures after come from ``make signoff SIGNOFF_ARGS=--record`` at
3c95129 unless a line names an experiment. Experiments ran the flows on a separate
checkout and were judged with ``signoff run ... --only slack,electrical,routing``; their
letters (run a to run z) match the rows of the runs table. Releases 1.0.1, 1.0.2 and 1.1 and
their figures are recorded in ``release_1_0_1.rst``, ``release_1_0_2.rst`` and
``release_1_1.rst``.

Setup of the top's matcher
--------------------------

Sign-off at 9121cf6 missed setup on two endpoints::

    fail setup/func/slow_1p08V_125C: -0.19717 ns (at least 0), u_matcher.group_distance[4][1]
    to u_matcher.s3_matched; 2 of 8483 endpoints miss, by 0.2197 ns in all

Of the path's 7.0 ns, 4.3 ns were the last level's 9-bit compares (seven ``a221oi`` stages
and an ``and4`` into six loads) and 2 ns the wires at either end (180 fF after the start
register, 203 fF into the flag's register). Moving the SRAM read registers beside their
pins in the run before had moved the matcher, and the flow could not see the miss: its repair
aimed at 0.4 ns of margin on estimates that ignored most of the extracted resistance (next
section).

Three fixes went in. The match flag is now the OR of the eight groups' tolerance bits, which
equals the old flag because the nearest user is a candidate exactly when some group's nearest
is (commit b5d7bff, design review row 21). The flow times and repairs at sign-off's RC
corners, and a repair on the routed wires mends what global route misjudged. A fence that
held the matcher's registers at the elbow was tried (run i) and made things worse: the
tracker's paths grew to -1.5 ns and global route failed.

=======================  ================  ===========
Figure                   9121cf6           3c95129
=======================  ================  ===========
setup, slow, sign-off    -0.197 ns         +0.468 ns
TNS                      -0.220 ns         0
hold, fast, sign-off     +0.015 ns         +0.087 ns
=======================  ================  ===========

The flow against sign-off
-------------------------

Sign-off extracts each level once with the kit's rules and the technology LEF's via
resistance (20 ohm for Via1 to Via4), and times the slow corner with the capacitance 12%
higher and the fast corner 12% lower. The flow differed in three ways: the kit's estimate
file writes 2 ohm per via into the database, so every extraction of the flow had a tenth of
the via resistance; both corners used the nominal capacitance; and TopMetal1, on which the top
routes its longest wires, had no resistance or capacitance at all in the estimates. A long
wire with many vias therefore read up to 0.6 ns faster in the flow.

``flow/common/layer_rc.tcl`` now gives estimates the kit's layer values scaled to each corner,
the LEF's via resistance and TopMetal1's values from the LEF. ``flow/common/rc_corners.tcl``
sets the LEF's via resistance before every extraction and writes each corner's SPEF by its
capacitance scale, as sign-off does; the flow's routed reports, the lane's timing views, the
routed-wire repair and flat timing read those. The top's setup margin of 0.4 ns, which had
stood in for the difference, is gone. The difference of worst slack between the flow's routed
report and sign-off, on the same layout:

========================================  ==============  ==============  ==============
Layout                                    flow setup      sign-off setup  flow - sign-off
========================================  ==============  ==============  ==============
top, run b (kit's vias, corners scaled)   +0.721          +0.618          +0.103
top, run k (LEF's vias)                   +0.037          +0.120          -0.083
top, bcd55df (first clean rebuild)        +0.262          +0.378          -0.116
lane, bcd55df                             +0.713          +0.793          -0.080
top, 3c95129                              +0.379          +0.468          -0.089
lane, 3c95129                             +0.713          +0.793          -0.080
========================================  ==============  ==============  ==============

Hold at the fast corner agreed within 0.01 ns on every layout (top bcd55df: flow +0.090,
sign-off +0.087 ns; lane: +0.085 and +0.082 ns). The flow now reads setup about 0.1 ns worse
than sign-off, which is the safe side; its remaining error is the placement estimate, which
the repair on routed wires no longer depends on.

Every SRAM read registered at once
----------------------------------

The project's check (``scripts/check_sram_reads.py``, run as ``lane-sram-check`` and
``top-sram-check``) lists each SRAM data output with its sinks, their kind, the net's
capacitance and length, and fails on any sink that is not a flop's functional data pin or on
a net over the SRAM's 64 fF. On the layouts of be0d874 and 9121cf6 it failed 41 lane outputs
and 42 top outputs: placement and repair had put buffers and inverter pairs (``rebuffer*``,
``max_cap*``) on them, among them 28 of the result FIFO's 32. Timing-driven placement had
inserted some before the flow's own hook ran. Moving the registers after placement was not
enough either: the legalizer put one of the loop memory's registers 90 um away, in the gap
between the two user-state SRAMs, since the matcher had taken the rows under them, and its
output then carried 73.4 fF at sign-off (run c).

Every SRAM data output is now kept from repair from the floorplan on
(``flow/common/read_nets.tcl``), and after global placement each read register is fixed in
the first row clear of the SRAM's halo, straight across from its pin, in pin order
(``flow/common/read_registers.tcl``). Outputs that no logic reads (32 of the count memory's
64 bits and 40 of the loop memory's) have no register and are listed as not read. At
3c95129 the check passes at both levels: all 192 lane outputs and the 88 top outputs that are
read drive one flop data pin each, at most 33.5 fF in the lane and 36.3 fF at the top.

Global route of the top
-----------------------

Global route of the top ended with 122 tracks of overflow at the placement seed that the
flow had chosen out of five, all on edges that still had free tracks. The congestion
reports and the unit pictures showed where: the matcher's 16,000 cells and about 8,600 repair
buffers packed the spine's west end and the corridor's mouth to full density, where every
wire between the spine and the bottom ports turns down. Its local wires (the residue
broadcasts and the repair's own nets) made up over 90% of the nets on the overflowing edges.

========  ===================================================================  ==========  ===========
Run       Change                                                               Overflow    Setup, CTS
========  ===================================================================  ==========  ===========
9121cf6   seed 3 chosen, 0.4 ns setup margin                                   122         
a         no margin, estimates at sign-off's corners, default seed              11          +0.942
b         Metal3 reserve 0.15                                                  1           +0.972
c         read registers moved (not fixed), match flag change                   67          
d         Metal2 reserve 0.35                                                  28          +0.743
e         placement density 0.58                                               1,021       +0.334
f         read registers fixed                                                 611         
g         corridor's sparse region up to the waist                             660         -2.800
i         fence holding the matcher's registers at the elbow                   failed      -6.895
j         cell density at most 55% in the spine's west end                     2,792       -3.054
k         LEF via resistance in estimates                                      375         -1.233
l         corridor 238.56 um, channels between lanes 18.72 um                  196         +0.102
y         placement without timing-driven spreading, notch on the router grid  1           +0.644
========  ===================================================================  ==========  ===========

Each change was judged at global route. The overflow moved by hundreds of tracks with small
changes while the timing-driven placer packed the matcher: spreading it (runs e, g, i, j)
lengthened its paths and the repairs added more buffers. Placing by wire length and density
alone (run y) left the matcher spread over the spine, and overflow fell to one track on one
edge, beside the user-state SRAM's pins where the read registers' clock leaves. At placement
seeds 2 and 3 the same flow gave 1 and 3 tracks. The notch's edges now lie on the router's
7.2 um cell grid: before, one cell cut by the notch held clk's wide wire and rst_n with four
tracks and overflowed. Global route does not end with zero overflow, so this item stays open;
detailed routing ends without a violation in every run.

Router markers at the notch
---------------------------

The router counted the notch of the L-shaped die as an obstruction that touched the 70 window
pins and marked each pin. Before detailed routing the die is now the L's bounding box and the
notch is blocked on every routing layer from the L's edge, with a window one minimum spacing
wide and deep round each window pin (``flow/mud_top/route_outline.tcl``); the L is restored
after routing. The first version left a gap of one spacing between the L's edge and the
blockage, and sign-off's routing check of bcd55df found four spacing markers where a wire ran
0.07 um from the notch's upright edge::

    fail rules/Metal_Spacing/Metal4: 2 ... _01908_ and obstruction ... at 1454.810 1474.670 um

With the blockage from the edge, the router reports no violation and sign-off's routing check
passes (3c95129).

Reset into the lanes
--------------------

Each lane's ``rst_n`` was an unconstrained endpoint at the top: the lane's timing view carried
the check of its reset synchronizer as a setup check, which a path from an unclocked port does
not constrain. ``flow/mud_lane/views.tcl`` now names that check a recovery and removal check.
The top's flow gate counts 0 unconstrained endpoints in the functional mode, besides the 15
inputs that no logic reads, which sign-off lists. In shift mode ``test_mode`` passes ``rst_n``
straight to the clk_up synchronizer; the gate notes that pin as bounded by its 40 ns maximum
delay (33.9 ns of slack). Flat timing reports the path from ``rst_n`` to each lane's
synchronizer: 5.898 to 6.444 ns of slack at the slow corner and at least 7.010 ns at the fast one, the least on lane 0.

Lane mutants
------------

The benches caught 24 of 30 mutants. The new lane case ``lane_trailing`` sends sample beats
while a complete window waits in the window memory and checks that the lane refuses them and
that the window's reports stay exact; it catches the intake's FILL mutant (25 of 30). The
command's proof replaced six other mutants of the draw: 2, 7, 24, 25 and 28 of ``mutants.csv``
were proved equivalent and 10 was set aside. It left the five survivors undecided, also at
three times its time limit, so the row in ``signoff/pending`` begins with 'tool:'.

That the survivors change no lane output for any input rests on reading the RTL, not on a
proof:

* 0, 26 and 29 (``u_fft.top_delay``, ``u_cancel.p_re`` and ``u_cancel.read_word`` without
  reset): each register is loaded before any use and flushed ahead of the first write that
  reads it.
* 23 (the clip at ``lane_search.sv:294`` stuck off): the quotient reaches at most 8, where
  clipped and unclipped fractions agree.
* 14 (spectrum B written whenever spectrum A is): writes to A fall on odd cycles after a
  group's first read and reads of B on even ones, for every spreading factor.

Flat timing at sign-off's corners
---------------------------------

``make flat-timing`` extracts each level at each corner's RC with the LEF's via resistance,
links the top with its four lanes as netlists, and times both modes at the slow and fast
corners. It fails on any negative slack or missing section.

==========  =========  =========  ========  ========  ===========  ==========
View        Setup WNS  Setup TNS  Hold WNS  Hold TNS  rst_n slack  Boundary
                                                                   skew
==========  =========  =========  ========  ========  ===========  ==========
func slow   +0.379     0          +0.257    0         5.898        0.198
func fast   +2.563     0          +0.087    0         7.010        0.075
shift slow  +5.100     0          +0.257    0         32.825       0.198
shift fast  +6.729     0          +0.087    0         37.222       0.075
==========  =========  =========  ========  ========  ===========  ==========

Figures are in ns, from ``build/flat/flat_timing.rpt`` of the release run at 3c95129. The
worst setup across a lane's boundary is +4.225 ns (lane 2's report hop) and the worst hold
+0.576 ns (lane 2's report hop); the largest skew between the registers on either side of a
boundary is 0.198 ns.

Scan chains, IR drop and the register port
------------------------------------------

The top's ``clk`` flops are stitched into six chains of 639 or 640 flops and the ``reg_clk``
flops into a seventh, so a pattern shifts in 665 cycles (design review row 20). ``reg_ack``
comes from a ``reg_clk`` register (row 19). The top's sign-off counts each lane at the power of
its own workload run (18.54 mW), and its IR drop adds to the lane's own: on VDD the lane drops 0.062% and the top 0.094%, 0.156% together; on VSS 0.061% and 0.079%, 0.140% together, against 3% per rail.
