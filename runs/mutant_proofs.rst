Formal runs of mutant survivors
===============================

Release 1.4 judges the wide grade at the sign-off command's release bars, where only the top
testbench counts. Every survivor of the default draws and of the draws with seeds 2 and 3
is answered in ``tests/mutants/``: a patch that gives the mutant as the sign-off command drew
it, and a formal run of its module, or of the smallest set of modules that the argument
needs, against the unmutated one. ``tests/mutants/survivors.csv`` maps each of the 53
survivors to its directory and its expected verdict, and ``make mutant-proofs`` runs them
(``tests/mutants/README.rst``). The verdicts below come from one run of ``make
mutant-proofs`` on a clean clone of 3e8c678, four jobs at a time on the 15-core machine
beside a CI trial, using SymbiYosys and Yosys's built-in SystemVerilog reader. It took 20
minutes, and ``make mutant-proofs-bad`` then failed as it must in 17 s. Its summary, with
each job's wall time including its lemmas::

    mud_lane default 0: PROVED (expected proved) [fft_top_delay_reset: proof.toml PROVED 63 s]
    mud_lane default 14: PROVED (expected proved) [fft_b_write_stuck: proof.toml PROVED 93 s]
    mud_lane default 23: PROVED (expected proved) [search_fraction_clip: proof.toml PROVED 9 s]
    mud_lane default 26: PROVED (expected proved) [cancel_p_re_reset: proof.toml PROVED 8 s]
    mud_lane default 29: PROVED (expected proved) [cancel_read_word_reset: proof.toml PROVED 9 s]
    mud_lane_wide default 15: PROVED (expected proved) [intake_fill_sample: proof.toml PROVED 4 s]
    mud_lane_wide default 24: PROVED (expected proved) [search_fraction_clip: proof.toml PROVED 6 s]
    mud_lane_wide default 26: PROVED (expected proved) [fft_gate_test_enable: proof.toml PROVED 33 s]
    mud_lane_wide default 28: PROVED (expected proved) [cancel_p_re_reset: proof.toml PROVED 10 s]
    mud_lane_wide default 31: PROVED (expected proved) [cancel_read_word_reset: proof.toml PROVED 12 s]
    mud_lane_wide default 93: PROVED (expected proved) [fft_second_pipe_reset: proof.toml PROVED 34 s]
    mud_lane_wide default 94: PROVED (expected proved) [ctrl_sts_tag_done: proof.toml PROVED 143 s]
    mud_lane_wide default 111: PROVED (expected proved) [ctrl_rank_start: proof.toml PROVED 24 s]
    mud_lane_wide seed2 0: PROVED (expected proved) [intake_state_after_take: proof.toml PROVED 10 s]
    mud_lane_wide seed2 10: FAILED (expected differs) [lane_reset_first_stage: proof FAILED 178 s]
    mud_lane_wide seed2 16: PROVED (expected proved) [cancel_element_bit10: proof.toml PROVED 10 s]
    mud_lane_wide seed2 18: PROVED (expected proved) [search_denominator_bit0: proof PROVED 3 s]
    mud_lane_wide seed2 32: PROVED (expected proved) [cancel_a_en_source_b: proof.toml PROVED 45 s]
    mud_lane_wide seed2 95: PROVED (expected proved) [sram_dout_write: proof.toml PROVED 45 s]
    mud_lane_wide seed2 99: PROVED (expected proved) [fft_diff_re_load: proof.toml PROVED 40 s]
    mud_lane_wide seed2 100: PROVED (expected proved) [search_stream_valid_cancel: proof.toml PROVED 3 s]
    mud_lane_wide seed2 102: PROVED (expected proved) [ctrl_trip_count_wrap: proof.toml PROVED 44 s]
    mud_lane_wide seed2 103: PROVED (expected proved) [cancel_center_setup1: proof.toml PROVED 10 s]
    mud_lane_wide seed3 10: PROVED (expected proved) [cancel_gate_open: proof.toml PROVED 5 s]
    mud_lane_wide seed3 12: FAILED (expected differs) [lane_reset_test_mode: proof FAILED 171 s]
    mud_lane_wide seed3 20: PROVED (expected proved) [search_divisor_bit22: proof.toml PROVED 5 s]
    mud_lane_wide seed3 102: PROVED (expected proved) [intake_sample_first: proof.toml PROVED 2 s]
    mud_lane_wide seed3 108: PROVED (expected proved) [cancel_delta_setup: proof.toml PROVED 10 s]
    mud_top_wide default 9: PROVED (expected proved) [dispatch_oldest3: intake_data PROVED 1 s; matcher_slot PROVED 1 s; proof PROVED 150 s]
    mud_top_wide default 104: PROVED (expected proved) [spectrum_b_enable: proof.toml PROVED 78 s]
    mud_top_wide default 108: PROVED (expected proved) [lane_reset_second_stage: proof.toml PROVED 45 s]
    mud_top_wide seed2 10: PROVED (expected proved) [sram_dout_write: proof.toml PROVED 45 s]
    mud_top_wide seed2 15: PROVED (expected proved) [relay_report_reset: proof.toml PROVED 683 s]
    mud_top_wide seed2 90: FAILED (expected differs) [dispatch_remaining_reset: proof FAILED 1 s]
    mud_top_wide seed2 94: PROVED (expected proved) [fft_running_start: proof.toml PROVED 15 s]
    mud_top_wide seed2 98: PROVED (expected proved) [fft_window_en_stage: proof.toml PROVED 25 s]
    mud_top_wide seed3 0: PROVED (expected proved) [cancel_center_reset: proof.toml PROVED 8 s]
    mud_top_wide seed3 10: PROVED (expected proved) [intake_descriptor_taken: proof.toml PROVED 4 s]
    mud_top_wide seed3 20: PROVED (expected proved) [tracker_s4_gate_clock: proof.toml PROVED 75 s]
    mud_top_wide seed3 93: PROVED (expected proved) [fft_have_low_stuck: proof.toml PROVED 38 s]
    mud_top_wide seed3 102: PROVED (expected proved) [dispatch_first_reset: intake_first PROVED 1 s; proof PROVED 37 s]
    mud_top_wide_eco default 9: PROVED (expected proved) [dispatch_oldest3_eco: proof PROVED 89 s]
    mud_top_wide_eco default 104: PROVED (expected proved) [spectrum_b_enable: proof.toml PROVED 94 s]
    mud_top_wide_eco default 108: PROVED (expected proved) [lane_reset_second_stage: proof.toml PROVED 45 s]
    mud_top_wide_eco seed2 10: PROVED (expected proved) [sram_dout_write: proof.toml PROVED 45 s]
    mud_top_wide_eco seed2 15: PROVED (expected proved) [relay_report_reset: proof.toml PROVED 666 s]
    mud_top_wide_eco seed2 94: PROVED (expected proved) [fft_running_start: proof.toml PROVED 16 s]
    mud_top_wide_eco seed2 98: PROVED (expected proved) [fft_window_en_stage: proof.toml PROVED 24 s]
    mud_top_wide_eco seed3 0: PROVED (expected proved) [cancel_center_reset: proof.toml PROVED 8 s]
    mud_top_wide_eco seed3 10: PROVED (expected proved) [intake_descriptor_taken_eco: beat_state PROVED 2 s; proof PROVED 1 s]
    mud_top_wide_eco seed3 20: PROVED (expected proved) [tracker_s4_gate_clock: proof.toml PROVED 74 s]
    mud_top_wide_eco seed3 93: PROVED (expected proved) [fft_have_low_stuck: proof.toml PROVED 45 s]
    mud_top_wide_eco seed3 102: PROVED (expected proved) [dispatch_first_reset: intake_first PROVED 1 s; proof PROVED 772 s]
    mutant-proof: 53 of 53 survivors as expected

