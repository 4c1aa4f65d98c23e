Chickadee-MUD interface
=======================

Chickadee-MUD takes symbol windows from the window stager, demodulates up to
four users in each window on one of four lanes, and delivers one result word
for every peak that a lane reports. This document gives everything that is
visible at the ports of ``mud_top`` and at the register port, and the
arithmetic of every figure in a result, so that a testbench can predict each
output exactly. All numbers are two's complement unless marked unsigned.
``N`` is the window length ``2**SF``.

Top-level ports
---------------

====================  =====  ========  ==========================================
Port                  Dir    Clock     Meaning
====================  =====  ========  ==========================================
``clk``               in               main clock, 130 MHz, or 150 MHz in the 150 MHz grade
``rst_n``             in               reset of the ``clk`` domain, active low
``reg_clk``           in               register port clock, 50 MHz, asynchronous
``reg_rst_n``         in               reset of the ``reg_clk`` domain, active low
``win_valid``         in     clk       window beat valid
``win_first``         in     clk       this beat is a window descriptor
``win_last``          in     clk       this beat is the last sample beat
``win_data[63:0]``    in     clk       descriptor or two complex samples
``win_ready``         out    clk       window beat accepted when high with valid
``res_valid``         out    clk       result word valid
``res_data[31:0]``    out    clk       result word
``res_ready``         in     clk       result accepted when high with valid
``reg_req``           in     reg_clk   register request, held until ``reg_ack``
``reg_we``            in     reg_clk   1 for a write
``reg_addr[15:0]``    in     reg_clk   byte address, bits 1:0 ignored
``reg_wdata[31:0]``   in     reg_clk   write data
``reg_ack``           out    reg_clk   transfer done, held until ``reg_req`` falls
``reg_rdata[31:0]``   out    reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``           in               scan shift enable
``test_mode``         in               test mode, bypasses the reset synchronizers
``scan_in[22:0]``     in               scan chain inputs
``scan_out[22:0]``    out              scan chain outputs
====================  =====  ========  ==========================================

In functional mode ``scan_en`` and ``test_mode`` are held low. The scan
chains are described under "Scan" below.

Window input
------------

The window bus follows valid/ready rules: a beat is transferred in a cycle in
which ``win_valid`` and ``win_ready`` are both high. A window is one
descriptor beat with ``win_first`` high, followed by exactly ``N/2`` sample
beats with ``win_first`` low, the last of which has ``win_last`` high.

Descriptor beat:

==========  ==============================================================
Bits        Field
==========  ==============================================================
15:0        window sequence number, unsigned
17:16       spreading factor code, SF = 7 + code (7 to 10)
20:18       channel, 0 to 7
21          half step: the window starts half a symbol after a symbol edge
63:22       reserved, ignored
==========  ==============================================================

Sample beat ``k`` (0 to ``N/2 - 1``) carries samples ``n = 2k`` and
``n = 2k + 1``:

==========  ==============================================================
Bits        Field
==========  ==============================================================
15:0        I of sample ``2k``
31:16       Q of sample ``2k``
47:32       I of sample ``2k + 1``
63:48       Q of sample ``2k + 1``
==========  ==============================================================

Framing rules:

* A beat with ``win_first`` high always starts a new window. If the previous
  window had fewer than ``N/2`` sample beats, it is discarded and never
  processed.
* After the ``N/2``-th sample beat, beats with ``win_first`` low are accepted
  and discarded until the next descriptor. ``win_last`` is not used to find
  the end of a window; the count from the descriptor's SF is.
* After ``rst_n`` is released, every beat is accepted and discarded until a
  beat with ``win_first`` high arrives. A stager that was not reset can
  therefore continue a window that was cut by the reset without harm.
* ``win_ready`` is low while ``rst_n`` is asserted and for at most 8 cycles
  after its release. It is also low while the dispatcher holds a descriptor
  for which no lane has a free window memory (in revision 2, no enabled
  lane). Sample beats of a window that has been given a lane are accepted in
  every cycle.

Dispatch: a window goes to an idle lane (no window in processing and none
waiting) if there is one, the lowest-numbered first. Otherwise it goes to
the lane with a free window memory whose current window was dispatched earliest.
A descriptor that cuts a window short goes to the lane of the cut window,
because that lane's window memory is already claimed for it. Which lane
takes a window is not visible at the ports, except through the order of
results and the per-lane status registers.

