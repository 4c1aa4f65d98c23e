Chickadee-MUD plan
==================

Chickadee-MUD is the multi-user demodulator bank of the satellite IoT
gateway. It takes symbol windows of a chirp spread-spectrum signal from the
window stager, finds the peaks of up to four users in each window, assigns
each peak to one of 64 tracked users and delivers one 32-bit result word per
peak to the SoC fabric. It is built in IHP SG13G2 and runs at 130 MHz.

The bank has two levels. The lane, ``mud_lane``, is hardened once and placed
four times. It dechirps a window, transforms it with an in-place radix-2 FFT
and searches the spectrum for its strongest peak. Once the top has said which
user the peak belongs to, the lane subtracts that user's leakage and searches
again. The top, ``mud_top``, dispatches windows to the lanes, matches each
reported peak to a user, runs the timing and frequency loop of each user,
queues the results and holds the register port. What you see at the ports,
and the exact arithmetic behind each result, is given in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 50

   * - Level
     - Placed
     - Cells, plan's first estimate
     - SRAMs
   * - ``mud_lane``
     - 4 times
     - 24,000
     - three ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``mud_top``
     - once
     - 24,000 of its own
     - two ``RM_IHPSG13_1P_64x64_c2_bm_bist``, one
       ``RM_IHPSG13_1P_256x32_c2_bm_bist``

The sizing parameter is ``BINS_PER_CYCLE`` in the package ``mud_pkg``. It
sets how many bins each lane's FFT, search and cancellation handle per cycle
(2 as planned, 1 accepted). You set it in the package and never at an
instance, because all four lanes are the same hardened block. It is chosen
from the first synthesis to come nearest the planned size. The throughput
goals scale with it, so the testbench prints ``FIGURE bins_per_cycle`` beside
its cycle counts.

Lane
----

A lane processes one window while its window SRAM takes the next. Each SRAM
word holds two complex values of 16-bit I and Q. At ``BINS_PER_CYCLE`` = 2
one butterfly is done per cycle, with one word read from one spectrum SRAM
and one word written to the other. In stages whose butterfly pairs lie in
different words, two words are read and two written over two cycles, so the
rate holds. At ``BINS_PER_CYCLE`` = 1 the datapath is half as wide and each
pass takes twice as long.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Function
   * - intake
     - ``lane_intake``
     - Counts ``N/2`` sample beats after each descriptor, writes them into
       the window SRAM and keeps the descriptor.
   * - dechirp
     - ``lane_dechirp``
     - Generates the reference chirp (phase accumulator and sine table) and
       multiplies the samples by it as FFT stage 1 reads the window SRAM.
   * - FFT
     - ``lane_fft``
     - Radix-2 butterfly with its addresses and twiddles. Stage 1 writes
       spectrum SRAM A, and each later stage reads one spectrum SRAM and
       writes the other.
   * - search
     - ``lane_search``
     - Magnitude and running maximum. The first search runs on the last FFT
       stage's outputs as they are written. Once the peak bin is known, it
       fetches the two neighbours and interpolates the fraction.
   * - cancellation
     - ``lane_cancel``
     - Subtracts the leakage kernel around the answered position while the
       next search runs in the same pass. After an unmatched answer it
       cancels at the lane's own measured position, so that the next search
       moves on.
   * - control
     - ``lane_ctrl``
     - Sequencing, the report and answer handshake, and the status counters.

The lane's ports, and the report and answer formats, are given in the
interface specification, section Lane ports.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Unit
     - Module
     - Function
   * - dispatch
     - ``mud_dispatch``
     - Registers the window bus at the elbow, discards beats until a
       descriptor (``win_first``), sends each window to a lane as the
       interface specification, section Window input, states, adds the
       buffer tag and the channel's frequency word to the descriptor and
       forwards the beats.
   * - matcher
     - ``mud_matcher``
     - Round-robin arbiter over the four report buses and the register
       port's user-state accesses. Holds the predicted residue, channel and
       active bit of all 64 users in flops and picks the nearest candidate.
   * - tracker
     - ``mud_tracker``
     - Reads and writes the user state in the two 64x64 SRAMs, runs the
       timing and frequency loops, keeps the window-age sets, answers the
       lane and writes the result word.
   * - result FIFO
     - ``mud_result_fifo``
     - 256 words in the single-port 256x32 SRAM. Writes come first, and a
       result written into an empty FIFO goes straight to the output
       register.
   * - register file
     - ``mud_regs``, ``mud_reg_port``
     - The port's handshake in the ``reg_clk`` domain and the registers in
       the ``clk`` domain.

The matcher serves one request at a time, from its grant to the write of the
user state, so every match sees the updates of all earlier ones. The order
of matches and of result words is described in the interface specification,
section Matching and tracking.

Word lengths and scaling
------------------------

The interface specification, section Lane processing, defines each
operation, including rounding and saturation. The widths that follow
from it are listed below. The sine table, the twiddles and the leakage
kernel are Q1.14 values (16384 stands for 1.0), stored in 16 bits because
+16384 is a valid entry.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Quantity
     - Bits
     - Note
   * - input sample, I and Q
     - 16
     - signed
   * - dechirped sample
     - 16
     - the product is halved and cannot exceed about 23,200, so no
       saturation
   * - butterfly sum before halving
     - 17
     - ``(a + b + 1) >> 1`` always fits 16 bits
   * - butterfly difference ``u``
     - 17
     -
   * - rotated difference before ``sat16``
     - 18
     - saturated to 16 bits, although the values stay in range (see
       below)
   * - spectrum value, I and Q
     - 16
     - two complex values to a 64-bit SRAM word
   * - magnitude ``M``
     - 17
     - unsigned
   * - fraction
     - 4
     - signed, sixteenths of a bin
   * - position ``pos``
     - SF + 4
     - sixteenths of a bin, 14 bits at SF10
   * - residue and predicted residue ``P``
     - 8
     - sixteenths of a bin, modulo 16 bins
   * - ``tau`` and ``nu``
     - 12
     - 1/256 bin, ``tau`` unsigned and ``nu`` signed
   * - cancelled value before ``sat16``
     - 18
     -

The dechirp scales by 1/2, because a Q1.14 reference is applied with a
shift of 15. Each FFT stage scales by another 1/2, so that the transform as
a whole divides by ``N``. A tone centred on a bin adds up coherently over
``N`` samples, which cancels the ``1/N``, and the gain from input amplitude
to peak is 1/2 for all spreading factors. A full-scale tone (amplitude
32,767) therefore peaks at a complex magnitude of about 16,384. Its
magnitude estimate ``M`` lies between 16,384 and about 18,300, depending on
the phase of the peak, since ``max + min/2`` overestimates by up to 11.8%.
A tone half a bin off centre peaks at about 0.64 of that level. The reset
value of ``THRESHOLD`` (1,024) is the peak of a tone 24 dB below full
scale.

No butterfly can raise the largest magnitude in the spectrum, because the
sum and the difference are both halved and a twiddle has unit magnitude.
The dechirped samples stay below about 23,200 (a full-scale I and Q pair
halved), so every value in the FFT stays below that too, whatever the
input. The ``sat16`` of the butterfly therefore never acts, and only the
one in the cancellation can, when a subtraction overshoots.

Matching
--------

A symbol value ``v`` moves a user's peak by a whole number of 16-bin steps,
and a half-step window moves it by ``N/2`` bins, also a multiple of 16.
Neither changes the position of the peak modulo 16 bins, so the matcher
tells users apart by that residue (8 bits, in sixteenths of a bin) and
computes the symbol value from the rest of the position. The rule, the tie
break and the symbol-value formula are given in the interface
specification, section Matching and tracking.

``TOLERANCE`` is in sixteenths of a bin. Users on one channel must hold
residues more than twice the tolerance apart. ``k`` users fit on one channel
only if ``k * (2 * TOLERANCE + 1) <= 256``. At the reset value of 24
(1.5 bins), a channel therefore holds at most five users. If you spread the
64 users evenly over the 8 channels, set ``TOLERANCE`` to 15 or less.

