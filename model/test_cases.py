"""Generated case file tests"""

import filecmp
import os
import tempfile

import numpy as np

from . import cases, lane, top

RUN_NAMES = [run.__name__ for run in cases.RUNS]
GENERATED = tempfile.mkdtemp(prefix="mud_cases_")
cases.main(GENERATED)


def replay(run):
    """Model results from the files alone."""
    framed = top.frame(run["beats"])
    model = top.Model()
    for addr, data in run["writes"]:
        model.write(addr, data)
    return framed, model, model.run(framed.windows, writes=run["steps"])


def to_signed16(value):
    return value - 65536 if value & 0x8000 else value


def test_every_run_parses_back():
    for name in RUN_NAMES:
        run = cases.load_run(GENERATED, name)
        framed, model, results = replay(run)
        print(f"{name}: {len(run['beats'])} beats, {len(framed.windows)} windows, "
              f"{len(results)} results")
        assert run["info"] == [len(run["beats"]), len(framed.windows), len(run["writes"]),
                               len(results)]
        assert [result.word for result in results] == run["expect"]
        assert len(run["windows"]) == len(framed.windows)
        offset = 0
        for index, (line, window) in enumerate(zip(run["windows"], framed.windows)):
            assert line >> 32 == offset
            assert line & 0x3FFFFF == window.descriptor.bits
            n = window.descriptor.length
            words = run["spectra"][offset:offset + n]
            re, im = model.spectra[index]
            assert [to_signed16(word & 0xFFFF) for word in words] == list(re)
            assert [to_signed16(word >> 16) for word in words] == list(im)
            offset += n
        assert offset == len(run["spectra"])


def test_spectra_come_from_the_beats():
    run = cases.load_run(GENERATED, "sf_sweep")
    framed = top.frame(run["beats"])
    freq = {addr: data for addr, data in run["writes"]}
    offset = 0
    for window in framed.windows:
        d = window.descriptor
        re, im = lane.spectrum(window.i_samples, window.q_samples, d.sf,
                               freq[top.CHAN_FREQ_ADDR + 4 * d.channel])
        words = run["spectra"][offset:offset + d.length]
        assert [to_signed16(word & 0xFFFF) for word in words] == list(re)
        offset += d.length


def test_kernel_file():
    values = cases.read_hex(os.path.join(GENERATED, "kernel.hex"))
    from .tables import G
    expected = [G[delta][i] & 0xFFFF for delta in range(-8, 8) for i in range(-4, 5)]
    assert values == expected
    assert len(values) == 144


def test_files_start_with_generated_line():
    for entry in sorted(os.listdir(GENERATED)):
        with open(os.path.join(GENERATED, entry)) as handle:
            assert handle.readline().strip() == cases.HEADER


def test_committed_cases_are_current():
    generated = sorted(os.listdir(GENERATED))
    prefixes = tuple(name + "." for name in RUN_NAMES) + ("kernel.",)
    committed = sorted(entry for entry in os.listdir(cases.CASES_DIR)
                       if entry.endswith(".hex") and entry.startswith(prefixes))
    assert generated == committed
    match, mismatch, errors = filecmp.cmpfiles(GENERATED, cases.CASES_DIR, generated,
                                               shallow=False)
    assert mismatch == [] and errors == []


def fields(word):
    return ((word >> 16), (word >> 10) & 63, (word >> 4) & 63, (word >> 3) & 1,
            (word >> 2) & 1, word & 3)


def test_workload_mix():
    run = cases.load_run(GENERATED, "workload")
    framed, model, results = replay(run)
    sfs = [window.descriptor.sf for window in framed.windows]
    assert sfs.count(10) == 24 and sfs.count(7) == 48
    assert len({window.descriptor.channel for window in framed.windows}) == 4
    per_window = [sum(1 for r in results if r.window == index) for index in range(72)]
    assert per_window == [4] * 72
    assert all(r.answer.matched for r in results)
    assert {r.report.fraction for r in results} >= {-7, -1, 0, 1, 7}


def test_runs_find_their_users():
    for name in RUN_NAMES:
        if name in ("unmatched", "reg_traffic"):
            continue
        case = [run for run in cases.RUNS if run.__name__ == name][0]()
        framed, model, results = cases.evaluate(case)
        for index in range(len(framed.windows)):
            got = sorted((fields(r.word)[1], fields(r.word)[2]) for r in results
                         if r.window == index and r.answer.matched)
            assert got == sorted(case.intended[index]), (name, index)