Lane enable
~~~~~~~~~~~

Revision 2 of the wide grade's top adds the register ``LANE_ENABLE``
(0x0018), with which software takes a lane out of dispatch, for example a
lane whose SRAMs failed their built-in self-test, or leaves a lane idle.
Bit ``L`` enables lane ``L``. The dispatcher gives a new window only to an
enabled lane, and chooses among the enabled lanes by the rules above. A
descriptor that cuts a window short is not a new window: it still goes to
the lane of the cut window, enabled or not. Clearing a bit never stops or
discards anything that the lane already has, and its status registers go on
counting.

==============================================  ===========================================
Case                                            Outcome
==============================================  ===========================================
Bit cleared while the lane processes a window,  The window is processed, reported and
or holds one in its window memory               counted as usual.
Bit cleared while the sample beats of a window  Every sample beat of that window still goes
are being sent to the lane                      to the lane, up to the count of its SF.
Bit cleared while the lane's window is cut      The next descriptor goes to that lane, as
short and its successor is owed to it           the cut window's successor, even though
                                                the bit is clear. The lane takes no new
                                                window after it.
Every bit clear                                 Trailing sample beats are still accepted
                                                and discarded. The next descriptor that
                                                needs a new window is accepted into the
                                                dispatcher's input register and held
                                                there, and ``win_ready`` is low from the
                                                next cycle on. No beat is lost. Once a bit
                                                is set and that lane has a free window
                                                memory, the descriptor goes to it and
                                                ``win_ready`` rises.
Bit set again                                   The lane takes part in the next lane
                                                choice.
==============================================  ===========================================

A write takes effect in the ``clk`` cycle after the register takes its new
value. Let ``E`` be the ``clk`` edge at which ``LANE_ENABLE`` takes it. A
descriptor accepted (``win_valid`` and ``win_ready`` high) at edge ``E + 2``
or later is given a lane by the new value. One accepted at edge ``E`` or
``E + 1`` may still be given a lane by the old value, and which value it
gets is free, so a descriptor that meets the write in the same ``clk`` cycle
can go to a lane that the write disables. A descriptor that waits in the
input register for a free lane is given one by the value that the register
held one ``clk`` cycle before the lane became free. ``reg_ack`` of the write rises at least two ``reg_clk`` cycles
after edge ``E``, so every descriptor accepted after ``reg_ack`` has risen
follows the new value.

``rst_n`` sets ``LANE_ENABLE`` to 0xF, so that every lane takes windows
after reset. ``reg_rst_n`` alone leaves it unchanged. An access to it in
the first cycles after either reset ends is carried out as for any other
register of the ``clk`` domain.

The 150 MHz grade has revision 2's function, register map and values, so
software tells the two apart only by the speed of ``clk``.

Software tells revision 2 from the top of release 1.2 by the low byte of
the identification register (0x02 against 0x01). Release 1.2's top and the
1-bin grade have no register at 0x0018: it reads 0 and writes to it are
ignored.

Lane processing
---------------

Every figure below is computed exactly as written, with integer arithmetic.
``>>`` is an arithmetic shift (floor division by a power of two), ``sat16``
clips to -32768..32767, and ``mod`` gives a result in 0..m-1.

Sine table
  ``T[i] = (floor(16384*cos(2*pi*i/1024) + 0.5), floor(-16384*sin(2*pi*i/1024) + 0.5))``
  for ``i`` in 0..1023, giving a pair ``(Tc, Ts)``.

Reference chirp
  For sample ``n`` of a window on channel ``c`` with frequency word
  ``F[c]`` (register ``CHAN_FREQ``, 20 bits):
  ``phi[n] = (n*n*2**(19-SF) - n*2**19 + n*F[c]) mod 2**20`` and
  ``(Rc, Rs) = T[phi[n] >> 10]``. A window takes ``F[c]`` when its
  descriptor is given a lane, so a write acknowledged before the descriptor
  is accepted applies to it.

Dechirp
  Sample ``s = I + jQ``:
  ``x.re = (I*Rc - Q*Rs + 2**14) >> 15`` and
  ``x.im = (I*Rs + Q*Rc + 2**14) >> 15``. No saturation is needed.

