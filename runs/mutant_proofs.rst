Formal runs of mutant survivors
===============================

Release 1.4 judges the wide grade at the sign-off command's release bars, where only the top
testbench counts. Survivors of the default draw and of the draws with seeds 2 and 3 that
the testbench could not be made to catch are answered in ``tests/mutants/``: each as a patch
and a formal run of its module, or of the smallest set of modules that the argument needs,
against the unmutated one. ``tests/mutants/survivors.csv`` maps every survivor to its
directory, and ``make mutant-proofs`` runs them (``tests/mutants/README.rst``). The runs
below were made on the working checkout while release 1.4 was prepared, with SymbiYosys and
Yosys's built-in SystemVerilog reader. Times are wall-clock on a shared machine.

Every harness holds ``rst_n`` low in its first cycle and leaves it free afterwards, so
resets in mid-operation are covered, and asserts every output of the set equal in every
cycle after the first. Registers without reset start arbitrary.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Directory
     - Survivors
     - Verdict
     - Engine, time and scope
   * - ``dispatch_oldest3``
     - wide top, default draw, 9
     - PROVED
     - abc pdr, 112 s; the dispatcher with the top's reset synchronizer and spine relays,
       lanes' ready and busy free; side jobs ``intake_data`` and ``matcher_slot`` PROVED in
       1 s each
   * - ``dispatch_oldest3_eco``
     - revision 2, default draw, 9
     - PROVED
     - abc pdr, 120 s; the patched dispatcher, with the same side jobs
   * - ``dispatch_first_reset``
     - wide top, seed 3, 102
     - PROVED
     - abc pdr, 30 to 45 s; side job ``intake_first`` PROVED in 1 s. At revision 2 (the same
       survivor in the patched dispatcher) the harness fails at once, because it leaves the
       new ``lane_enable`` input undriven, so that one stays open
   * - ``search_denominator_bit0``
     - wide lane, seed 2, 18 (an earlier run of the draw)
     - PROVED
     - abc scorr and pdr, 4 s; ``lane_search`` alone with every input free
   * - ``fft_top_delay_reset``
     - 1-bin lane, default draw, 0
     - PROVED
     - smtbmc yices, k-induction of depth 4 with lemmas, 62 s; the FFT with the dechirp,
       which alone issues the words of stage 1. ``fft_top_delay_load`` (abc pdr) and the
       multiplier contract PROVED in about 1 s each
   * - ``relay_report_reset``
     - wide top and revision 2, seed 2, 15
     - UNDECIDED
     - abc scorr and pdr, stopped at 25 minutes; the top's reset synchronizer, the matcher
       and the four lanes' report relays, lane 1's in the sign-off command's form of the mutant
   * - ``lane_reset_first_stage``
     - wide lane, seed 2, 10
     - FAILED, as expected
     - abc pdr, 234 s; ``win_ready`` differs at step 53
   * - ``lane_reset_test_mode``
     - wide lane, seed 3, 12
     - FAILED, as expected
     - abc pdr, 235 s; the relayed lane status differs at step 49, ``win_ready`` at step 53
   * - ``dispatch_remaining_reset``
     - wide top, seed 2, 90
     - FAILED, as expected
     - smtbmc yices, 2 s; ``win_ready`` stays high in one cycle after reset where it falls
   * - ``intake_sample_first``
     - wide lane, seed 3, 102
     - UNDECIDED
     - the intake PROVED (smtbmc z3, k-induction depth 3) under the assumption that the lane
       reads the window memory only between ``window_take`` and ``window_read_done``;
       ``window_reads``, which should prove that, stayed undecided after 15 minutes
   * - ``intake_descriptor_state``
     - wide top, seed 3, 10
     - UNDECIDED
     - the intake PROVED in 1 s under the assumption that a descriptor reaches it only while
       its window memory is empty or filling; ``descriptor_free`` timed out at 1,200 s
   * - ``cancel_p_re_reset``
     - 1-bin lane 26 and wide lane 28, default draws
     - PROVED
     - smtbmc yices, k-induction of depth 4 with lemmas, 8 s (1-bin) and 10 s (wide);
       ``lane_cancel`` alone with every input free. ``cancel_p_re_load`` (abc pdr) and the
       multiplier contract PROVED in about 1 s each
   * - ``cancel_read_word_reset``
     - 1-bin lane 29 and wide lane 31, default draws
     - PROVED
     - as above, 9 s at both grades, with ``cancel_read_word_load``
   * - ``cancel_center_reset``
     - wide top, seed 3, 0
     - UNDECIDED
     - abc scorr and pdr stopped after 535 s; k-induction with lemmas to depth 12 failed its
       induction step; pdr with the lemmas timed out at 900 s
   * - ``cancel_gate_enable``, ``cancel_delta_setup``
     - wide lane, seed 3, 10 and 108
     - UNDECIDED
     - abc scorr and pdr stopped after about 18 and 20 minutes; ``cancel_idle``, the lemma
       that a pass starts only after the last one has ended, undecided after 14 minutes
   * - ``lane_spectrum_b_enable``
     - wide top, default draw, 104
     - UNDECIDED
     - the whole lane with free SRAM read data: abc scorr had not finished after 23 minutes
   * - ``fft_running_start``
     - wide top, seed 2, 94
     - UNDECIDED
     - timed out at 900 s and 1,200 s; side jobs ``start_pulse`` and ``dechirp_valid`` PROVED
       in 1 s each
   * - ``fft_have_low_stuck``
     - wide top, seed 3, 93
     - FAILED, open
     - smtbmc yices, 4 s: the FFT's memory writes change at the third word of stage 1. No
       run of the top testbench fails on this mutant, and the harness's inputs (a window of
       zero samples, free start) are not shown to be the lane's, so it stays open
   * - ``fft_b_write_stuck``
     - 1-bin lane, default draw, 14
     - PROVED
     - abc scorr and pdr, 65 s; the FFT with the dechirp, ``b_write`` allowed to differ only
       while both copies write spectrum A and leave B disabled. Rests on three checks that
       the lane unit test runs (see Assumptions)
   * - ``fft_gate_test_enable``
     - wide lane, default draw, 26
     - UNDECIDED
     - abc scorr and pdr, stopped at 30 minutes with about 13,000 flops left after
       ``scorr``; the FFT with the dechirp and the product stage's four multipliers cut
   * - ``fft_second_pipe_reset``
     - wide lane, default draw, control 93
     - FAILED, open
     - smtbmc yices, 5 s: a 1 kept through the reset issues a second butterfly, and the FFT
       writes word 0 of spectrum A in the fourth cycle after the reset
   * - ``search_fraction_clip``
     - 1-bin lane 23 and wide lane 24, default draws
     - FAILED, open
     - abc scorr and pdr, 5 s at the 1-bin grade: with the memories' read data free, a
       neighbour can exceed the peak and the clip then acts. The lane-level invariant that
       no neighbour of the peak is larger than the peak, which the claim needs, was not
       proved
   * - ``search_denominator_bit12``
     - none: the method's failing case
     - FAILED, as it must
     - abc scorr and pdr, 9 s; the testbench's ``unmatched`` run catches this mutant