def test_stop_rule_is_exercised():
    by_threshold = 0
    by_users = 0
    for name in RUN_NAMES:
        run = cases.load_run(GENERATED, name)
        framed, model, results = replay(run)
        for index in range(len(framed.windows)):
            count = sum(1 for r in results if r.window == index)
            if count == 4:
                by_users += 1
            else:
                by_threshold += 1
    print(f"windows ended by USERS: {by_users}, by THRESHOLD: {by_threshold}")
    assert by_users > 100 and by_threshold > 10


def test_users_on_a_channel_are_apart():
    for name in RUN_NAMES:
        model = top.Model()
        for addr, data in cases.load_run(GENERATED, name)["writes"]:
            model.write(addr, data)
        registers = model.registers
        for channel in range(8):
            predicted = [user.predicted for user in registers.users
                         if user.active and user.channel == channel]
            if name == "unmatched" and channel == 3:
                assert len(predicted) == 2
                continue
            if name == "unmatched" and channel == 5:
                assert len(predicted) == 14
                continue
            for first in predicted:
                for second in predicted:
                    if first is not second:
                        distance = abs(top.residue_error(first, second))
                        assert distance > 2 * registers.tolerance, (name, channel)


def test_unmatched_run():
    run = cases.load_run(GENERATED, "unmatched")
    words = [fields(word) for word in run["expect"]]
    unmatched = [word for word in words if not word[3]]
    assert len(unmatched) == 12
    assert all(word[1] == 0 and word[4] == 0 for word in unmatched)
    # peak midway between users 12 and 13 goes to 12
    assert [word[1] for word in words if word[0] == 3][0] == 12
    # a repeated match in one window is not taken
    assert any(word[3] and not word[4] for word in words)


def test_silence_run():
    run = cases.load_run(GENERATED, "silence")
    sequences = [line & 0xFFFF for line in run["windows"]]
    jumps = [(b - a) % 65536 for a, b in zip(sequences, sequences[1:])]
    assert jumps.count(40000) >= 2
    words = [fields(word) for word in run["expect"]]
    assert all(word[3] and word[4] for word in words)
    assert sum(1 for word in words if word[1] == 56) == 8


def test_halfstep_run():
    run = cases.load_run(GENERATED, "halfstep")
    halves = [(line >> 21) & 1 for line in run["windows"]]
    assert halves.count(1) >= 4 and halves.count(0) >= 4
    words = [fields(word) for word in run["expect"]]
    assert len(words) == 24 and all(word[3] and word[4] for word in words)
    assert {word[2] for word in words} >= {0, 15}


def test_backpressure_fills_the_fifo_twice():
    assert len(cases.load_run(GENERATED, "backpressure")["expect"]) >= 512


def test_framing_run():
    run = cases.load_run(GENERATED, "framing")
    framed = top.frame(run["beats"])
    assert framed.discarded_windows == 3
    assert framed.discarded_beats == 10
    assert len(framed.windows) == 4
    assert run["beats"][0].first == 0


def test_reg_traffic_run():
    run = cases.load_run(GENERATED, "reg_traffic")
    assert set(run["steps"]) == {2, 3, 4, 5, 6, 8}
    windows_with_results = {fields(word)[0] for word in run["expect"]}
    sequences = [line & 0xFFFF for line in run["windows"]]
    # USERS = 0 leaves one report, THRESHOLD at its maximum none
    assert sum(1 for word in run["expect"] if fields(word)[0] == sequences[3]) == 1
    assert sequences[5] not in windows_with_results
    assert sum(1 for word in run["expect"] if fields(word)[0] == sequences[4]) == 2


def test_reg_traffic_roster():
    """Every user is matched, and its loop takes a measurement, in two windows."""
    run = cases.load_run(GENERATED, "reg_traffic")
    words = [fields(word) for word in run["expect"]]
    roster = [line & 0xFFFF for line in run["windows"]][8:40]
    assert len(roster) == 32
    heard = [word[1] for word in words if word[0] in roster and word[3] and word[4]]
    assert sorted(heard) == sorted(list(range(64)) * 2)