The matcher computes the 64 residue errors in parallel, flags the
candidates (active, on the report's channel, within tolerance) and selects
the smallest ``|err|`` with six compare-and-select levels. Each level takes
about 1.2 ns at the slow corner, so the selection is split over two cycles
(see Match round trip). The full selection is needed, because the rule still
applies when a configuration breaks the spacing above.

Tracking loops
--------------

Each user has a timing offset ``tau`` and a frequency offset ``nu``. The
frequency offset is the drift of the residue from one window to the next, so
the timing loop adds it to ``tau`` each time it takes a measurement, and
both loops also add a shifted share of the measured error. ``GAIN_TIMING``
and ``GAIN_FREQ`` in the ``LOOP`` register set the two shifts (1 and 3 at
reset, that is 1/2 and 1/8 of the error). The equations are in the
interface specification, section Matching and tracking.

A loop takes a measurement only from a window dispatched after the one that
it last took, under the window-age rule of the same section. A window in a
lane is identified by its lane and buffer tag, so at most eight windows are
in flight. The tracker keeps an 8-by-8 matrix of which of them was
dispatched before which, and for each user an 8-bit set. The sets are kept
in flops (512 of them) rather than in the user-state SRAMs, because a window
that finishes must leave every set in the same cycle.

Match round trip
----------------

The round trip runs from the lane's report register to its answer register.
Without waiting at the arbiter it takes 8 cycles, against a limit of 10.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Edge
     - Place
     - Register, or SRAM action
   * - 0
     - lane
     - report output register
   * - 1
     - spine, beside the lane
     - report boundary register
   * - 2
     - matcher, at the elbow
     - arbiter grant and report
   * - 3
     - matcher
     - 64 residue errors and candidate flags
   * - 4
     - matcher
     - nearest candidate in each group of eight
   * - 5
     - user-state SRAMs
     - both take the read address, after the last three compare levels
   * - 6
     - tracker
     - read data registered in the wrapper, which drives the answer
   * - 7
     - spine, beside the lane
     - answer boundary register
   * - 7
     - tracker
     - write-back registers (updated state) and the result word
   * - 8
     - lane
     - answer input register
   * - 8
     - tracker
     - both user-state SRAMs take the write-back, the predicted residue
       and the window-age sets are updated, and the result FIFO SRAM takes
       the result word

The path from edge 4 to edge 5 holds three compare levels (about 3.6 ns)
after a register's clock-to-output, and ends at the SRAM's address pins.
With 5% derate on the data path and the SRAM's setup, about 1.9 ns remain
at the slow corner. The loop arithmetic from edge 6 to edge 7 is two 12-bit
additions and a clip. A request holds the matcher from its grant at edge 2
until the read data has reached the write-back registers at edge 7. The
next grant is registered at edge 8, when the write-back and the updated
residues land, so each request occupies the matcher for six cycles. A
report that finds the other four requesters ahead of it therefore waits at
most 24 cycles. Each further cycle that a request holds the matcher adds 16 cycles to the worst
wait of a four-user window.

Cycle budget
------------

The table gives the cycles that one lane spends on a window with four users,
at both settings of ``BINS_PER_CYCLE`` (``B``). A pass over the spectrum
takes ``N/B`` cycles. The pipeline fill of about 20 cycles a pass is an
estimate until the pipeline depths of the RTL are known. The neighbour fetch
reads the two words that hold bins ``k - 1`` and ``k + 1``, which the
bit-reversed order of the last stage places in other words than bin ``k``,
and then interpolates. It is budgeted at 8 cycles a search.

.. list-table::
   :header-rows: 1
   :widths: 40 16 11 11 11 11

   * - Step
     - Cycles
     - SF10, B = 2
     - SF7, B = 2
     - SF10, B = 1
     - SF7, B = 1
   * - stage 1 with dechirp, window SRAM to spectrum A
     - ``N/B``
     - 512
     - 64
     - 1,024
     - 128
   * - stages 2 to SF, ping-pong
     - ``(SF-1)*N/B``
     - 4,608
     - 384
     - 9,216
     - 768
   * - first search, on the last stage's writes
     - 0
     - 0
     - 0
     - 0
     - 0
   * - neighbour fetch and interpolation, four searches
     - 4 x 8
     - 32
     - 32
     - 32
     - 32
   * - three cancellation passes with search
     - ``3*N/B``
     - 1,536
     - 192
     - 3,072
     - 384
   * - four round trips, without waits
     - 4 x 8
     - 32
     - 32
     - 32
     - 32
   * - waits at the arbiter, worst case
     - 4 x 4 x 6
     - 96
     - 96
     - 96
     - 96
   * - pipeline fill, ``SF + 3`` passes
     - ``(SF+3)*20``
     - 260
     - 200
     - 260
     - 200
   * - total
     -
     - 7,076
     - 1,000
     - 13,732
     - 1,640
   * - limit
     -
     - 8,192
     - 1,024
     - 16,384
     - 2,048
   * - margin
     -
     - 1,116
     - 24
     - 2,652
     - 408

In short, a window takes ``(SF + 3) * (N/B + 20) + 160`` cycles. SF7 is the
tight case, because the fill, the neighbour fetches, the round trips and
the waits do not shrink with the window. The window SRAM is free once stage
1 has read it, so intake of the next window (``N/2 + 1`` beats) overlaps the
FFT. The testbench prints ``FIGURE lane_window_cycles`` (SF10) and
``FIGURE sf7_window_cycles`` from a sustained four-user run, and
``FIGURE match_round_trip_cycles``, the worst round trip of an answer that
did not wait. The locked goals multiply the two window figures by
``BINS_PER_CYCLE`` and hold them to 16,384 and 2,048.

Memories
--------

Each SRAM sits behind its wrapper (``mud_sram_512x64``, ``mud_sram_64x64``,
``mud_sram_256x32``), which ties the BIST inputs inactive and ``A_DLY``
high. Its read data goes straight into the wrapper's ``rdata`` register with
no logic between, and that register is placed at the SRAM's data pins. The
SRAM takes address and enable at edge ``t``, and ``rdata`` is valid after
edge ``t + 1``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 10 30 18

   * - SRAM
     - Count
     - Size, um
     - Area, mm2
     - Role
     - Clock-to-output, slow corner
   * - 512x64, lane
     - 3 a lane
     - 784.48 x 191.34
     - 0.150
     - window SRAM (one window of up to 1,024 samples), spectrum SRAMs A
       and B (ping-pong copies of the 1,024-bin spectrum)
     - 6.4 to 6.6 ns
   * - 64x64, top
     - 2
     - 784.48 x 64.36
     - 0.050
     - user state (``tau``, ``nu`` and the two counters), one word per user
       in each, addressed together
     - about 5.2 ns
   * - 256x32, top
     - 1
     - 416.64 x 118.78
     - 0.049
     - result FIFO
     - about 5.2 ns

The read path from the SRAM to its ``rdata`` register has 7.692 ns less
0.23 ns of uncertainty, that is 7.462 ns. With 5% derate the 512x64's
clock-to-output becomes 6.72 to 6.93 ns, and the capture register needs
0.1 to 0.2 ns of setup at the SRAM's output slew. That leaves 0.33 to
0.64 ns. The lane's clock tree therefore clocks each lane SRAM about 0.3 ns
early against its ``rdata`` register, which raises the worst case to about
0.6 ns. The paths into each lane SRAM start at registers, so that they can
give up that time. The 64x64 and 256x32 become about 5.46 ns with derate and
keep about 1.8 ns, so the top's SRAMs are clocked with their neighbours.
Their inputs then need hold padding at the fast corner, where the lane's
early SRAM clocks give hold margin instead.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Name
     - Kind
     - Value
   * - ``clk``
     - main clock, lanes and top
     - 7.692 ns (130 MHz), setup uncertainty 0.23 ns, hold 0.05 ns
   * - ``reg_clk``
     - register port clock, asynchronous to ``clk``
     - 20 ns (50 MHz), setup uncertainty 0.6 ns, hold 0.05 ns
   * - ``rst_n``
     - reset of the ``clk`` domain, active low
     - released through ``mud_reset_sync`` in each lane and in the top
   * - ``reg_rst_n``
     - reset of the ``reg_clk`` domain, active low
     - released through ``mud_reset_sync`` in the register port

The behaviour of each reset alone and of both together, the minimum reset
length and the outcome of a transfer in flight are given in the interface
specification, section Resets. In short, each domain's registers are
cleared only by its own reset, the other domain's reset reaches it through a
``mud_sync`` synchronizer, and an access that the ``clk`` side has started
is always completed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Held
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` at 7.692 ns, ``reg_clk`` at 20 ns
   * - ``shift``
     - ``test_mode`` = 1, and ``scan_en`` free with an input delay, so that
       its buffer tree and the hold of the shift paths are timed
     - ``clk`` and ``reg_clk`` at 40 ns (25 MHz)

``test_mode`` makes each reset synchronizer pass its reset input straight
through, so that the tester controls reset.

Port timing at the top, with ``sg13g2_buf_4`` as the driver and 10 fF as the
load of each port:

.. list-table::
   :header-rows: 1
   :widths: 20 34 22 24

   * - Interface
     - Ports
     - Edge
     - Input and output delay
   * - window input
     - ``win_valid``, ``win_first``, ``win_last``, ``win_data``,
       ``win_ready``
     - notch's inner edge, next to the elbow
     - 3.1 ns on ``clk``
   * - results
     - ``res_valid``, ``res_data``, ``res_ready``
     - bottom
     - 3.8 ns on ``clk``
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - bottom
     - 9 ns on ``reg_clk``
   * - clocks and resets
     - ``clk`` and ``rst_n``, ``reg_clk`` and ``reg_rst_n``
     - elbow, bottom
     -
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - bottom
     - input delay on the shift clocks in ``shift``

Floorplan
---------

The outline is an L. Its bounding box is ``W`` x ``H``, and its upper-right
quarter belongs to the channelizer and the window stager. The elbow is the
inner corner at (``W/2``, ``H/2``).

Lane
~~~~

The lane is 880 x 1,175 um. From its pin edge upwards (drawn in R0):

::

   y=1175 +--+-------------------------------------+--+
          |  | spectrum SRAM B, 512x64, pins down  |  |
          |  +-------------------------------------+  |
          |   datapath band: FFT, search,             |
          |   cancellation                            |
          |  +-------------------------------------+  |
          |  | spectrum SRAM A, 512x64, pins up    |  |
          |  +-------------------------------------+  |
          |  | window SRAM, 512x64, pins down      |  |
          |  +-------------------------------------+  |
          |   logic band: intake, dechirp, control    |
   y=0    +-------------------------------------------+
          0  47.76                            832.24  880
             lane pins between x 40 and x 640 of the bottom edge

The window SRAM and spectrum SRAM A lie back to back. The three strips are
centred, which leaves side channels of 47.76 um on either side. These carry
the signals between the two bands on Metal2 and Metal4, which run vertically
at a pitch of 0.48 um, so the two channels offer about 400 tracks. The two
bands share 601 um of height, halos included, and their split follows the
synthesized area of their units. All 233 lane pins lie between 40 and 640 um
of the pin edge (a pitch of 2.6 um), clear of the top's user-state SRAMs
under lane 3.

Top
~~~

``W`` = 200 + 3 x 880 + 2 x 40 = 2,920 um, and ``H`` = 2 x (1,175 + 250) =
2,850 um.

::

   y=2850 +------------------+------------+
          | lane 3, R0       | top's      |
          | pins down        | region,    |     notch: channelizer
          |                  | no cells   |     and window stager
   y=1675 +-------------+----+------------+
          | band relays | user-state      |
          |             | SRAMs           |     window pins, clk, rst_n
   y=1425 +-------------+-----------------+------------------------------+
          | spine: dispatch, matcher and tracker at the elbow, boundary  |
          | registers and relays, result FIFO SRAM at the east end       |
   y=1175 +-----+----------------+--+----------------+--+----------------+
          |cor- | lane 2         |ch| lane 1         |ch| lane 0         |
          |ridor| MX             |  | MX             |  | MX             |
          |     | pins up        |  | pins up        |  | pins up        |
   y=0    +-----+----------------+--+----------------+--+----------------+
          0    200             1080 1120          2000 2040           2920
          bottom edge, x 0 to 200: results, register port, scan, reg_clk

The lower arm holds, from the left, the top's corridor (200 um wide, down to
the bottom edge), then lanes 2, 1 and 0, mirrored (MX) so that their pins
face up, with 40 um channels between them. The spine, 250 um high, runs the
full width above them. The upper arm holds the band (250 um high) along the
waist, lane 3 in R0 with its pins down, and the top's region (580 um wide)
beside lane 3 against the notch.

The two user-state SRAMs lie in the band at x 675 to 1,460, stacked with
their pins down towards the matcher. The upper one needs a gap of about
20 um for access to its pins, so together they take y 1,526 to 1,675. The
result FIFO SRAM (416.64 um wide) sits at the east end of the spine with its
pins down, where only lane 0's own wires pass beneath it. The top's region
beside lane 3 holds no cells: every wire into it would have to cross the
21.9 um channel at the elbow, because the user-state SRAMs span its whole
width and block Metal1 to Metal4 (row 17 of the design review). The results
run along the spine to the corridor with 0.97 ns of setup to spare, so they
need no register on the way.

The spine carries the window broadcast and the four report and answer buses
on Metal3 and Metal5, which run horizontally at a pitch of 0.42 um (about
1,190 tracks in 250 um). The busiest cut, just left of the elbow, carries
the window bus (67 signals), the settings (20) and the report, answer and
status buses of lanes 2 and 3 (134 each), about 355 signals. No bus runs
through a 40 um channel. Lane 3 is the farthest lane, with pins 1.07 to
1.67 mm from the elbow. Lanes 0 and 2 have pins 0.87 to 1.47 mm from it,
and lane 1 0.25 to 0.55 mm. The boundary registers beside each lane
(edges 1 and 7 of the round trip) give each of these hops a cycle.

Sizes and margins
~~~~~~~~~~~~~~~~~

Lane utilization is the placed standard-cell area (scan flops and buffers
included, fill, decap and taps left out) over the lane's core less its SRAM
footprints. The lane has no core ring, so its core is its outline. The
sign-off tool's utilization counts the SRAMs as well and reads higher. The
plan's first estimate is 15 um2 a cell, scan flops included. For a lane of
``C`` cells the figures follow from three formulas.

* The free area is 880 x 1,175 - 3 x 150,102 = 583,693 um2, and the
  utilization is ``U = 15 * C / 583,693``, which gives 61.7% at the planned
  24,000 cells.
* The lane height for 62% at a width of 880 um is
  ``H_lane = (450,307 + 24.19 * C) / 880`` um. At 24,000 cells this is
  1,172 um, rounded up to 1,175 um.
* The L's area is ``0.75 * W * H = 4,380 * (H_lane + 250)`` um2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Value, plan's first estimate
     - Limit
     - Margin
   * - lane utilization, by the definition above
     - 61.7%
     - 62%
     - 0.3 point
   * - bounding box
     - 8.32 mm2
     -
     -
   * - L, SRAMs included
     - 6.24 mm2
     - 7 mm2
     - 0.76 mm2 (10.8%)
   * - lane height at which the L reaches 7 mm2
     - 1,348 um
     -
     - that is up to about 30,400 cells a lane at 62%
   * - plain channels between lanes
     - 40 um
     - 40 um
     - none, and they carry only the top's power grid
   * - lane side channels
     - 47.76 um
     - inside the lane
     - an estimated 160 signals between the bands on about 400 tracks
   * - top's area outside lanes, channels and SRAMs
     - 1.86 mm2
     -
     - 15 x ``C_top`` um2 of cells, 19% at 24,000
   * - bottom-edge pins in the corridor's 200 um
     - 159
     -
     - a pitch of 1.26 um

The corridor is the top's own region, so its width is not capped.

Clocking
--------

``clk`` enters at the elbow beside the window pins. The top's tree balances
the boundary registers in the spine to the insertion delay of each lane, as
the lane's timing views give it at the slow and at the fast corner. The hops
between a lane's port registers and the spine's boundary registers have no
logic to absorb hold, so their skew must stay below the hop's clock-to-output
and wire delay less the hold time and 0.05 ns of uncertainty at the fast
corner. The project's flat timing across both levels reports that skew.

Inside the lane, each SRAM's clock pin is clocked early against its
``rdata`` register (see Memories). ``reg_clk`` enters at the bottom edge and
drives a small tree for the ``reg_clk`` side of the register port at the
foot of the corridor.

Clock gates sit behind ``mud_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``) in the lane's units and in the top's loops, so that all gates
are open while ``scan_en`` is high. Synchronizers sit behind ``mud_sync``. They carry
``reg_req`` into the ``clk`` domain, the acknowledge back into ``reg_clk``
and each domain's reset state into the other. The address, write-data and
read-data registers of the register port cross without synchronizers,
because they are held stable while the request or acknowledge that
qualifies them passes its two-stage synchronizer. Their paths are
constrained to one period of the receiving clock.

Scan
----

Full scan, with chains per clock domain, stitched by location after the
first global placement. No chain ends on the first stage of a synchronizer.
``scan_en`` gets a buffer tree. The numbering of the 23 chains at the
top is given in the interface specification, sections Top-level ports and Scan.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Chains
     - Domain
     - Where
   * - 4 a lane, 16 in all
     - ``clk``
     - the lane's ``scan_in[3:0]`` and ``scan_out[3:0]``, passed by the top
       to its bottom-edge scan ports
   * - 6
     - ``clk``
     - the top's ``clk`` flops
   * - 1
     - ``reg_clk``
     - the register port's ``reg_clk`` side

Chain lengths follow from the flop counts of the first synthesis, a lane's
flops over 4 and the top's ``clk`` flops over 6, so that no top chain is longer
than a lane's and a pattern shifts in about 665 cycles.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Grid
   * - ``mud_lane``
     - Metal1 rails. Metal5 straps only over the SRAMs, across their Metal4
       supply pins, so that Metal5 elsewhere stays free for the datapath
       band's wiring. TopMetal1 straps over the whole lane, with the supply
       pins on TopMetal1. Signals use Metal1 to Metal5.
   * - ``mud_top``
     - Metal1 rails. The top's three SRAMs stand upright from release 1.1,
       so their Metal4 supply bars run along Metal5: TopMetal1 straps at a
       12 um pitch cross the bars and join the TopMetal2 straps. TopMetal1
       straps outside the lanes, and TopMetal2 straps everywhere, joined to
       each lane's TopMetal1 pins. The top's supply pins are its TopMetal2
       straps (``VDD`` and ``VSS``). Signals use up to TopMetal1 outside the
       lanes. TopMetal2 carries power only.

The static IR drops of the two levels add along the path from the top's
supply to a lane's cells. Each level is therefore held to 1.5% of the
supply (18 mV at 1.2 V), so that their sum stays within 3% on each rail.

Synthesis results
-----------------

The first synthesis of each level, at the slow corner with every register
kept, gave the counts below. Cells include the SRAMs, and the top's count
leaves the lanes out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level and setting
     - Cells
     - Registers
     - Standard-cell area
   * - ``mud_lane``, 2 bins per cycle
     - 30,829
     - 2,960
     - 0.41 mm2
   * - ``mud_lane``, 1 bin per cycle
     - 22,342
     - 2,659
     - 0.31 mm2
   * - ``mud_top``, own logic
     - 22,296
     - 3,916
     - 0.16 mm2

One bin per cycle is the setting nearest the planned 24,000 cells a lane, so
``BINS_PER_CYCLE`` is 1. At this setting the multipliers of dechirp,
butterfly and cancellation are half as many, and each stage of the lane
takes twice the cycles. The throughput goals scale with the setting, and the
testbench measures 13,554 cycles for a 1,024-point window with four users
(goal 16,384) and 1,493 for 128 points (goal 2,048).

With 22,342 cells the lane's standard cells fill 62% of a core of 874.56 x
1,202.04 um less its three SRAMs, so the lane is 878.4 x 1,209.6 um. The L
built from it has a bounding box of 2,916.48 x 2,925.72 um and covers
6.40 mm2 of the 7 mm2 slot, with 38.88 um channels between lanes. Four
lanes and the top come to about 111,700 cells before scan, clock tree and
repair, against the plan's 120,000.

RTL freeze
----------

The RTL is frozen at commit ``a9f110c``, the last change to ``rtl/``. The runs that
followed (placement, routing and the whole sign-off of both levels, the testbench's new
phases against mutants) called for no further change to the RTL. A later change needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure at freeze
     - Value
   * - Lane outline
     - 878.4 x 1,209.6 um (1.0625 mm2), core 874.56 x 1,202.04 um
   * - Lane utilization, cells over the core less the SRAMs
     - 61.8% placed, 63.9% routed
   * - Top bounding box
     - 2,916.48 x 2,925.72 um, elbow at (1,458.24, 1,462.86) um
   * - Top die, the L
     - 6.40 mm2 of the 7 mm2 slot
   * - Channels between lanes
     - 38.88 um

Changes after RTL freeze
------------------------

The review of the first full sign-off (design review, rows 19 to 29) led to three changes of
the RTL and a revision of the top's floorplan. The lane's RTL and outline are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``reg_ack`` driven by a ``reg_clk`` register
     - the raw ``rst_n`` gated it through logic, so it could fall at any moment against
       ``reg_clk`` (row 19)
   * - the top's ``clk`` flops in six scan chains, 23 scan ports in all
     - the two chains of about 1,950 flops took three times a lane chain's shift (row 20)
   * - the matcher's match flag from the groups' tolerance bits
     - the path through the last compares missed setup by 0.197 ns (row 21)
   * - corridor 238.56 um wide, channels between lanes 18.72 um
     - the corridor carries every wire to the bottom ports; the plain channels carry only
       the power grid, and their limit is 40 um
   * - the notch's inner corner at (1,454.4, 1,461.6) um, on the global router's 7.2 um
       grid
     - a router cell cut by the notch held too few tracks for the window pins in it
       (row 24)

The bounding box is now 2,913.12 x 2,921.94 um (8.51 mm2, within the 8.53 mm2 of RTL
freeze) and the L covers 6.38 mm2 of the 7 mm2 slot. The channel at the elbow, between the
user-state SRAMs and the notch, is 18.08 um wide.

Floorplan of release 1.1
------------------------

This is the floorplan of release 1.1. It was first proposed from trial runs
through global routing, reviewed (rows 30 to 46 of the design review) and
then built and judged by the release run. The lane, the RTL, the testbench
and every target of the specification are unchanged.

The matcher and the tracker move into the top's region beside lane 3, which
held no cell in release 1.0.1. The two user-state SRAMs stand upright against
the region's sides, with their pins facing each other across it, and the
result FIFO stands upright in the corridor above the bottom ports. The spine
and the band then carry the relays, dispatch, the register file and the
wires between them, so they are 144 and 150.84 um high instead of about
250 um. The L covers 5.98 mm2 in a box of 2,943.36 x 2,714.04 um.

::

   y=2714.04 +------------------+--+-----------+--+
             | lane 3, R0       |C | matcher,  |L |
             | pins down        |  | upper     |  |   notch: channelizer
             |                  |  | part free |  |   and window stager
             |                  +--+-----------+--+
             |                  | matcher, tracker|
   y=1504.44 +------------------+-----------------+
             | lane 3 relays, register file, matcher's foot | window pins
   y=1353.6  +-----------------------------------------------+-----------------+
             | spine: relays of lanes 2, 1, 0, dispatch under the window pins  |
   y=1209.6  +-----+--------------+--+--------------+--+--------------+--+
             |FIFO | lane 2       |ch| lane 1       |ch| lane 0       |  |
             |     | MX, pins up  |  | MX, pins up  |  | MX, pins up  |  |
             |ports|              |  |              |  |              |  |
   y=0       +-----+--------------+--+--------------+--+--------------+--+
             0   268.8        1147.2 1165.92    2044.32 2063.04   2943.36
             C count memory, L loop memory, region x 878.4 to 1,468.8

Outline
~~~~~~~

The width follows from the corridor and the three lower lanes. The corridor
is 268.8 um (80 steps of the 3.36 um macro grid), the lanes 878.4 um and
the channels between them 18.72 um, so lane 0 ends at 2,941.44 um and ``W``
rounds up to 2,943.36 um. The 1.92 um sliver beside lane 0 is blocked for
cells. The spine raises the elbow to 1,209.6 + 144 = 1,353.6 um, which is
188 cells of the global router's 7.2 um grid. ``H`` must be at least twice
the elbow's height, so that the notch holds the whole upper-right quarter,
and an even number of rows, so that lane 3 stands on an even row: 2,714.04
um, 718 rows of 3.78 um, which leaves the band 150.84 um and puts lane 3 at
y = 1,504.44 um (row 398). The elbow's x is 1,468.8 um, the last router grid
line below ``W/2`` = 1,471.68 um. The notch is therefore 1,474.56 x 1,360.44
um, and the elbow lies 2.88 um left of and 3.42 um below the box's centre.

The L covers 2,943.36 x 2,714.04 - 1,474.56 x 1,360.44 = 5,982,346 um2, that
is 5.98 mm2 of the 7 mm2 slot and 0.40 mm2 less than release 1.0.1. The box
shrinks from 8.51 to 7.99 mm2.

Corridor
~~~~~~~~

The corridor holds the 167 bottom-edge pins, the register port and the port
buffers at its foot (y 0 to 300 um), and the result FIFO above them. The
FIFO stands upright against the west edge, where it has no pins, so its
read registers and logic lie in the strip between its halo (x 132.14 um) and
lane 2. Every wire between the bottom ports and the spine passes that strip.
The trials counted 157 to 299 such wires across the corridor at the FIFO's
height, depending on where the placer put the register port. At a corridor
of 238.56 um the strip was 106 um wide, about 300 adjusted tracks of Metal2
and Metal4, and global route overflowed along it. At 268.8 um the strip is
136.7 um. Above the FIFO the corridor is held to 30% density, which the
placer treats as nearly empty, so that only the wires pass there.

Spine and band
~~~~~~~~~~~~~~

Across the spine and the band a wire runs on Metal3 or Metal5, which give
0.85/0.42 + 0.95/0.42 = 4.29 adjusted tracks a micron of height. The spine
carries the window broadcast, the four report, answer and status buses, the
settings, scan and the corridor's wires; the band carries lane 3's buses
and the shared ones. Measured on the global routes of the trial at 144 um,
the busiest cuts are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cut
     - Wires
     - Share of the adjusted tracks
   * - spine at x 810 um, just east of lane 2's pins
     - 388
     - 62.9%
   * - spine at x 1,480 um, beside the elbow
     - 336
     - 54%
   * - band at x 860 um, at the region's foot
     - 294
     - 48%

A share of 60% at the busiest cut asks for 388 / (0.6 x 4.29) = 151 um. The
spine and the band routed without overflow at 151.2, 144 and 136.8 um; at
136.8 um the busiest cut reached 68%. The spine is 144 um, where that cut
takes 62.9%, and the band 150.84 um, which the outline's height sets (see
Outline). Standard cells, mostly relays and dispatch, fill 31% of the
spine's area (131 thousand um2), and 42% of the band's (94 thousand um2),
with the register file and the matcher's foot.

Region beside lane 3
~~~~~~~~~~~~~~~~~~~~

The region is 590.4 x 1,209.6 um (0.71 mm2). The user-state SRAMs stand at
its top, so that the matcher has the region's whole width where the reports
arrive from the band. Below them it is 398.24 um high; between their halos
it is 419.64 um wide. The matcher, the tracker and their buffers place 247
thousand um2 of standard cells in the region, 35% of its area (the corridor
holds 27 thousand um2). Placed at the flow's density of 0.65, they fill the
lower region and the band and spine at the elbow to 65 to 90% in 50 um
squares, and leave the region between the SRAMs' upper halves, about 0.2
mm2, empty. That spare room is the region's reserve. The slivers between the SRAM
halos and lane 3 or the notch are blocked for cells.

Macros and pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 20 20

   * - Macro
     - Orientation
     - Lower left corner, um
     - Footprint, um
     - Pins face
   * - lanes 2, 1, 0
     - ``MX``
     - (268.8, 0), (1,165.92, 0), (2,063.04, 0)
     - 878.4 x 1,209.6
     - up, into the spine
   * - lane 3
     - ``R0``
     - (0, 1,504.44)
     - 878.4 x 1,209.6
     - down, into the band
   * - count memory
     - ``R90``
     - (890.4, 1,912.68)
     - 64.36 x 784.48
     - east
   * - loop memory
     - ``MXR90``
     - (1,394.4, 1,912.68)
     - 64.36 x 784.48
     - west
   * - result FIFO
     - ``R90``
     - (3.36, 313.74)
     - 118.78 x 416.64
     - east

Both user-state SRAMs have bit 0 at their lower end. The read bits in use
(the count memory's 31 to 0 and the loop memory's 23 to 0) lie at y 1,923.3
to 2,271.8 um and the address pins at y 2,300.6 to 2,311.6 um. Each read
register is fixed in the row level with its pin, just outside the 10 um
halo, and the SRAM's clock buffer stands outside the edge that holds its
clock pin. The upright SRAMs' supply bars run across each column on Metal4,
so their grid has TopMetal1 straps at a 12 um pitch over them, joined to
the bars and to the top's TopMetal2 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Edge
     - Pins
     - Ports and span
   * - notch's inner edge, y = 1,353.6 um
     - 70
     - ``clk``, ``rst_n`` and the window bus, x 1,498.8 to 1,730.6 um at a
       pitch of 3.36 um
   * - bottom edge, y = 0
     - 167
     - results, register port, ``reg_clk``, ``reg_rst_n`` and scan, x 10
       to 258.8 um at a pitch of 1.50 um

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Place in the trial layout
   * - matcher
     - region beside lane 3 below the user-state SRAMs, with its foot in the
       band and the spine at the elbow
   * - tracker
     - region's lower west part, with its read registers along the SRAMs'
       pin edges
   * - dispatch
     - spine under the window pins
   * - register file
     - band under lane 3's pins
   * - relays
     - spine beside the pins of lanes 2, 1 and 0, band beside lane 3's
   * - result FIFO and register port
     - corridor, the FIFO's logic beside its pins and the register port at
       the foot

The match round trip keeps its 8 cycles. In the placed timing of the trial
the report hop into the matcher has at least 1.57 ns of slack (lane 0) and
the answer hop into the relays at least 2.67 ns (lane 3).

Results
~~~~~~~

The trial layout met the layout targets of the release: global route ended
without overflow at the flow's seed, with fewer repair and hold buffers than
on the release floorplan in the same flow, and setup at global route of
+1.235 ns. In the release run of 1.1 (commit c17ed8e) global route ended
without overflow, detailed routing without a violation, and sign-off gave
setup +1.253 ns and hold +0.089 ns at the top, with 6,493 repair, hold and
scan buffers against 7,366 in release 1.0.1. Placement seeds 2 and 3, run
once on the release layout, ended without overflow and with 2 tracks over on
2 edges inside the matcher.

Wide grade
----------

The wide grade runs each lane at the planned 2 bins per cycle, where the specification's
throughput figures apply as written: a 1,024-point window with four users in at most 8,192
cycles and 128 points in at most 1,024. It is a second build of the same RTL. The package
``rtl/mud_pkg_wide.sv`` takes the place of ``rtl/mud_pkg.sv`` and sets ``BINS_PER_CYCLE``
to 2, and every other source file, constraint and script is shared with the 1-bin grade.
You select it with ``make GRADE=wide``, which builds into ``build/wide/`` and signs off with
``signoff/mud_lane_wide.toml`` and ``signoff/mud_top_wide.toml``. Their limits are in
``signoff/mud_lane_wide.limits.toml`` and ``signoff/mud_top_wide.limits.toml``.

The lane's layout differs by grade in four settings, which the lane's make file and layout
settings choose from ``GRADE``: the band split, the widths of the side channels, the channels
kept clear of cells, and the port registers fixed beside the pins (see Lane outline). The
1-bin grade keeps the settings of release 1.1, and its floorplan files are the same.

At 2 bins per cycle the lane has two dechirp multipliers and two cancellation lanes, and
does a whole butterfly each cycle instead of half of one, so its datapath buses are twice as
wide. The top, its ports, its clocks and the lane's pins are those of the 1-bin grade. Only
register 0x0004 reads back 2 in its low bits (0x00400402). The testbench measures 6,876 cycles for a 1,024-point window with
four users and 837 for 128 points, with the same round trip of 8 cycles.

Lane outline
~~~~~~~~~~~~

The first synthesis at 2 bins per cycle gave 30,829 cells, 2,960 of them registers, and
408,267 um2 of standard cells. Scan adds 43,168 um2 and placement about 5%, so the placed
cells come to 474,007 um2. At 62% they need 764,528 um2 of free core, and with the three
SRAMs (450,307 um2) a core of 1,214,835 um2.

The 1-bin lane's layout could not route at this size. With the 1-bin floorplan stretched
to 1,398.6 um, global route failed with 5,013 tracks of overflow, most of it in the side
channels beside the window and spectrum A strips. Those channels are the only way for
vertical wires between the two bands, since the strips block Metal1 to Metal4. Three causes
were read from the placed layout and its congestion report:

* The bands were split in the ratio of their registers, 0.399 for the logic band. The two
  dechirp multipliers hold much logic and few registers, so dechirp spilled over into the
  datapath band, and its pipelines crossed the channels. The wide grade splits the bands by
  cell area instead (0.448), with each unnamed cell counted in the band of the registers on
  its nets.
* The placer filled the side channels with cells, whose nets then took the channels' vertical
  tracks. The wide grade keeps the channels beside the back-to-back pair free of cells.
* The left channel carried about three quarters of the overflow, because the pins, and with
  them the port logic, lie in the left two thirds of the bottom edge.

The placer also drew the report registers and their port buffers into the datapath band, up
to 0.8 mm from their pins, and the top's load on those wires broke the slew limit at four lane
outputs. The wide lane therefore moves every register and port buffer on a port's net into
the rows along the pin edge after global placement, and the farthest of them then stands 54 um
from its pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial, through global route
     - Lane
     - Overflow, adjusted capacity
     - Edges short of free tracks
   * - 1-bin floorplan, channels 44.64 um
     - 878.4 x 1,398.6 um
     - 5,013
     - 49, route failed
   * - area split, channels cleared, 44.64 um each
     - 878.4 x 1,398.6 um
     - 3,309
     - none
   * - the same, 60 um each
     - 908.64 x 1,353.24 um
     - 2,406
     - none
   * - the same, 89.76 um left and 45.44 um right
     - 923.52 x 1,330.56 um
     - 891
     - none
   * - the same, 79.68 um left and 60.32 um right
     - 928.32 x 1,323 um
     - 254
     - none
   * - the same, with the port registers fixed beside the pins
     - 928.32 x 1,323 um
     - 759
     - none

The wide lane is therefore 928.32 x 1,323 um (1.228 mm2), with a core of 924.48 x 1,315.44
um, side channels of 79.68 um on the left and 60.32 um on the right, a logic band of 328.86
um and a datapath band of 408.78 um. The SRAM strips, their order and orientations, and the
pin span from 40 to 640 um of the bottom edge are those of the 1-bin lane.

Its expected utilization is 61.9%, and placement measured 62.7% (480,025 um2 of cells), where
the 1-bin lane measured 61.8%. The cleared channels (53,575 um2) count as core, as every
other channel does, so the placer works at 67.4% of the area that it may fill. With the port
registers fixed, 328 nets have cells in both bands, and the two channels offer about 350
vertical tracks after the router's reserve on Metal2 and Metal4 (583 before it). Global route
overflows only that reserve, by 759 tracks, against 1,563 in the 1-bin lane, and the
detailed route ends without a violation. The channels are therefore nearly full, and a wider
datapath would need wider channels. Note that the specification's 40 um cap is on the plain
channels between lanes, which are 19.2 um. The side channels lie inside the lane's own
outline and carry its wires between its bands, as the 1-bin lane's 45 um channels do.

Top outline
~~~~~~~~~~~

The top's floorplan script builds the L from the lane's outline exactly as for the 1-bin
grade. The lanes stand 19.2 um apart after rounding to the macro grid, so ``W`` = 268.8 + 3
x 928.32 + 2 x 19.2 rounds up to 3,094.56 um. The spine is 145.8 um and the band 149.04 um,
and ``H`` is 2,940.84 um, 778 rows of 3.78 um. The elbow lies at (1,540.8, 1,468.8) um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide grade
     - Limit
   * - bounding box
     - 3,094.56 x 2,940.84 um, 9,100,606 um2
     - 9,333,333 um2
   * - L, SRAMs included
     - 6.813 mm2
     - 7 mm2
   * - channels between lanes
     - 19.2 um
     - 40 um
   * - region beside lane 3
     - 612.48 x 1,323 um
     -
   * - corridor
     - 268.8 um
     -

The region beside lane 3 is 113 um taller than in the 1-bin grade, and the user-state
SRAMs stand at its top as before, so the matcher has more room below them. The window pins
move with the notch to y = 1,468.8 um and start 30 um east of the elbow, at x = 1,570.8 um,
at a pitch of 3.36 um.

Clocks, scan and power
~~~~~~~~~~~~~~~~~~~~~~

The lane's clock tree grows from about 2,660 to 2,960 registers. The SRAM branch and the
register tree are built by the same scripts, and the top's tree balances its boundary
registers to the insertion delays of the wide lane's timing views. Flat timing at the fast
corner reports the skew and hold at the lane boundaries. The lane's four scan chains hold
740, 740, 740 and 738 flops, against 665 in the 1-bin grade, so a pattern shifts in 740
cycles, or 29.6 us at 25 MHz. The top's seven chains are unchanged.

The lane's power grid is that of the 1-bin lane, stretched to its outline. Its static drop
is held to 1.5% of the supply at each level, as in the 1-bin grade, so that the two
levels stay within 3% together. The 1-bin lane drops 0.062% on VDD and the top 0.089%, so
the lane's 28% more cell area leaves a wide margin.

RTL freeze of the wide grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wide grade's RTL is frozen at commit ``da737db``, which added ``rtl/mud_pkg_wide.sv``.
No other RTL file changed for it, so the 1-bin grade's RTL and its proved netlists are
untouched. The wide lane's outline at this freeze stands as a goal on ``die_area_um2`` in its
locked limits, ``signoff/mud_lane_wide.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure at freeze
     - Value
   * - Lane outline
     - 928.32 x 1,323 um (1.2282 mm2), core 924.48 x 1,315.44 um
   * - Lane utilization, cells over the core less the SRAMs
     - 62.7% placed
   * - Top bounding box
     - 3,094.56 x 2,940.84 um (9.10 mm2), elbow at (1,540.8, 1,468.8) um
   * - Top die, the L
     - 6.813 mm2 of the 7 mm2 slot
   * - Channels between lanes
     - 19.2 um

Lane-enable ECO
---------------

Release 1.3 adds the register ``LANE_ENABLE`` to the wide grade's top, so that the SoC can take
a lane out of dispatch, for example one whose SRAMs fail their built-in self-test, and keep
demodulating on the other three. The interface specification, section Lane enable, gives its
behaviour. The change is made as an ECO on the signed-off wide top, not as a new build: the
frozen design is the wide top that the unchanged RTL and scripts build. Every lane stays the
wide lane, with its GDS, LEF, netlist and sign-off. The revised top reads 0x4D554402 in the
identification register, against 0x4D554401 in the wide grade.

RTL patch
~~~~~~~~~

The patch, ``eco/lane_enable/rtl.patch``, changes three files of the top. make applies it to a
copy in ``build/wide/mud_top_eco/src/``, so ``rtl/`` stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Change
   * - ``mud_regs.sv``
     - register ``lane_enable[3:0]`` at 0x0018, reset to 0xF, written and read like the other
       settings; identification 0x4D554402
   * - ``mud_dispatch.sv``
     - input ``lane_enable``; register ``enabled[3:0]``, reset to 0xF, that follows it a cycle
       late; a lane is free for a new window only if its bit of ``enabled`` is set
   * - ``mud_top.sv``
     - the 4-bit net from the register file to the dispatcher

The kit's flops reset only to 0, so synthesis keeps both registers inverted, with an
inverter at the input and the output of each flop, as it already does for ``tag``.

``enabled`` exists because of the dispatcher's input hold. The dispatcher lowers ``win_ready``
in the cycle after it takes a descriptor that will find no free lane, and relies on a lane
that was free when the descriptor came in staying free until the descriptor claims it. A
register write that removes that lane in the same cycle would leave ``win_ready`` high with
a descriptor stuck in the input register, and the next beat would be lost. ``enabled``
therefore keeps a cleared bit for one more cycle when a descriptor that needs a lane has just
been let in on a free lane count. The descriptor then leaves on the next cycle, so the delay
is bounded by two cycles, which is what the specification allows a write that meets a
descriptor. The hold applies only to a descriptor that opens a new window, when no window is
open (the count of sample beats still owed is 0). A descriptor that cuts a window short goes
to the lane of the cut window without looking at ``enabled``, so it is never held, even with
every bit clear.

The registers whose next state changes, as the patch computation lists them:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Registers
     - Bits
     - Why
   * - ``u_regs.lane_enable``, ``u_dispatch.enabled``
     - 8
     - new
   * - ``u_regs.access_rdata[3:0]``
     - 4
     - read of 0x0018, identification low byte
   * - ``u_dispatch.beat_valid``, ``beat_first``, ``beat_data``
     - 66
     - the input register's load enable follows the lane choice
   * - ``u_dispatch.win_ready``, ``remaining[9:6]``, ``current_lane``, ``tag``, ``claimed``,
       ``earlier`` (the 12 bits that are not constant)
     - 27
     - lane choice and descriptor dispatch; ``remaining[5:0]`` load only zeros from a
       descriptor, so their function does not change
   * - ``u_dispatch.lane_valid``, ``lane_data[22]``, ``dispatch_valid``, ``dispatch_slot``
     - 9
     - the target lane and its buffer tag

That is 106 register inputs and 8 new flops. All other registers keep their function. Most of the cone is shared: the load enable of the
64 data bits is one net, and the lane choice (``free``, ``idle``, ``oldest``, ``chosen``) is
a few dozen gates. The patch is computed, not written by hand. The new RTL is synthesized
with the frozen synthesis script, and for each register whose next state differs, the fan-in
cone of the new netlist is copied into the routed database, stopping at every net whose
function already exists there (registers, ports, macro outputs and any gate output that
simulation on random vectors finds equal, each such match then proved by a SAT solver).
Where a new gate has the same function as the old gate that it replaces, the old gate is
kept and only its changed inputs are reconnected. Gates left without a load are removed.

The patch, computed by ``flow/eco/patch_netlist.py`` from the frozen routed netlist and the
patched RTL's synthesis, finds 106 register inputs whose function changes. It reconnects 182
pins of kept gates, adds 200 gates, 39 of them inverters of nets that already exist, and 8
flops, and leaves 178 gates and diodes of the old lane choice without a load. The lane choice
is new logic as a whole, because every net in it depends on ``enabled``. The patch passes
back through a buffer that drives the changed pin alone only where no other part of the patch
reads the buffer's output, and never takes a port's own buffer from its port, so a routed net
is either read as it is or given a new driver, never both. Nor does it read an output port's
own net behind the port's buffer: a gate there would slow with the load that the integrator
hangs on the port, through its output slew, which no timing view can model. The lane choice
therefore reads ``win_ready`` from the register, ahead of the port buffer.

Placement of the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen layout has room beside both units. Read from the fill cells of its routed DEF, 38%
of the sites are free in the band west of the elbow (x 1,300 to 1,540.8 um, y 1,323 to 1,468.8
um), where the dispatcher's registers stand, 31% in the band under the register file (x 450
to 950 um), and 30% in the matcher's region above the band (x 940 to 1,440 um, y 1,468.8 to
2,110 um). The new cells need about 3,000 um2.

The ECO stage puts each new cell at the centre of the cells that it joins. A new gate that
joins only new gates takes the centres found in the pass before, over four passes. The
detailed placer then moves the new cells to free sites with every other cell fixed, and
fill cells are taken out first and put back, under their own names, wherever no new cell
stands. Removed gates free their sites first, so a rewritten gate often lands where its
predecessor stood. In the ECO stage's run, legalization moved no new cell more than 27.3 um
from its centre. The eight new flops and their clock buffer stand together at the elbow
(x 1,478 to 1,559 um, y 1,436 to 1,459 um), because each ``lane_enable`` bit feeds the
lane choice there. 10 of the 200 new gates stand in the matcher's region and none in a
channel between the lanes, which end at y = 1,323 um.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``enabled`` feeds ``free`` and the lane choice, about as deep as ``claimed``. The longest new
path runs from a lane's status relay through the lane choice and the hold test into
``enabled``, 15 gates. ``lane_enable`` and ``enabled`` stand beside the dispatcher, so the
path from the register port's write data to ``lane_enable`` crosses the band instead, with a
full ``clk`` cycle. The window input adds one new path, from ``win_valid`` and ``win_first``
through the hold test to ``enabled``, after the input delay of 3.1 ns, which leaves 4.36 ns.
``win_ready`` still comes straight from a register, so its output budget does not change.

Before repair, the routed patch missed setup by 3.80 ns, with 161 slew, capacitance and fanout
violations, nearly all on the load enable of the input register (64 multiplexer selects on
one new net) and on long new nets. The ECO's repair round buffers and sizes only new cells and
the nets that the patch touched, with every frozen cell fixed and untouched, and repairs hold
at the fast corner with the margin of 0.03 ns that the flow's own repair stage uses, over
every endpoint in functional mode. It repairs setup to a margin of 0.3 ns, because it works
on global-route wires: with no margin, the path from lane 0's status relay into
``enabled[3]`` ended 0.09 ns short once routed and 0.20 ns short at sign-off. After the repair
the ECO stage measured setup +0.29 ns and hold +0.11 ns on its extracted wires, with 2 slew,
capacitance or fanout violations counted with ``scan_en`` free, which sign-off's electrical
check and a session on the hand-off's parasitics did not find, and sign-off measured setup
+0.34 ns (release 1.7). Shift mode is judged by the
sign-off command and by flat timing.

Scan after the ECO
~~~~~~~~~~~~~~~~~~

The new flops are scan flops (``sg13g2_sdfrbpq_1``). Their reset is the ``clk`` domain's reset
net that the patch names, and each takes the scan enable of its chain successor. The ``clk``
tree's leaves near the elbow are full at the fanout limit of 8, so the new flops get a leaf
buffer of their own, of the same cell as its nearest sibling and on that sibling's parent net,
which had room (8 sinks after). The ECO stage stitches each flop into the top ``clk`` chain
that the new flops lengthen least, between the two neighbours of that chain nearest to it.
All eight stand at the elbow among chain 18's flops, so chain 18 grows from 639 to 647 flops,
still shorter than a wide lane chain (740), and a pattern still shifts in 740 cycles. The
scan shift simulation traces every chain of the ECO'd top at its new length, and the scan
capture and four-state reset simulations run on its netlist.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/mud_top_wide_eco.toml``, which includes
the wide top's locked limits unchanged. Its ``[frozen]`` table starts from the frozen routed
DEF and keeps ports, pins, pin order, outline, placement and clock tree. The exceptions, in
``signoff/mud_top_wide_eco.frozen.toml``, are listed by name: the removed gates and diodes,
since the placement check counts a removed cell, the new flops, which are new sinks of the
clock tree, and their new leaf buffer. The sign-off command counts no fill cell in its
placement item, and a listed name that matches no change fails, so the fill cells taken out
where new cells stand are not listed. The ECO stage reports their number. Its own targets
are goals on the sign-off command's figures, each derived from the patch:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - At most
     - Derivation
   * - ``cells_moved``
     - 0
     - no cell of the frozen layout moves, and the ECO's repair resizes only new cells
   * - ``cells_added``
     - 276
     - derived from the patch as first computed: its 199 gates and 8 flops, one leaf buffer,
       and 68 cells for repair, a third of the patch's cells, as synthesis to routing grew the
       frozen top by 33% (22,358 to 29,724 cells). The patch now has 200 gates, and the ECO
       adds 248 cells (release 1.7).
   * - ``nets_rerouted``
     - 1,024
     - derived from the patch as first computed: the 376 nets whose pins the patch, the clock
       leaf and the scan stitching change, as the ECO stage counts them before routing, two
       for each allowed repair cell (136), and as many again for neighbouring nets that the
       router moves to make room. The ECO reroutes 642 nets (release 1.7).

The sign-off command does not count fill cells in ``cells_added`` either, so the fill that
closes the gaps is not in that target.

150 MHz grade
-------------

The 150 MHz grade is revision 2 of the wide grade with ``clk`` at 6.666 ns. It has revision 2's
function: 2 bins per cycle, ``LANE_ENABLE`` and the same register map and values, so that
software can tell the two apart only by speed. Each lane then takes 15% more windows a second
in the same slot. You select it with ``make GRADE=fast``, which builds into ``build/fast/``.
Its levels are ``mud_lane_fast``, hardened once and placed four times, and ``mud_top_fast``,
signed off with ``signoff/mud_lane_fast.toml`` and ``signoff/mud_top_fast.toml``. Their
limits are those of the wide grade with the period at 6.666 ns, and the lane's outline joins
them at this grade's RTL freeze.

The grade reads ``rtl/mud_pkg_fast.sv``, the lane's files as they are, and the top's files
with the patch of revision 2 applied. make copies ``rtl/`` and ``tb/`` to ``build/fast/src/``
and applies ``eco/lane_enable/`` there, as it does for the ECO. The grade's constraints are in
``constraints/fast/``, and every layout script and setting is that of the wide grade. Its
testbench is revision 2's, run with a period of 6.666 ns.

Trial
~~~~~

Revision 2's RTL went through synthesis and placement at both levels at 6.666 ns, with scan
flops, clock gates, 5% OCV and the specification's uncertainty, and then through the clock
tree with repair. The record is ``runs/fast_grade.rst``. The paths fall into the classes of
the table, at the slow corner. Placed timing uses ideal clocks. The lane repairs timing at
placement, while the top repairs it only once its tree is built.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Class
     - Level
     - Placed (ns)
     - After the tree (ns)
     - Limited by
   * - SRAM read into its ``rdata`` register, 192 endpoints
     - lane
     - -0.77
     - +0.11
     - the 512x64's clock-to-output
   * - dechirp multipliers, window data to partial products
     - lane
     - -0.28
     - +0.15
     - fan-out of the window read register
   * - FFT twiddle products
     - lane
     - -0.11
     - +0.33
     - logic depth
   * - cancellation multipliers
     - lane
     - -0.04
     - +0.44
     - logic depth
   * - register read multiplexer, ``access_addr`` to ``access_rdata``
     - top
     - -1.95
     - above +0.54
     - wires to the status and settings registers, before repair
   * - matcher to tracker (``s3_user`` to ``s4_symbol`` and the loop steps)
     - top
     - -1.47
     - +0.64
     - logic depth and wires, before repair
   * - user-state SRAM read into its ``rdata`` register
     - top
     - met
     - +0.54
     - the 64x64's clock-to-output
   * - far lane's report, boundary register to the matcher
     - top
     - met
     - +1.45
     - about 1.6 mm of wire
   * - lane ports, inside the lane
     - lane
     - met
     - +1.14
     - the port budget

Every class but the SRAM reads is within 5% of the period (0.33 ns) once the lane has been
repaired at placement. The SRAM reads meet timing only with the early SRAM clock of the lane's
tree, which ideal clocks leave out, and the top's classes only after repair, which its flow
runs once the tree is built. After the tree both levels meet timing, with 0.115 ns to spare
in the lane and 0.541 ns at the top, and no path needs a change of the RTL or of the
floorplan. The grade keeps every pipeline depth of revision 2. The round
trip stays at 8 cycles, and the testbench measures 6,876 cycles for a 1,024-point window with
four users, 837 for 128 points and 2 bins per cycle, as at 130 MHz.

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

Every figure that follows from the period is derived again below. The others, the port
budgets at the top's edges among them, are the specification's and do not change. The last
column gives the trial's figure after the tree, or the routed top's with extracted wires at
the slow corner from the first full pass (see Full pass of the 150 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Budget
     - At 6.666 ns
     - Measured
   * - lane port budgets
     - The top keeps 4.2 ns of each lane port's path: its boundary register's clock-to-output
       (about 0.4 ns) and up to 600 um of buffered wire (about 1.5 ns), with about 2.3 ns for the
       skew between the trees and for wire that repair adds. The lane keeps 6.666 - 4.2 - 0.23 =
       2.236 ns for its port buffer, at most 150 um of wire and its port register. Hold counts on
       0.1 ns after the mean clock arrival, which the boundary register's fast clock-to-output
       (at least 0.11 ns) gives.
     - lane ports +1.14 ns (trial); routed top, answer registers to lane pins +4.58 ns and lane
       pins to report registers +2.90 ns at lane 0, through the lane's views
   * - spine hops, report
     - The report's boundary register stands where the placer puts it between the lane's pins
       and the matcher. For lane 0, the farthest, the two hops share about 1.6 mm (x plus y). At
       the plan's 2.5 ns a mm, the whole distance in one hop would take (0.4 + 4.0) x 1.05 +
       0.31 = 4.93 ns of the 6.436 ns, so either hop alone may carry it.
     - lane 0, pins to boundary register +2.90 ns, boundary register to matcher +1.30 ns (routed)
   * - spine hops, answer
     - The answer starts at the tracker's read-data registers at the user-state SRAMs' pin edge,
       at x 1,465 um, and ends at the boundary register beside the lane. Lane 0's answer pins lie
       1.4 to 2.3 mm away. At 2.5 ns a mm the far end would miss by 0.28 ns, so the answer's
       boundary registers must stand within about 2.1 mm of the tracker, that is at the west end
       of lane 0's pin span or in the spine towards the elbow. The routed top is checked for it.
     - tracker to lane 0's answer registers +3.71 ns, lanes 1 to 3 +3.30 to +4.11 ns (routed)
   * - result word into the FIFO SRAM
     - The tracker's result registers drive the FIFO SRAM in the corridor, at least 1.7 mm away.
       The SRAM's write and memory enables need +0.16 to +0.56 ns of setup, so the path has
       about 6.436 - 0.56 - 0.4 x 1.05 = 5.46 ns, about 2.1 mm of wire at 2.5 ns a mm.
     - +3.75 ns (routed)
   * - lane SRAM read
     - The 512x64's clock-to-output is 6.42 to 6.56 ns at the slow corner, 6.74 to 6.89 ns with
       5% derate. With about 0.31 to 0.35 ns of setup at the capture register and 6.436 ns in the
       cycle, the SRAM must be clocked at least 0.8 ns before its ``rdata`` register after
       derates. With the late derate on the SRAM branch and the early derate on the register
       tree, that asks for about 0.9 ns of nominal difference.
     - SRAM clocks at 0.46 to 0.50 ns, ``rdata`` registers at about 1.59 ns, so about 1.1 ns
       nominal and 1.0 ns after derates; read +0.11 ns (trial)
   * - lane SRAM inputs
     - Address, data and mask have negative setup (-0.47 to -0.97 ns), but the write and memory
       enables need +0.16 to +0.56 ns and the read enable -0.23 to +0.24 ns. With the SRAM
       clocked 1.1 ns early every input path has about 6.436 - 1.2 - 0.56 = 4.7 ns, so each must
       start at a register, as every one does. The early clock also gives the inputs' hold of
       0.22 to 0.42 ns at the fast corner.
     - met after the tree (trial)
   * - top SRAM read
     - The 64x64 and 256x32 give 5.13 to 5.30 ns, 5.38 to 5.56 ns with derate, which leaves about
       0.5 ns after setup. They stay clocked with their neighbours.
     - +0.54 ns (trial)
   * - round trip, edge 4 to 5
     - Three compare levels (about 3.6 ns) after a register's clock-to-output drive the user-state
       SRAMs' address: 6.436 - (0.4 + 3.6) x 1.05 = 2.24 ns, plus the address's negative setup of
       about 0.47 ns, leave about 2.7 ns for the address multiplexer and the wire.
     - matcher to the SRAMs' address +1.46 ns (routed)
   * - round trip, edge 6 to 7
     - The loop update: two variable shifts of the error by the gains, a three-operand sum for
       ``tau``, and the ``nu`` sum and clip beside it. Synthesis maps it at 6.666 ns, and repair
       meets it after the tree.
     - matcher and tracker registers into the tracker's update registers +0.90 ns (routed)
   * - top ports
     - The specification's budgets stay, so the time left inside the block shrinks by 1.026 ns:
       window inputs have 6.666 - 3.1 - 0.23 = 3.336 ns, including revision 2's path from
       ``win_valid`` and ``win_first`` to the dispatcher's lane choice, and results 2.636 ns.
     - window inputs +1.13 ns, ``win_ready`` +2.55 ns, results +1.38 ns, ``res_ready`` +0.84 ns
       (routed)
   * - resets
     - ``rst_n`` and ``reg_rst_n`` are bounded to 6.666 ns in ``func``, the shorter of the two
       periods. No bound makes every synchronizer see the same edge, since the pins' arrivals
       spread over a few ns, but it keeps the spread under one cycle, so that the lanes and the
       top leave reset within about two cycles of each other. That is well inside the 8 cycles
       in which ``win_ready`` stays low after ``rst_n`` rises. In ``shift`` the top keeps 40 ns
       and the lane 20 ns.
     - recovery paths over +0.97 ns (trial)
   * - crossings
     - The register port's held words are bounded to 6.666 ns in both modes, the period of the
       faster clock, so that they settle before a synchronized request or acknowledge uses them,
       at least two cycles later. Each synchronizer's first stage then has about 6.666 - 0.23 -
       0.35 - 0.2 = 5.9 ns to settle before the second samples it, against 6.9 ns at 130 MHz.
     - met (routed)
   * - channels and outline
     - The lane's floorplan script sizes the lane from its netlist for 62%, as in the wide grade.
       The 150 MHz netlist has 480 cells more, and the script gives a lane of 928.32 x 1,330.56
       um (core 924.48 x 1,323 um), two rows taller than the wide lane, with an expected
       utilization of 61.8%. The top's box becomes 3,094.56 x 2,955.96 um (9,147,396 um2, under
       9,333,333), the L 6.848 mm2 of the 7 mm2 slot, with the elbow at (1,540.8, 1,476.0) um
       and the channels at 19.2 um.
     - placed 62.1% (trial), 63.3% after the tree
   * - power and IR drop
     - Dynamic power grows with the clock, by 7.692 / 6.666 = 1.154: about 25.5 mW a lane from
       22.12 mW, and about 125 mW for the bank from 108.56 mW. Static drop grows in proportion,
       to about 0.10% in the lane and 0.10% at the top on each rail, against 1.5% a level and 3%
       together.
     - sign-off's power and IR checks (see Full pass)

Full pass of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels routed with no violation and met timing in every mode and corner at their first
full pass, without a change of the RTL, the floorplan scripts or the flow settings: the lane
with +0.170 ns of setup at the slow corner and +0.091 ns of hold at the fast corner, the top
with +0.634 ns and +0.104 ns, and flat timing across both levels with +0.176 ns and +0.090 ns.
``runs/fast_grade.rst`` records the run and what it left open. The register port's repair of
release 1.6 added one flop and its logic to the top, which was laid out again with the same
scripts and settings: sign-off gives it +0.579 ns of setup and +0.100 ns of hold, and flat
timing +0.176 ns and +0.081 ns (run record Release 1.6). The routed figures in the table above
are those of the first full pass.

RTL freeze of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is frozen at commit ``229232c``, which added ``rtl/mud_pkg_fast.sv``. No other
RTL file changed for the grade, and the top's files are revision 2's through the committed
patch, so the netlists of the 1-bin grade, the wide grade and revision 2 are untouched. Its
package differs from the 1-bin grade's only in ``BINS_PER_CYCLE`` (2), as ``make
package-check`` reports. The register port's repair of release 1.6 changed
``rtl/mud_reg_port.sv`` for every grade alike, and left the lane's RTL as it was. The lane's
outline at this freeze is the one that its floorplan
script derives for 62%:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure at freeze
     - Value
   * - Lane outline
     - 928.32 x 1,330.56 um (1,235,185 um2), core 924.48 x 1,323 um
   * - Lane utilization, cells over the core less the SRAMs
     - 61.8% expected, 62.1% placed
   * - Top bounding box
     - 3,094.56 x 2,955.96 um (9,147,396 um2), elbow at (1,540.8, 1,476.0) um
   * - Top die, the L
     - 6.848 mm2 of the 7 mm2 slot
   * - Channels between lanes
     - 19.2 um

Known weaknesses
----------------

* The lane's report carries the magnitude ``m0`` in ``rpt_data[55:39]``, but the top relays
  only bits 38:0 towards the matcher. The 17 pins of ``m0`` on each lane, 68 in the block, and
  the registers behind them therefore serve nothing once the lanes are placed in the top. The
  table gives the cells of one lane that drive only these pins. They were counted in the routed
  lane netlists, the wide grade's from its own build and the 1-bin grade's from a build at
  commit ``1ada393``, whose RTL is the frozen RTL. Areas are those of the kit's standard-cell
  Liberty, which are the same at the typical and the slow corner. The frozen RTL keeps the
  pins and the registers. A later revision of the lane can drop them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Cells that drive only ``rpt_data[55:39]``, one lane
     - 1-bin grade
     - Wide grade
   * - report registers (``sg13g2_sdfrbpq_1``)
     - 17, 1,079.6 um2
     - 17, 1,079.6 um2
   * - load-enable logic in front of the registers
     - 46, 342.4 um2
     - 39, 315.4 um2
   * - output and hold buffers
     - 34, 246.8 um2
     - 18, 130.6 um2
   * - reset buffers that reach only these registers
     - none
     - 13, 168.7 um2
   * - total
     - 97 cells, 1,668.7 um2
     - 87 cells, 1,694.3 um2
   * - share of the lane's standard-cell area
     - 0.43% of 388,774 um2
     - 0.34% of 497,486 um2
   * - four lanes
     - 388 cells, 6,674.7 um2
     - 348 cells, 6,777.4 um2