50 survivors are proved to change no output that the top, or for the 1-bin lane the lane,
can show, and 3 change ``win_ready`` after a reset in a way that the specification allows
(Survivors that change an output within the specification). No survivor is left open.

Every harness holds ``rst_n`` low in its first cycle and leaves it free afterwards, so
resets in mid-operation are covered, and asserts every output of the set equal in every
cycle after the first, unless its row says which output is compared when. Registers
without reset start arbitrary.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Directory
     - Survivors
     - Argument and scope
   * - ``intake_fill_sample``
     - wide lane 15
     - A sample beat reaches the intake only while it fills a window, so the mutant's
       condition never matters. The intake alone, with ``intake_beat_state`` as its lemma.
       The lane's own testbench catches the mutant by sending beats past a window's end at
       the lane's port, which the top never does.
   * - ``search_fraction_clip``
     - 1-bin lane 23, wide lane 24
     - With no neighbour larger than the peak the quotient is at most 8, and 8 already gives
       the clipped code. The search alone, with ``search_neighbour_invariant``.
   * - ``search_divisor_bit22``
     - wide lane seed 3, 20
     - Bit 22 of the divisor is bit 19 of the denominator, which stays below four times the
       peak's magnitude under the same lemma.
   * - ``fft_gate_test_enable``
     - wide lane 26
     - The FFT's gated registers are clocked while the FFT is idle. Those with an enable load
       only while it runs, and the twiddle lookup, products, ``bottom`` and ``top_delay`` are
       reloaded from equal values before a result reads them.
   * - ``fft_top_delay_reset``
     - 1-bin lane 0 (also run at the wide grade)
     - The first result after a reset comes after the stale stages are pushed out
       (``fft_top_delay_load``).
   * - ``fft_b_write_stuck``
     - 1-bin lane 14
     - The extra ``b_write`` comes only while the FFT writes spectrum A and leaves B
       disabled.
   * - ``cancel_p_re_reset``, ``cancel_read_word_reset``
     - 1-bin lane 26 and 29, wide lane 28 and 31
     - Both registers are loaded in each pass before use, and their loads are held off in
       reset (``cancel_p_re_load``, ``cancel_read_word_load``).
   * - ``fft_second_pipe_reset``
     - wide lane control 93
     - A reset holds ``have_low`` and so the first issue at 0, so the first edge in a reset
       clears ``second_pipe`` as the reset does.
   * - ``ctrl_sts_tag_done``
     - wide lane control 94
     - The mutant's ``sts_tag`` leads, but equals the RTL's while ``sts_done`` is high. Only
       then is it compared, and ``matcher_done_tag`` shows that the status relays and the
       matcher see nothing else.
   * - ``ctrl_rank_start``
     - wide lane control 111
     - ``rank`` differs only in IDLE and START, where nothing reads it. The sequencer alone,
       every input free.
   * - ``intake_state_after_take``
     - wide lane seed 2, 0
     - The mutant stays FULL where the intake would be READING, which only the sequencer
       reads, and only in IDLE. The intake with the sequencer; lemma ``intake_read_done``.
   * - ``cancel_element_bit10``
     - wide lane seed 2, 16
     - The rounding keeps bits 14 and up, and its added 8192 carries only from bit 13. The
       unit alone, every input free.
   * - ``cancel_a_en_source_b``
     - wide lane seed 2, 32
     - Spectrum A is enabled in every cycle, so only reads are added. Each unit's outputs are
       unchanged by read data that it did not ask for (``fft_a_unread``, ``search_a_unread``
       and the unit's own harness), with ``fft_a_reads`` and ``cancel_pass_setup``.
   * - ``sram_dout_write``
     - wide lane seed 2, 95; wide top and revision 2 seed 2, 10
     - The wrapper's read register also loads on writes. Every unit takes read data three
       cycles after its own read, with no write to that memory in the read cycle
       (``dechirp_read_data``, ``fft_read_data``, ``search_read_data``,
       ``cancel_read_data``). The patch changes every memory's wrapper at once.
   * - ``fft_diff_re_load``
     - wide lane seed 2, 99
     - ``diff_re`` is read only through the products, three cycles after its issue, while
       the gate is open.
   * - ``search_stream_valid_cancel``
     - wide lane seed 2, 100
     - The extra candidates are magnitude 0 at bin 0, which word 0 of each pass brings
       anyway, so only ``peak_bin`` differs, and only before the pass's last candidate. It
       rests on the lane unit test's check that no stream beat comes in a search start's
       cycle, without which the mutant differs.
   * - ``ctrl_trip_count_wrap``
     - wide lane seed 2, 102
     - An answer that did not wait comes exactly 7 cycles after its report
       (``answer_delay``), so ``trip_count`` is 8 when read.
   * - ``cancel_center_setup1``
     - wide lane seed 2, 103
     - ``center`` is read only at ``setup[2]``, one edge after both copies loaded it at
       ``setup[1]``.
   * - ``cancel_gate_open``
     - wide lane seed 3, 10
     - The open gate clocks only data stages, which a pass refills before its first write.
   * - ``intake_sample_first``
     - wide lane seed 3, 102
     - The descriptor beat written into a cut window is overwritten by the new window or lies
       past its last beat (``intake_read_done``, ``intake_window_reads``).
   * - ``cancel_delta_setup``
     - wide lane seed 3, 108
     - ``delta`` is wrong only in the ``setup[3]`` cycle, and what it reaches is neither
       written nor streamed before the first write of the pass.
   * - ``dispatch_oldest3``, ``dispatch_oldest3_eco``
     - wide top and revision 2, 9
     - The dispatcher with the top's reset synchronizer and spine relays, the lanes' ready and
       busy free (side jobs ``intake_data`` and ``matcher_slot``).
   * - ``spectrum_b_enable``
     - wide top and revision 2, control 104
     - Writes to spectrum B are unchanged and only reads are added. Both lanes, with every
       unit cut and bound by a proved contract (``fft_b_unread``, ``search_b_unread``,
       ``cancel_b_unread``, ``dechirp_same``, ``lane_control_same``).
   * - ``lane_reset_second_stage``
     - wide top and revision 2, control 108
     - The lane's reset asserts one edge later and releases at the same edge, while the top's
       own synchronizer holds the spine relays. Only memory contents could differ, which the
       read-data lemmas and the lane unit test's check of reads after a reset cover.
   * - ``relay_report_reset``
     - wide top and revision 2 seed 2, 15
     - The lane's report is zero while the top's reset is low, so the relay without reset
       takes zeros at every edge of a reset. Both synchronizers, the sequencer, the relay and
       the matcher; no assumption.
   * - ``fft_running_start``
     - wide top and revision 2 seed 2, control 94
     - The gate stays open while the FFT is idle. The extra edges load only registers that a
       result reads after both copies reloaded them.
   * - ``fft_window_en_stage``
     - wide top and revision 2 seed 2, control 98
     - Extra reads of window word 0 after stage 1 reach only the dechirp, whose words the FFT
       takes in stage 1 only.
   * - ``cancel_center_reset``
     - wide top and revision 2 seed 3, 0
     - As ``cancel_center_setup1``, with ``center`` without reset. A reset clears ``setup``.
   * - ``intake_descriptor_taken``, ``intake_descriptor_taken_eco``
     - wide top and revision 2 seed 3, 10
     - A descriptor reaches the intake only while it is empty or filling
       (``intake_beat_state``).
   * - ``tracker_s4_gate_clock``
     - wide top and revision 2 seed 3, 20
     - Stage 4 loads half a cycle early from rising-edge registers, and every reader is gated
       by ``s4_valid`` (``matcher_stage_timing``, ``lane_answer_valid``).
   * - ``fft_have_low_stuck``
     - wide top and revision 2 seed 3, control 93
     - At two bins per cycle ``have_low`` is never set in a cycle without a word, so the
       changed hold path is never used.
   * - ``dispatch_first_reset``
     - wide top and revision 2 seed 3, control 102
     - ``beat_first`` loads with ``beat_valid``'s enable, and every reader is gated by
       ``beat_valid`` or ``lane_valid``. Revision 2's ``lane_enable`` is a free input.
   * - ``search_denominator_bit0``
     - wide lane seed 2, 18 (an earlier run of the draw)
     - The search alone, every input free.

Every patch for a register without reset is in the sign-off command's form: the register
moves to a block without reset and loads its next value in every clock, also in reset.
The wide top's rows also stand for revision 2, whose patch changes only the dispatcher, the
register file and the top's wiring: each directory that holds one of those modules, or that
the revision-2 draws name, was run with the revision-2 sources (grade ``eco`` in
``survivors.csv``).

The 150 MHz grade has the wide lane's RTL and revision 2's top, with a package that differs
only in its title, so the sign-off command draws the same mutants. Its survivors at its
sign-off at 795ff61 were those of the wide lane's default draw under the lane testbench (24,
26, 28, 31, 93 and 111) and those of revision 2's (9, 104 and 108). ``survivors.csv`` lists
them under ``mud_lane_fast`` and ``mud_top_fast`` with the same directories and grades, so
``make mutant-proofs`` answers them by the same runs and adds none.