FFT
  Radix-2 decimation in frequency over stages ``t = 1..SF`` with
  half-distance ``d = N >> t``. For each position ``p`` with
  ``p mod 2d < d``, with ``a = X[p]``, ``b = X[p + d]``, ``j = p mod d``
  and ``(Wc, Ws) = T[(j << (t - 1)) * (1024 / N)]``:

  * ``X'[p] = ((a + b + 1) >> 1)`` per component,
  * ``u = a - b`` per component,
  * ``X'[p+d].re = sat16((u.re*Wc - u.im*Ws + 2**14) >> 15)``,
  * ``X'[p+d].im = sat16((u.re*Ws + u.im*Wc + 2**14) >> 15)``.

  After the last stage position ``p`` holds bin ``bitrev_SF(p)``. The
  spectrum ``Y[k]`` below is indexed by natural bin ``k``.

Magnitude
  ``M = max(|re|, |im|) + (min(|re|, |im|) >> 1)``, unsigned, 17 bits.

Search
  The peak bin ``k`` is the bin of largest ``M``; among equal magnitudes the
  lowest bin wins. With ``m0 = M[k]``, ``mm = M[(k-1) mod N]`` and
  ``mp = M[(k+1) mod N]``: ``num = mp - mm``,
  ``den = 2*(2*m0 - mm - mp)``. The fraction is 0 if ``den`` is 0, and
  otherwise ``sign(num) * floor(16*|num| / den)`` clipped to -8..7, in
  sixteenths of a bin. The peak position in sixteenths of a bin is
  ``pos = (16*k + frac) mod 16N``.

Stop rule
  A lane reports a peak only while ``m0 >= THRESHOLD`` and fewer than
  ``USERS`` peaks of this window have been reported. Otherwise the window
  is done. A write to ``THRESHOLD`` or ``USERS`` applies to every stop
  decision after its acknowledgement, also in windows already in a lane.

Cancellation center
  From the answer to a report. For a matched answer with the user's timing
  offset ``tau`` (12 bits, unsigned, 1/256 bin) and frequency offset ``nu``
  (12 bits, signed, 1/256 bin per window): ``R = (tau + nu) mod 4096``,
  ``q = 16*pos``, ``e = ((q - R) mod 4096)``, minus 4096 if ``e >= 2048``,
  ``c256 = (q - e) mod 256N`` and ``c = ((c256 + 8) >> 4) mod 16N``. For an
  unmatched answer ``c = pos``. Then ``k0 = ((c + 8) >> 4) mod N`` and
  ``delta = c - 16*k0``, wrapped into -8..7.

Kernel
  ``G[delta][i] = floor(16384*g + 0.5)`` for ``delta`` in -8..7 and
  ``i = -4..4``, with ``g = (delta/16) / (delta/16 - i)`` for ``i != 0``
  and ``g = 1`` for ``i = 0``.

Cancellation pass
  ``P = Y[k0]`` before the pass. Every bin ``k`` with
  ``i = ((k - k0 + 4) mod N) - 4`` in -4..4 becomes
  ``Y'[k] = sat16(Y[k] - ((P * G[delta][i] + 2**13) >> 14))`` per
  component, the others are unchanged. The next search runs on ``Y'``.

A window gives at most ``USERS`` reports and three cancellation passes. No
cancellation follows the last report of a window.

Matching and tracking
---------------------

Each of the 64 users has a configuration (active, channel), a timing offset
``tau`` (unsigned, 12 bits, 1/256 bin, modulo 16 bins), a frequency offset
``nu`` (signed, 12 bits, 1/256 bin per window) and a predicted residue
``P = ((tau + nu) mod 4096) >> 4`` in sixteenths of a bin (8 bits).

A symbol carries ``SF - 4`` bits. Symbol value ``v`` moves a user's peak by
``16*v`` bins, so users are told apart by the residue of the peak position
modulo 16 bins, and users on one channel must hold residues more than twice
the match tolerance apart. A half-step window moves every peak by ``N/2``
bins, a multiple of 16 bins, which leaves the residue unchanged and is
removed from the symbol value.

For a report with position ``pos`` on channel ``ch``:

* ``rho = pos mod 256``.
* For each active user on channel ``ch``: ``err = ((rho - P) mod 256)``,
  minus 256 if ``err >= 128``. The user is a candidate if
  ``|err| <= TOLERANCE``.