``make mutant-proofs-bad`` runs the last one. A copy of ``search_denominator_bit0`` whose
patch also clears bit 1 failed in 120 s, and ``bad_cancel_p_re_half`` fails in 83 s on the harness of
``cancel_p_re_reset`` (the lane testbench fails on it in 17 checks).

Assumptions
-----------

* ``dispatch_oldest3`` assumes that a lane reports busy only after a descriptor has reached
  its port since reset. ``tests/lane/tb_lane.sv`` asserts this at the lane's ports in every
  case, and ``make lane-test`` runs it for both grades in CI. The check was seen to fail on a
  lane whose busy flag resets high (4 failures in ``lane_reset``). Without the assumption
  the proof fails at step 6.
* The dispatcher's proofs compare ``lane_data`` only while ``lane_valid`` is high and
  ``dispatch_slot`` only while ``dispatch_valid`` is high. ``intake_data`` proves that the
  intake ignores beat data without a valid beat, and ``matcher_slot`` that ``enter`` is the
  only reader of ``dispatch_slot``. That the beat's data and flag reach only the intake
  inside the lane is read from ``mud_lane.sv``, not proved.
* ``fft_b_write_stuck`` assumes that ``sf_code`` holds and no start arrives while the FFT
  runs, and the step from the FFT's ports to the lane's rests on a third fact: no other
  unit asks for a spectrum memory while the FFT writes. ``mud_lane`` registers the units'
  ORed requests, and the SRAM wrapper writes only with its enable, so the SRAM's pins are
  then equal. ``tests/lane/lane_internal_checks.sv`` checks all three in every cycle of
  every case. The lane unit test (``make lane-test``, both grades in CI) binds it into the
  lane, so that the lane's testbench itself, which the sign-off command also runs, stays at
  the ports. On a copy of the lane whose sequencer holds the FFT's start for two cycles and
  whose search asks for a memory on every stream beat, the checks failed in 6 and 1,536
  cycles of ``lane_users``, and the bound checker stopped ``lane_users`` at 4.38 us on a copy
  whose search asks for spectrum A whenever the FFT writes it. The ``sf_code`` half of the first check was not seen
  to fail: a copy that changed ``sf_code`` in mid-FFT hung the testbench's beat loop.
  ``lane_fft_exclusive``, the same facts as a proof on the lane with free SRAM read data,
  stayed undecided on abc pdr after 30 minutes, with and without the peak's magnitude cut.
