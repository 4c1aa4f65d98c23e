Release 1.4
===========

Release 1.4 judges the wide grade and revision 2 of its top at the sign-off command's
release bars, where only the top testbench counts for coverage and mutants. It changes no
RTL, constraint or layout script. The top testbench gained checks for every mutant survivor
that an input at the ports could be shown to expose, and the survivors that no input
exposes were given formal runs in ``tests/mutants/`` (``runs/mutant_proofs.rst``).

The release was built from a clean clone of d003048 by ``make signoff
SIGNOFF_ARGS=--record``. Its 1-bin grade ran through. Its wide grade rebuilt both levels to
GDS and then stopped at the lane's sign-off: the sign-off command refuses ``--record``
together with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). Commit 8f74e31 keeps ``--record`` off the release
runs. The clone was brought to 8f74e31 and ``make GRADE=wide lane-signoff top-signoff
SIGNOFF_ARGS=--record`` and ``make GRADE=wide eco-signoff SIGNOFF_ARGS=--record`` ran on the
wide layouts that the first run had built, then ``make handoff``, ``make handoff-bad`` and
``make pictures`` for each grade and revision 2.

Verdicts
--------

::

    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL mud_lane_wide (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    release-miss: every failed item of mud_lane_wide is a listed release miss; its run without the release bars stands
    SIGNOFF PASS mud_lane_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mud_top_wide: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS mud_top_wide_eco: 31 passed; not applicable: lock, rebuilt, faults

The wide top and revision 2 pass at the release bars. Their record check compared every
figure with ``runs/signoff.csv`` and found them equal, so the rows of release 1.3 stand.
The wide lane misses the release bar on mutants: the top testbench alone catches 25 of its
30 mutants, one short. Its five survivors are the same as before the new checks, and none
of them can be reached from the top's ports (below), so no top-level test can raise the
score. The row ``release:mud_lane_wide:mutants:all`` in ``signoff/pending`` lists the miss,
``scripts/release_miss.py`` accepted the release run's failure as that row, and the lane's
run without the release bars, in which the lane's own testbench counts, passed with 26 of
30. The wide top's level check reads that run.

The 1-bin grade keeps release 1.3's verdicts: its lane is open on 25 of 30 mutants and its
top on the level check.

Routed DEFs
-----------

The five routed DEFs of this run have release 1.3's MD5 sums::

    e5dc57b6c526cf61f386fc788a91a79c  build/mud_lane/results/6_final.def
    7d25b938d819b45f963fa1d79cecfe59  build/mud_top/results/6_final.def
    4f56c163595e906659e3fac4d5a333f4  build/wide/mud_lane/results/6_final.def
    45946168a2ab9f47417ffa833932158a  build/wide/mud_top/results/6_final.def
    7c81eb09fe4d506ed095829e61711f87  build/wide/mud_top_eco/mud_top/results/6_final.def

``--record`` left ``runs/signoff.csv`` unchanged, and the pictures that ``make pictures``
drew are byte for byte those of release 1.3. ``make handoff`` read back 24 of 24 views for
each grade and for revision 2, and ``make handoff-bad`` saw each read-back check fail on its
doctored input.

Mutant scores
-------------

Scores are counted as a release run counts them, with the top testbench alone. "Before" is
the testbench of release 1.3 (runs at 19858b4), "after" the testbench of this release
(default draws from the release run, seeds from runs at ad612d4). The draw comes from the
RTL and does not change with the testbench, but the command replaces a mutant that its own
proof finds equivalent within about a minute, and under load that proof sometimes ends
undecided, so a few mutants of a seeded draw differ between runs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level, draw
     - Bar
     - Before
     - After
     - Survivors after
   * - ``mud_lane_wide``, default
     - 26 of 30, 14 of 20
     - 25, 17
     - 25, 17
     - 15, 24, 26, 28, 31; control 93, 94, 111
   * - ``mud_lane_wide``, default, with the lane's testbench
     - (not at a release)
     - 26, 18
     - 26, 18
     - 24, 26, 28, 31; control 93, 111
   * - ``mud_lane_wide``, seed 2
     -
     - 27, 15
     - 26, 15
     - 0, 10, 16, 32; control 95, 99, 100, 102, 103
   * - ``mud_lane_wide``, seed 3
     -
     - 26, 18
     - 27, 18
     - 10, 12, 20; control 102, 108
   * - ``mud_top_wide``, default
     -
     - 28, 18
     - 29, 18
     - 9; control 104, 108
   * - ``mud_top_wide``, seed 2
     -
     - 20, 16
     - 28, 17
     - 10, 15; control 90, 94, 98
   * - ``mud_top_wide``, seed 3
     -
     - 21, 17
     - 27, 18
     - 0, 10, 20; control 93, 102
   * - ``mud_top_wide_eco``, default
     -
     - 28, 18
     - 29, 18
     - 9; control 104, 108
   * - ``mud_top_wide_eco``, seed 2
     -
     - 21, 17
     - 28, 18
     - 10, 15; control 94, 98
   * - ``mud_top_wide_eco``, seed 3
     -
     - 23, 17
     - 27, 18
     - 0, 10, 20; control 93, 102
   * - ``mud_lane`` (1-bin), default, with the lane's testbench
     -
     - 25, 19
     - 25, 19
     - 0, 14, 23, 26, 29

The wide lane's seed-2 draw lost one: in the later run the command's proof replaced two
mutants (16 and 18 of the earlier run were proved equivalent there, and 32 was drawn in
their place), and survivor 16 of the later run is a product bit of the cancellation that
no test found a way to expose. Before the new checks, the revision 2 runs with seeds 2 and
3 read ``tests/cases`` from a checkout whose ``sf_sweep`` files were being regenerated, so
their figures may mix both versions of that case.

Coverage with the top testbench alone rose slightly: the wide lane's branches from 97.4%
(300 of 308) to 98.1% (302 of 308), the wide top's from 98.3% to 98.7%; lines stayed at
99.4% and 99.7%.

New checks
----------

The new checks are written from the interface specification and check outcomes at the
ports. Each was seen to fail on its mutant, on the sign-off command's own draw or on a copy
of the RTL with the mutation made by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Check
     - Survivors it catches
   * - ``sf_sweep``
     - ``THRESHOLD`` set on each peak of every 128- and 256-point window and then one
       above it, each window sent to all four lanes
     - wide top default 4; seed 2: 7, 18; seed 3: 3, 26
   * - ``sf_sweep``
     - two windows whose peaks have I and Q parts less than four apart
     - wide lane seed 3: 19
   * - ``sf_sweep``
     - lane choice when two lanes have a free window memory, by the lane window counters
     - wide top seed 2: 14
   * - ``sf_sweep``
     - a user matched twice in one window held under both buffer tags in every lane; two
       windows whose peaks share a memory word and differ by less than 8
     - seed 2: 27 (by hand); seed 3: 2
   * - ``sf_sweep``
     - cancellation around a matched user's center 1 to 6 sixteenths from the peak, and a
       window whose odd samples sit just below a rounding step of the dechirp
     - seed 3: 31, 32
   * - ``reg_traffic``
     - all 64 users configured and matched twice, every setting and tracked user read back
       before the case's writes replace them
     - seed 2: 3, 11, 16, 27
   * - ``backpressure``
     - a full FIFO drained one word at a time: four matches in a row come from four windows
     - seed 3: 5
   * - ``reset_clk``
     - a third reset with ``test_mode`` high and ``scan_en`` low
     - seed 2: 23, 99

The workload run is unchanged and its figures did not move (6,876, 837, 8 and 2 at the wide
grade; 13,554, 1,493, 8 and 1 at the 1-bin grade). The bench's twelve runs took 9.6 s at the
wide top, 11.0 s on revision 2 and 12.9 s at the 1-bin top in the release run (4.3 s and
8.8 s at the wide top and revision 2 before). The lane-enable testbench patch was rebased at each step,
and its ``lane_enable`` run still fails on release 1.2's RTL in CI.

Survivors that no input exposes
-------------------------------

The wide lane's five survivors at the release bars:

* 15, the intake taking sample beats after its window has filled: the dispatcher counts each
  window's beats from its descriptor and sends none after the last, so only the lane's own
  testbench, which drives the lane's ports directly, reaches it (``lane_trailing``).
* 24, the fraction's clip at a quotient of 8: the peak's neighbours are never larger than
  the peak, so the quotient never exceeds 8. Not proved: the invariant is over the lane's
  spectrum memory, and the search alone with free read data (``search_fraction_clip``)
  differs, as it must without it.
* 26, the FFT's clock gate held open by its test enable: every register on the gated clock
  has its own enable or is a pipeline stage used in step with the ungated pipelines. The
  formal run in ``fft_gate_test_enable`` did not end for this release.
* 28 and 31, ``u_cancel.p_re`` and ``u_cancel.read_word`` without reset: both are loaded at
  the start of each cancellation pass before any use. ``cancel_p_re_reset`` and
  ``cancel_read_word_reset`` PROVED that no output of the cancellation unit changes, in 8 to
  10 s at each grade, with lemmas that prove on their own.

The same runs prove four of the 1-bin lane's five survivors (0, 14, 26, 29), the fifth (23)
being the clip, so its pending row now cites them but cannot claim that every survivor is
equivalent.

Every survivor of every draw is listed in ``tests/mutants/survivors.csv`` with its answer:
a test, a formal run and its verdict, or the reason it stays open.

Survivors answered after the release run
----------------------------------------

The release run left many survivors of the seeded draws open, and 24 and 26 of the wide
lane undecided. The formal runs that followed answer all 53 survivors of the table, with
no change to the RTL, the testbench or the layouts (``runs/mutant_proofs.rst``):

* 50 are PROVED to change no output that the top can see, or for the 1-bin lane no output
  of the lane. Among them are all five of the wide lane's survivors at the release bars
  (15, 24, 26, 28, 31) and all five of the 1-bin lane's (0, 14, 23, 26, 29), so both
  lanes' mutant misses are misses of equivalent mutants that no test can catch, and their
  ``signoff/pending`` rows say so.
* 3 change ``win_ready`` after a reset within what the specification allows, and their
  runs fail as expected.
* The proofs rest on lemmas that prove in the same run and on facts that the lane unit test
  checks in every cycle. Eight blocks of checks were added to
  ``tests/lane/lane_internal_checks.sv`` for them, each seen to fail on a broken copy of the
  lane.
* Every never-reset patch now follows the sign-off command's form of the mutant, in which
  the register loads in every clock, also in reset.

The scores at the release bars are unchanged: no test can raise them.

What failed or went unchecked
-----------------------------

* The wide lane misses the release bar on mutants, by one, as above.
* ``SIGNOFF_ARGS=--record`` together with ``--release`` stopped the first run's wide grade,
  fixed in 8f74e31, so the wide grade's sign-off ran again on layouts that the first run
  had built from d003048. The two commits differ only in ``scripts/checks.mk``.
* At the release run many survivors of the seeded draws were open, some resting only on a
  simulation outside the repository. They are answered since (Survivors answered after the
  release run).
* Several proofs rest on facts about the whole lane that no formal run decided:
  ``tests/lane/lane_internal_checks.sv`` checks them in every cycle of the lane unit test,
  in CI, and each block was seen to fail on a broken copy of the lane.
* Three survivors change ``win_ready`` in the first cycles after reset within what the
  specification allows, so no test can catch them.
* A CI trial on 8f74e31, started beside the release run at a lower priority, passed 38 of
  38 checks in 53 minutes. A second trial on 5749b03, a clean clone run by ``.ci/run`` with
  an empty environment and only formal runs beside it, passed 38 of 38 in 33.0 minutes,
  against 26.7 minutes for release 1.3: its mutant checks repeat the longer bench about 60
  times for each level. A third trial on 509fba7, which adds the bound checker to the lane
  unit test, passed 38 of 38 in 27.3 minutes with the machine otherwise idle.