* The matched user is the candidate with the smallest ``|err|``, the lowest
  user number on a tie. With no candidate the report is unmatched.
* Symbol value: ``v = (((pos - h*8*N - P + 128) mod 16N) >> 8) mod 2**(SF-4)``
  where ``h`` is the half-step bit.

The loops take the measurement ``E = 16*err`` only from a window that was
dispatched after the window they last took (see "Window age" below). Then,
with ``A = GAIN_TIMING`` and ``B = GAIN_FREQ`` from the ``LOOP`` register:

* ``tau' = (tau + nu + (E >> A)) mod 4096``
* ``nu' = clip(nu + (E >> B), -2048, 2047)``
* ``P' = ((tau' + nu') mod 4096) >> 4``

A matched report whose window is not newer leaves ``tau``, ``nu`` and ``P``
as they were, counts a match and no measurement, and still gets an answer and
a result. The answer to the lane always carries
``tau`` and ``nu`` as they were before the update.

Window age
  The top keeps, for each user, the set of windows in the lanes that were
  dispatched no later than the last window whose measurement that user took.
  A window leaves every set when its lane finishes it. A measurement is taken
  if the window is not in the user's set, and the set is then replaced by
  this window and every window in the lanes dispatched before it. Sequence
  numbers play no part in this rule, so a user that is silent for any number
  of windows is tracked again at its next window. A register write to a
  user's timing or frequency offset empties that user's set.

Order of matches
  The matcher serves one request at a time, from arbitration to the write of
  the user state, so every match sees the result of all earlier ones. Reports
  from different lanes are served round robin. The order between windows of
  one channel that are in different lanes at the same time is free; it is
  visible as the order of the result words, which is the order of matching.
  Within one window, reports are served in the order of their rank. A write
  to ``TOLERANCE`` or ``LOOP`` lands between two matches, as a write to a
  user does.

Result words
------------

One result word is written to the result FIFO for each report, matched or
not, in the order of matching. The FIFO holds 256 words. While it is full,
the matcher takes no new report, so lanes wait and nothing is lost.
Register accesses to user state are still served.

==========  ==============================================================
Bits        Field
==========  ==============================================================
31:16       window sequence number
15:10       user, 0 when unmatched
9:4         matched: symbol value ``v``; unmatched: bits 5:0 of ``pos >> 4``
3           matched
2           the loops took this measurement
1:0         rank of the peak in its window, 0 to 3
==========  ==============================================================

``res_valid`` and ``res_data`` come from registers. A result written into an
empty FIFO appears at the output two cycles later at the earliest, and,
while ``res_ready`` is high, at most four cycles after the word ahead of it
was taken, if it was written by then.
``res_valid`` stays high, with ``res_data`` unchanged, until ``res_ready``
is high. The FIFO is a single-port memory in which writes come first, so
while results arrive ``res_valid`` can fall between words; it is low while
``rst_n`` is asserted.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; these must
stay stable until ``reg_ack`` rises. The port raises ``reg_ack`` when the
access is done, with ``reg_rdata`` valid for a read. The master then lowers
``reg_req``, and the port lowers ``reg_ack``. A new request can start once
``reg_ack`` is low. Reads of reserved addresses return 0, writes to them or
to read-only registers are ignored, and both are acknowledged.