* The harnesses of ``cancel_p_re_reset``, ``cancel_read_word_reset`` and
  ``fft_top_delay_reset`` cut every ``lane_multiply`` of the set in both copies and bind the
  products by a contract: equal operands at a clock edge give equal products
  (``multiply_equal_16`` and ``multiply_equal_17``, smtbmc yices, one step a clock) and a
  reset since the last edge gives zero products (``multiply_reset``, abc pdr). They assume
  one lemma on the unmutated unit alone, proved by abc pdr: that the first write of a pass
  comes after P's load has passed the product and result stages (``cancel_p_re_load``), that
  ``read_word`` is cleared before a pass reads and its taps reach the gain, products and
  results before the first write (``cancel_read_word_load``), and that the first result
  after a reset comes at least three gated edges after it (``fft_top_delay_load``).
* ``fft_running_start`` and ``fft_have_low_stuck`` assume that the FFT's start is a one-cycle
  pulse from a register and that dechirp words arrive 5 cycles after each issue;
  ``start_pulse`` and ``dechirp_valid`` prove both against the lane's sequencer and dechirp.

Lane survivors of the default draws
-----------------------------------

The claims are that ``top_delay`` (0), ``p_re`` (26, 28) and ``read_word`` (29, 31), kept
through a reset, are written again before any output of their unit reads them, and that
the extra ``b_write`` of 14 meets a disabled spectrum B. The last run of their rows printed
(the summary lines of ``run_proof.py --table``)::

    mud_lane,default,0,1bin: PROVED in 62.0 s
    mud_lane,default,14,1bin: PROVED in 65.1 s
    mud_lane,default,26,1bin: PROVED in 8.1 s
    mud_lane,default,29,1bin: PROVED in 8.8 s
    mud_lane_wide,default,26,wide: UNDECIDED in 1803.2 s
    mud_lane_wide,default,28,wide: PROVED in 9.6 s
    mud_lane_wide,default,31,wide: PROVED in 9.1 s
    mud_lane_wide,default,93,wide: FAILED in 4.6 s

The wide grade's 26 line is from the run before the last one, which ran only the other rows.