Lemmas
------

A lemma is a property of the unmutated RTL. Each is run with the survivor that cites it,
and the survivor is proved only if the lemma proves too.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Lemma
     - Property
   * - ``multiply_equal_16``, ``multiply_equal_17``, ``multiply_reset``
     - The contract under which the harnesses cut ``lane_multiply``: equal operands at a
       clock edge give equal products, and a reset since the last edge gives zero
   * - ``intake_beat_state``
     - From the top's reset synchronizer, the dispatcher and one lane's relays, a sample
       beat finds the intake filling and a descriptor finds it empty or filling
   * - ``intake_read_done``, ``intake_window_reads``
     - The window read ends, and the FFT reads the window memory, only while the intake
       reads, at words up to the held window's last sample beat; a window is taken only
       when full
   * - ``answer_delay``
     - An answer that did not wait reaches the lane's port 7 cycles after its report
   * - ``matcher_done_tag``
     - The status relays and the matcher ignore a lane's tag while its done pulse is low
   * - ``matcher_stage_timing``
     - Stage 4's inputs change only at rising edges, and stage 3 is never valid in two
       cycles in a row
   * - ``lane_answer_valid``
     - The sequencer and the cancellation unit ignore the answer word while its valid is low
   * - ``cancel_pass_setup``
     - With starts only between passes, the setup steps and the fetch of P run with busy
       high and no write of an earlier pass in flight
   * - ``cancel_p_re_load``, ``cancel_read_word_load``, ``fft_top_delay_load``
     - The register is loaded, and its value has passed the later stages, before the first
       write or result that reads it
   * - ``fft_a_reads``, ``fft_b_reads``
     - The FFT takes a word of spectrum A or B only three cycles after it read it
   * - ``dechirp_read_data``, ``fft_read_data``, ``search_read_data``, ``cancel_read_data``
     - Each unit's outputs are unchanged by read data except three cycles after its own read
   * - ``fft_a_unread``, ``search_a_unread``, ``fft_b_unread``, ``search_b_unread``,
       ``cancel_b_unread``
     - The same for spectrum A or B alone
   * - ``dechirp_same``, ``lane_control_same``
     - Two copies on equal inputs stay equal (the contracts of the lane composition)
   * - ``search_neighbour_invariant``
     - No neighbour that the search fetches for the interpolation is larger than the peak