def test_unmatched_near_pairs():
    """The user one sixteenth nearer wins over a user of group 0, in every group."""
    case = cases.unmatched()
    framed, model, results = cases.evaluate(case)
    pairs = [(window.descriptor.channel, window) for window in framed.windows[5:19]]
    assert [channel for channel, _ in pairs] == [6, 5] * 7
    far_users = [4, 1, 2, 3, 5, 6, 7]
    for group in range(1, 8):
        far = far_users[group - 1]
        near = 11 if group == 1 else 8 * group
        assert (far | (near & 7)) != (near & 7)
        unmatched_result, matched_result = [r for r in results if r.window in
                                            (5 + 2 * (group - 1), 6 + 2 * (group - 1))]
        assert not unmatched_result.answer.matched
        assert matched_result.answer.matched and matched_result.answer.user == near
        rho = matched_result.report.position % 256
        users = model.registers.users
        assert users[far].channel == 5 and users[near].channel == 5
        assert unmatched_result.report.position == matched_result.report.position
        assert abs(top.residue_error(rho, (users[far].tau + users[far].nu) % 4096 >> 4)) == 3


def test_unmatched_equal_neighbours():
    """The last window's peak has an equal neighbour above, so its fraction is 7."""
    case = cases.unmatched()
    framed, model, results = cases.evaluate(case)
    last = [r for r in results if r.window == len(framed.windows) - 1]
    assert last[0].report.fraction == 7
    re, im = model.spectra[len(framed.windows) - 1]
    magnitude = lane.magnitude(re, im)
    assert magnitude[last[0].report.bin + 1] == magnitude[last[0].report.bin]


def test_sf_sweep_balanced_peaks():
    """The last two windows peak in each half with I and Q parts less than four apart."""
    case = cases.sf_sweep()
    framed, model, results = cases.evaluate(case)
    halves = []
    for index in (12, 13):
        re, im = model.spectra[index]
        first = [r for r in results if r.window == index][0]
        a = abs(int(re[first.report.bin]))
        b = abs(int(im[first.report.bin]))
        assert abs(a - b) < 4 and ((a ^ 4) > b) != (a > b)
        assert first.report.magnitude == max(a, b) + (min(a, b) >> 1)
        halves.append(first.report.bin >= framed.windows[index].descriptor.length // 2)
    assert halves == [False, True]


def test_sf_sweep_repeated_user():
    """User 33 is matched twice in one window, and only its first report is taken."""
    case = cases.sf_sweep()
    framed, model, results = cases.evaluate(case)
    words = [fields(r.word) for r in results if r.window == 14]
    assert [(word[1], word[3], word[4]) for word in words] == [(33, 1, 1), (33, 1, 0)]


def test_sf_sweep_paired_peaks():
    """The last two windows peak at bins k and k + N/2, less than 8 apart in magnitude."""
    case = cases.sf_sweep()
    framed, model, results = cases.evaluate(case)
    for index, upper in ((15, True), (16, False)):
        n = framed.windows[index].descriptor.length
        first, second = [r.report for r in results if r.window == index][:2]
        assert abs(first.bin - second.bin) == n // 2
        assert (first.bin > second.bin) == upper
        assert first.magnitude & 8 and 0 <= first.magnitude - second.magnitude < 8


def test_sf_sweep_rounding_edge():
    """The last window's peak moves when odd samples round x.im up."""
    case = cases.sf_sweep()
    framed, model, results = cases.evaluate(case)
    index = len(framed.windows) - 1
    window = framed.windows[index]
    d = window.descriptor
    freq = model.registers.chan_freq[d.channel]
    i_samples = np.asarray(window.i_samples, dtype=np.int64)
    q_samples = np.asarray(window.q_samples, dtype=np.int64)
    phase = lane.reference_phase(d.sf, freq) >> 10
    cosine = lane.TABLE_COS[phase]
    sine = lane.TABLE_SIN[phase]
    re, im = lane.dechirp(i_samples, q_samples, d.sf, freq)
    raised = (i_samples * sine + q_samples * cosine + 2 * (cosine & 0xFF) + (1 << 14)) >> 15
    odd = np.arange(d.length) % 2 == 1
    clear = odd & ((q_samples & 2) == 0)
    assert np.count_nonzero(raised[clear] != im[clear]) > d.length // 8
    first = [r for r in results if r.window == index][0]
    moved = lane.magnitude(*lane.fft(re, np.where(clear, raised, im), d.sf))
    assert moved[first.report.bin] != first.report.magnitude


def test_reg_traffic_users_matched_twice():
    """The last 32 windows match every user twice, and take only the first."""
    case = cases.reg_traffic()
    framed, model, results = cases.evaluate(case)
    seen = set()
    for index in range(len(framed.windows) - 32, len(framed.windows)):
        words = [fields(r.word) for r in results if r.window == index]
        assert len(words) == 4
        for user in {word[1] for word in words}:
            mine = [word for word in words if word[1] == user and word[3]]
            assert [word[4] for word in mine] == [1, 0]
            seen.add(user)
    assert seen == set(range(64))