The times include the lemmas. The other attempts:

========================================  =========================================================
Attempt                                   Outcome
========================================  =========================================================
``lane_cancel`` pair, abc scorr and pdr   UNDECIDED at 30 minutes, for 26 and for 29
the same, smtbmc yices with lemmas        no answer from the solver in 25 minutes, on the step
                                          from equal ``p_re`` to equal products
two ``lane_multiply``, two steps a cycle  yices and z3 undecided at 5 minutes; yices decides them
                                          in 0.5 s with one step a cycle, hence the contract
``fft_top_delay_reset``, scorr and pdr    PROVED in 1,685 s without lemmas, near the time
                                          limit, so the harness now uses the k-induction
``fft_gate_test_enable``, scorr and pdr   UNDECIDED at 30 minutes
``lane_fft_exclusive``, abc pdr           UNDECIDED at 30 minutes, twice
========================================  =========================================================

A first version of ``run_proof.py`` gave every register a zero start, the mutants'
never-reset registers included, because its selection of registers without reset matched
none. An earlier PROVED of ``fft_top_delay_reset`` by abc scorr and pdr in 550 s came from
that version and covered only resets in mid-operation. The runner now prints how many
registers start arbitrary in each copy (``mutant 3`` for ``top_delay``, ``mutant 1`` for
``p_re``, ``read_word`` and ``second_pipe``), and every run above is from the corrected
runner.

Survivor 93 changes the FFT's writes in the patch's form. Read from the RTL, the word that
it writes is written again by stage 1 of the next window before any unit reads spectrum A,
so no lane output changes, but that is not proved. In the sign-off command's form the first
clock edge in reset loads the register with the idle first issue, and the write does not
happen. Survivor 26 of the wide grade stays open: a k-induction would need the FFT lemma
that no butterfly result is collected while the FFT is not running, which rests on the
relation between its read and write group counters.

Survivors that change an output within the specification
--------------------------------------------------------

Three survivors change ``win_ready`` in the first cycles after a reset: the lane's reset
synchronizer with its first stage stuck at 1 or its test-mode select stuck at 1, which let
the lane leave reset one or two cycles before the top, and the dispatcher's window count
without reset, which treats the first descriptor as the successor of a cut window. The
interface specification lets ``win_ready`` stay low for up to 8 cycles after ``rst_n`` is
released, so both behaviours meet it and no test can tell them apart. They are listed as
open in ``survivors.csv`` with the expected result ``differs``.

Registers without reset
-----------------------

The sign-off command's "never reset" mutant ties the register's reset pin off, so that the
register goes on loading in every clock. The patches drop the register from the reset
branch, so that it keeps its value through the reset. The two forms agree for ``p_re``,
``read_word``, ``center`` and ``remaining``, whose loads are held off while in reset. They
differ for the pipeline registers ``top_delay`` and ``second_pipe`` and for ``beat_first``,
so the verdicts of ``fft_top_delay_reset`` and ``dispatch_first_reset`` hold for the patch's
form only. ``relay_report_reset`` is written in the sign-off command's form: in the other
form a report held in the relay through a reset is served after it, which the runs of this
record first found, and which is not the sign-off command's mutant.

Not answered
------------

Survivors with no directory, or whose run stayed undecided, are open in
``survivors.csv`` with a reason. For several of them the reason is a simulation, not a
proof: a copy of the top testbench that folds every output port into a digest at each
clock edge gave identical digests for the mutant and the unmutated RTL over the twelve runs
and ten more seeds (lane 0's window memory and spectrum B reading on writes, the tracker's
stage 4 on the inverted clock, the cancellation unit's ``center`` without reset, the
intake's descriptor condition). Those traced runs were made on scratch copies and are not
rebuilt by make. The fraction's clip (1-bin 23, wide 24) and the divisor's bit 22 (wide seed
3, 20) need the lane-level invariant that no neighbour of the peak is larger than the peak,
which was not proved.