Assumptions checked by the lane unit test
-----------------------------------------

Facts about the whole lane that no formal run decided are checked in every cycle of every
case of the lane unit test by ``tests/lane/lane_internal_checks.sv``, which
``tests/lane/run_lane_tests.sh`` binds into the lane (``make lane-test``, both grades in
CI). The lane's own testbench stays at the ports. Each block was seen to fail on a broken
copy of the lane in a scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Block
     - Facts
     - Broken copy that fired it
   * - ``lane_internal_checks``
     - ``sf_code`` holds and no start comes while the FFT runs; no other unit asks for a
       memory while the FFT writes
     - the start held for two cycles; the search asking on every beat
   * - ``lane_read_checks``
     - no memory written in a cycle in which a unit reads it; each unit takes a spectrum
       word only three cycles after it read it; the search's memory choice holds, and no
       start or beat comes, while it fetches; no cancellation start while busy; the stream
       is zero between beats; each word that the search fetches equals the last word
       streamed to it
     - one copy for each check, for example the FFT reading the window in every stage (846
       messages in ``lane_users``)
   * - ``lane_intake_checks``
     - the window read ends only while the intake reads; the sequencer is never idle while
       it does
     - the read-done flag at the end of every stage; the intake ignoring it
   * - ``lane_fft_flight_checks``
     - the FFT runs while any of its work is in flight; at two bins per cycle a group's two
       words come in consecutive cycles
     - ``running`` cleared at the last read; a gap between a group's issues
   * - ``lane_reset_memory_checks``
     - after a reset each memory reads only words written since it
     - the intake never writing word 0
   * - ``lane_cancel_idle_checks``, ``lane_cancel_pass_checks``
     - nothing in flight while the cancellation unit is not busy; a pass starts only after
       the last one streamed its last word, and ``sf_code`` holds through a pass
     - busy cleared at the first write; the start held for two cycles; ``sf_code`` changed
       at each start
   * - ``lane_search_stream_checks``
     - at one bin per cycle no stream beat comes in the cycle after a beat
     - the FFT streaming an extra beat after each beat
   * - ``lane_search_start_checks``
     - no stream beat comes in the cycle of a search start
     - the search started on the cancellation's last beat