=============  =====  ==================  ====================================
Address        Acc    Reset               Contents
=============  =====  ==================  ====================================
0x0000         R      0x4D554401          identification, 0x4D554402 in revision 2 of the wide grade
0x0004         R      see text            bits 1:0 ``BINS_PER_CYCLE``, 15:8 lanes (4), 23:16 users (64): 0x00400401, or 0x00400402 in the wide grade
0x0008         RW     0x00000400          ``THRESHOLD``, bits 16:0, unsigned magnitude
0x000C         RW     0x00000004          ``USERS``, bits 2:0, peaks a window at most (1 to 4; 0 acts as 1, above 4 as 4); reads return the value written
0x0010         RW     0x00000018          ``TOLERANCE``, bits 7:0, sixteenths of a bin
0x0014         RW     0x00000031          ``LOOP``: bits 3:0 ``GAIN_TIMING`` (A), bits 7:4 ``GAIN_FREQ`` (B)
0x0018         RW     0x0000000F          ``LANE_ENABLE``, bits 3:0, bit ``L`` enables lane ``L`` (revision 2 of the wide grade only)
0x0040+16L     R      0                   lane ``L``: windows finished, bits 15:0, wraps
0x0044+16L     R      0                   lane ``L``: cycles of its last finished window, bits 15:0, saturates
0x0048+16L     R      0                   lane ``L``: worst round trip of an answer that did not wait, bits 7:0
0x004C+16L     R      0                   lane ``L``: bit 0 busy, bit 1 window waiting (the lane's window memory is receiving a window or holds one that FFT stage 1 has not finished reading)
0x0100+4c      RW     0                   ``CHAN_FREQ[c]``, bits 19:0, for channel ``c`` 0 to 7
0x1000+4u      RW     0                   user ``u``: bit 0 active, bits 3:1 channel
0x1100+4u      RW     not reset           user ``u``: ``tau``, bits 11:0
0x1200+4u      RW     not reset           user ``u``: ``nu``, bits 11:0 (read sign-extended to 32 bits)
0x1300+4u      R      not reset           user ``u``: bits 15:0 matches counted, bits 31:16 measurements taken, each wraps
=============  =====  ==================  ====================================

Accesses to 0x1000 to 0x13FC go through the matcher's arbiter as a fifth
requester, beside the four lanes, and are served in the same round robin.
A register write to a user therefore lands between two matches: a match
served before it sees the old value, and one served after it sees the new
value and no update in flight can overwrite it. A write to ``tau`` or
``nu`` of user ``u`` sets ``P`` from the new value. Writing 0x1300+4u clears
both counters. Lane status counters count at the lane and are read a few
cycles late.

``rst_n`` clears every register of the ``clk`` domain: the settings above
return to their reset values and every user becomes inactive. ``tau``,
``nu`` and the counters of each user live in the user-state memories, which
are not cleared; they must be written before a user is made active again.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each must be held low
for at least 80 ns (four ``reg_clk`` cycles, ten ``clk`` cycles at 130 MHz and twelve at
150 MHz). The two
resets may overlap in any way.

=========================  ==================================================
Event                      Behaviour
=========================  ==================================================
``rst_n`` asserted         Lanes, dispatcher, matcher, tracker, FIFO and
                           registers of the ``clk`` domain are cleared.
                           Windows in the lanes and results in the FIFO are
                           lost. ``win_ready`` and ``res_valid`` go low at
                           once. ``reg_ack`` is low from the fourth rising
                           edge of ``reg_clk`` after the assertion and stays
                           low.
``reg_rst_n`` asserted     The ``reg_clk`` side of the register port is
                           cleared. ``reg_ack`` goes low at once. Window and
                           result traffic is not affected.
transfer in flight         It takes effect once or not at all, and an
                           acknowledged transfer has always taken effect.
                           One cut by ``reg_rst_n`` is never acknowledged,
                           and an access that the ``clk`` side has started
                           is still completed. One cut by ``rst_n`` is
                           acknowledged only if the ``clk`` side completed
                           it before ``rst_n`` was asserted. ``reg_ack``
                           then rises on one of the first three rising
                           edges of ``reg_clk`` after the assertion, with
                           ``reg_rdata`` valid for a read.
after both are released    ``reg_ack`` stays low until both domains are out of
                           reset and the ``reg_clk`` side has seen the
                           ``clk`` side idle. ``reg_req`` still high then is
                           a new transfer, carried out and acknowledged
                           normally, even if the interrupted one had
                           already taken effect. If ``reg_req`` falls
                           before that transfer is acknowledged, it may
                           still take effect but is not acknowledged, and
                           the next request is carried out normally.
=========================  ==================================================

Each domain learns of the other's reset through a synchronizer, and its own
registers are cleared only by its own reset, so that no register of a
running domain changes asynchronously. ``reg_ack`` comes straight from a
register of the ``reg_clk`` domain, so it changes only on ``reg_clk``
edges and when ``reg_rst_n`` clears it. This is why an access completed
just before ``rst_n`` can still be acknowledged in the first cycles of
that reset. ``test_mode`` makes each reset synchronizer pass its reset
input straight through.

While ``rst_n`` is asserted no port of the ``clk`` domain accepts a
transfer: ``win_ready`` and ``res_valid`` are low, and the register port
carries out no access. While ``reg_rst_n`` is asserted ``reg_ack`` is low.

Scan
----

Every flop except the synchronizer stages is a scan flop, and the layout
stitches the chains by location. With ``test_mode`` high, a chain shifts
one bit from ``scan_in[k]`` towards ``scan_out[k]`` on each rising edge of
its clock while ``scan_en`` is high. No chain ends on a synchronizer's first
stage.

=========  ========  ========  ==============================================
Chains     Owner     Clock     Flops in each chain
=========  ========  ========  ==============================================
0 to 15    lanes     clk       lane ``L`` owns ``4L`` to ``4L+3``: 665, 665,
                               665 and 662, or 740, 740, 740 and 738 in the
                               wide grade
16 to 21   top       clk       639 or 640, the top's 3,835 ``clk`` flops cut
                               into six equal runs
22         top       reg_clk   72
=========  ========  ========  ==============================================

No chain of the top is longer than a lane chain, so the longest lane chain
sets the shift: 665 cycles a pattern, 26.6 us at the 25 MHz shift clock,
or 740 cycles and 29.6 us in the wide grade.
The counts are those that the scan shift simulation traced in the routed
top of this revision. A new layout can move a few flops between the top's
``clk`` chains but keeps them equal. In revision 2 of the wide grade, chain 18
also holds the eight flops of ``LANE_ENABLE`` and the dispatcher's copy of it,
647 in all, and the other top chains are unchanged. The 150 MHz grade builds revision 2's
top from its RTL and stitches it like any other layout, so its 3,842 ``clk`` flops of the top
form six runs of 640 or 641, and a pattern still shifts in 740 cycles.

Lane ports
----------

The lanes are internal. Their ports are listed for the integration of the
hardened lane and for timing budgets. Every lane output comes from a
register and every input goes into a register next to the pin.

========================  =====  ===================================================
Port                      Dir    Meaning
========================  =====  ===================================================
``clk``, ``rst_n``        in     clock and raw reset (synchronized inside)
``test_mode``             in     reset synchronizer bypass
``scan_en``               in     scan shift enable
``scan_in[3:0]``          in     scan chain inputs
``scan_out[3:0]``         out    scan chain outputs
``win_valid``             in     beat valid; every beat is taken
``win_first``             in     descriptor beat
``win_data[63:0]``        in     descriptor or samples
``win_ready``             out    window memory free for a new window
``rpt_valid``             out    one-cycle pulse: a report
``rpt_data[55:0]``        out    report
``rpt_ready``             in     the top takes reports (high when out of reset)
``ans_valid``             in     one-cycle pulse: the answer to the last report
``ans_data[31:0]``        in     answer
``cfg_threshold[16:0]``   in     ``THRESHOLD``
``cfg_users[2:0]``        in     ``USERS``, already limited to 1..4
``sts_windows[15:0]``     out    windows finished
``sts_cycles[15:0]``      out    cycles of the last finished window
``sts_trip[7:0]``         out    worst round trip of an answer that did not wait
``sts_busy``              out    a window is in processing
``sts_done``              out    one-cycle pulse: a window finished
``sts_tag``               out    buffer tag of the last window that finished, held until the next finishes, 0 after reset
========================  =====  ===================================================

The lane's descriptor beat is the top's, with the dispatcher's additions:
bit 22 is the buffer tag (the dispatcher alternates it for each lane), and
bits 63:44 carry ``F[c]`` of the window's channel. A lane counts ``N/2``
sample beats after a descriptor and then starts the window as soon as its
spectrum memories are free. ``win_ready`` falls in the cycle after the
descriptor is taken and rises when FFT stage 1 has read the window memory.

Report, ``rpt_data``:

==========  ====================================================
Bits        Field
==========  ====================================================
15:0        window sequence number
17:16       SF code
20:18       channel
21          half step
22          buffer tag
24:23       rank, 0 to 3
34:25       peak bin ``k``
38:35       fraction, -8 to 7
55:39       magnitude ``m0``
==========  ====================================================

Answer, ``ans_data``:

==========  ====================================================
Bits        Field
==========  ====================================================
0           matched
6:1         user
18:7        ``tau``
30:19       ``nu``
31          the report waited at the arbiter
==========  ====================================================

A lane has at most one report outstanding. The round trip is counted from
the lane's report register to its answer register, 8 cycles when the report
did not wait.