Several broken copies passed the lane testbench itself while a check fired, so the checks
see faults that the testbench does not.

Facts read from the RTL, not proved
-----------------------------------

* Inside the lane, the beat's data and flag reach only the intake, the window read data
  only the dechirp, and ``rpt_*`` and ``sts_*`` come straight from the sequencer
  (``mud_lane.sv``). In the top, the relayed tag reaches only the matcher, and the relayed
  reports only the matcher (``mud_top.sv``).
* ``spectrum_b_enable`` binds a unit's output by its inputs in the same cycle only for the
  inputs that reach it combinationally, listed by a Yosys query of the RTL.
* ``search_stream_valid_cancel`` rests on the lane reading ``peak_bin`` only after the
  pass's last candidate (``lane_ctrl.sv``, ``lane_cancel.sv``).
* ``answer_delay`` and ``tracker_s4_gate_clock`` hold ``scan_en`` low, as the interface
  specification requires in functional mode. With ``scan_en`` free both differ.

Survivors that change an output within the specification
--------------------------------------------------------

Three survivors change ``win_ready`` in the first cycles after a reset: the lane's reset
synchronizer with its first stage stuck at 1 (``lane_reset_first_stage``) or its test-mode
select stuck at 1 (``lane_reset_test_mode``), which let the lane leave reset one or two
cycles before the top, and the dispatcher's window count without reset
(``dispatch_remaining_reset``), which treats the first descriptor as the successor of a cut
window. The interface specification lets ``win_ready`` stay low for up to 8 cycles after
``rst_n`` is released, so both behaviours meet it, and no test can tell them apart. Their
runs must fail, and did.

Method checks
-------------

``make mutant-proofs-bad`` runs ``search_denominator_bit12``, a mutant that the testbench
catches, and must see it fail; ``bad_cancel_p_re_half`` fails on the harness of
``cancel_p_re_reset``. Each new harness was also seen to fail on a bad input: a variant of
the mutant that changes an output, or the harness without one of its assumptions. Those
scratch runs are not committed.

Two harnesses of the cancellation unit and the first ``search_neighbour_invariant`` were
found vacuous in part: an assumption that relates an input, registered on the falling edge,
to a register was judged in every solver step, and so ruled out the starts or beats that
the proof needed. They were fixed by judging such assumptions only in the clock's low
phase, and every harness was then read for the same fault. Two more were found:
``search_stream_valid_cancel``, whose harness had ruled out a search start in the cycle of
a stream beat, and which then differed until the lane unit test's check that no beat meets
a start was added and assumed, and ``search_read_data``, which asked its memory choice to
hold half a cycle early. For every harness, a cover run or a bounded run with the
harness's own assumptions reached the behaviour that its mutant changes and an output that
follows it. The hardest was ``fft_window_en_stage``: the mutant's extra window read after
stage 1 first comes at step 151, where abc bmc3 and smtbmc yices stalled in runs stopped
after 8 to 26 minutes, and a third abc bmc3 run, with the harness's own assertions off and
the read as its one target, reached it in 2,082 s. Those runs were made on scratch copies
of the harnesses and are not committed, because the runner has no cover mode.

Attempts that did not decide
----------------------------

========================================  =========================================================
Attempt                                   Outcome
========================================  =========================================================
``lane_cancel`` pair, abc scorr and pdr   UNDECIDED at 30 minutes, for 26 and for 29
two ``lane_multiply``, two steps a cycle  yices and z3 undecided at 5 minutes; yices decides them
                                          in 0.5 s with one step a cycle, hence the contract
FFT gate (wide 26), scorr and pdr         UNDECIDED at 30 minutes, about 13,000 flops after scorr
``lane_fft_exclusive``, abc pdr           UNDECIDED at 30 minutes, twice; the lane unit test
                                          checks the same facts
the relay (seed 2, 15), scorr and pdr     UNDECIDED at 25 minutes; k-induction with the lane's
                                          sequencer in the set proved it
the center (seed 3, 0), scorr and pdr     UNDECIDED at 535 s
the intake's descriptor rule on the       UNDECIDED at 1,200 and 1,700 s; ``intake_beat_state``
whole dispatcher, abc pdr                 with its strengthening proved it
the lane with free read data (104),       unfinished at 23 minutes; the composition in
abc scorr                                 ``spectrum_b_enable`` replaced it
the sequencer never idle while the        UNDECIDED at 1,800 s; checked by the lane unit test
intake reads, abc pdr
the neighbour invariant on one free       UNDECIDED on yices, z3 and abc pdr; cutting it to the
address with the whole magnitude path     stored magnitudes and the running maximum proved it
FFT lemmas on one copy (have_low, work    UNDECIDED at 8 and 30 minutes; checked by the lane unit
in flight), abc pdr                       test
========================================  =========================================================
