"""Top-level model tests"""

import numpy as np

from . import lane, signals, top


def make_window(sequence, sf, channel, tones, half=0, freq=0, seed=0):
    rng = np.random.default_rng(seed)
    i_samples, q_samples = signals.window_samples(sf, freq, tones, 60.0, rng)
    return top.Window(top.Descriptor(sequence, sf - 7, channel, half), i_samples, q_samples)


def fields(word):
    return {"sequence": word >> 16, "user": (word >> 10) & 63, "value": (word >> 4) & 63,
            "matched": (word >> 3) & 1, "taken": (word >> 2) & 1, "rank": word & 3}


def configured(users, threshold=1400):
    """Model with users given as (number, channel, tau, nu)."""
    model = top.Model()
    for number, channel, tau, nu in users:
        model.write(top.USER_TAU_ADDR + 4 * number, tau)
        model.write(top.USER_NU_ADDR + 4 * number, nu & 0xFFF)
        model.write(top.USER_CONFIG_ADDR + 4 * number, 1 | (channel << 1))
    model.write(top.THRESHOLD_ADDR, threshold)
    return model


# Framing

def test_framing_rules():
    descriptor = top.Descriptor(7, 0, 1, 0)
    samples = np.arange(128, dtype=np.int64)
    full = top.window_beats(descriptor, samples, -samples)
    stray = [top.Beat(0, 1, 0x1234)] * 3
    cut = top.window_beats(top.Descriptor(8, 0, 1, 0), samples, samples)[:30]
    later = top.window_beats(top.Descriptor(9, 1, 2, 1), np.ones(256, dtype=np.int64),
                             np.zeros(256, dtype=np.int64), reserved=0xFFFF)
    framed = top.frame(stray + full + stray + cut + later + stray)
    assert [w.descriptor.sequence for w in framed.windows] == [7, 9]
    assert framed.discarded_windows == 1
    assert framed.discarded_beats == 9
    assert list(framed.windows[0].i_samples) == list(samples)
    assert list(framed.windows[0].q_samples) == list(-samples)
    assert framed.windows[1].descriptor == top.Descriptor(9, 1, 2, 1)


def test_framing_ignores_win_last():
    descriptor = top.Descriptor(1, 0, 0, 0)
    samples = np.zeros(128, dtype=np.int64)
    beats = top.window_beats(descriptor, samples, samples)
    beats[10] = top.Beat(0, 1, beats[10].data)
    beats[-1] = top.Beat(0, 0, beats[-1].data)
    framed = top.frame(beats + beats[1:5])
    assert len(framed.windows) == 1
    assert framed.discarded_beats == 4


def test_framing_unfinished_window_at_end():
    descriptor = top.Descriptor(1, 0, 0, 0)
    samples = np.zeros(128, dtype=np.int64)
    framed = top.frame(top.window_beats(descriptor, samples, samples)[:64])
    assert framed.windows == []
    assert framed.discarded_windows == 1


def test_sample_beat_layout():
    word = top.sample_word(-1, 2, 3, -4)
    assert word == 0xFFFC_0003_0002_FFFF
    descriptor = top.Descriptor(0xBEEF, 3, 5, 1)
    assert descriptor.bits == 0xBEEF | (3 << 16) | (5 << 18) | (1 << 21)
    assert top.Descriptor.from_word(descriptor.bits | (0xABC << 22)) == descriptor


# Registers

def test_register_fields():
    registers = top.Registers()
    assert registers.read(0x0000) == 0x4D554401
    assert registers.read(0x0004) == 0x00400402
    assert registers.read(top.THRESHOLD_ADDR) == 0x400
    assert registers.read(top.USERS_ADDR) == 4
    assert registers.read(top.TOLERANCE_ADDR) == 0x18
    assert registers.read(top.LOOP_ADDR) == 0x31
    registers.write(top.THRESHOLD_ADDR, 0xFFFFFFFF)
    assert registers.read(top.THRESHOLD_ADDR) == 0x1FFFF
    registers.write(top.USERS_ADDR, 0)
    assert registers.peaks_per_window == 1
    registers.write(top.USERS_ADDR, 7)
    assert registers.peaks_per_window == 4
    registers.write(top.USERS_ADDR, 9)
    assert registers.peaks_per_window == 1
    registers.write(top.USER_NU_ADDR + 4 * 3, 0xF800)
    assert registers.users[3].nu == -2048
    assert registers.read(top.USER_NU_ADDR + 4 * 3) == 0xFFFFF800
    registers.write(top.USER_CONFIG_ADDR + 4 * 3, 0xFF)
    assert registers.read(top.USER_CONFIG_ADDR + 4 * 3) == 0xF
    registers.write(top.CHAN_FREQ_ADDR + 4 * 7 + 2, 0xFFFFFF)
    assert registers.chan_freq[7] == 0xFFFFF
    assert registers.read(0x0018) == 0


def test_reset_keeps_user_state():
    registers = top.Registers()
    registers.write(top.USER_TAU_ADDR, 100)
    registers.write(top.USER_CONFIG_ADDR, 1)
    registers.write(top.TOLERANCE_ADDR, 3)
    registers.reset()
    assert registers.users[0].tau == 100
    assert registers.users[0].active == 0
    assert registers.tolerance == 0x18


def test_model_reset_clears_window_age():
    model, windows = two_windows_of_one_user()
    model.tracker.dispatch(0)
    model.tracker.serve(0, windows[0].descriptor, lane.Report(0, 20, 0, 3000, 16 * 20))
    assert model.tracker.taken_sets[3] == {0}
    tau = model.registers.users[3].tau
    model.reset()
    assert model.tracker.taken_sets[3] == set()
    assert model.tracker.in_lanes == []
    assert model.registers.users[3].tau == tau
    assert model.registers.users[3].active == 0


# Matcher

def test_match_tolerance_and_ties():
    registers = top.Registers()
    for number, channel, tau in ((4, 2, 16 * 100), (5, 2, 16 * 140), (6, 3, 16 * 120),
                                 (9, 2, 16 * 140)):
        registers.write(top.USER_TAU_ADDR + 4 * number, tau)
        registers.write(top.USER_CONFIG_ADDR + 4 * number, 1 | (channel << 1))
    registers.write(top.USER_TAU_ADDR + 4 * 7, 16 * 60)
    registers.write(top.USER_CONFIG_ADDR + 4 * 7, 0 | (2 << 1))
    assert top.match(registers, 2, 256 * 5 + 124) == (5, -16)
    assert top.match(registers, 2, 256 * 5 + 76) == (4, -24)
    assert top.match(registers, 2, 256 * 5 + 75) == (None, None)
    assert top.match(registers, 2, 164) == (5, 24)
    assert top.match(registers, 2, 165) == (None, None)
    # inactive user 7 sits exactly at 60
    assert top.match(registers, 2, 60) == (None, None)
    # equal distance to users 4 and 5, the lower number wins
    assert top.match(registers, 2, 120) == (4, 20)
    # users 5 and 9 share a residue
    assert top.match(registers, 2, 140) == (5, 0)
    assert top.match(registers, 3, 120) == (6, 0)
    assert top.match(registers, 4, 120) == (None, None)
    registers.write(top.TOLERANCE_ADDR, 30)
    assert top.match(registers, 2, 165) == (5, 25)


def test_residue_wraps():
    assert top.residue_error(250, 5) == -11
    assert top.residue_error(3, 250) == 9
    assert top.residue_error(128, 0) == -128
    assert top.residue_error(127, 0) == 127


def test_symbol_value_formula():
    sf = 8
    n = 1 << sf
    assert top.symbol_value(256 * 3 + 20, 20, 0, sf) == 3
    assert top.symbol_value(256 * 3 + 20 + 8 * n, 20, 1, sf) == 3
    assert top.symbol_value(256 * 3 + 147, 20, 0, sf) == 3
    assert top.symbol_value(256 * 3 + 148, 20, 0, sf) == 4
    assert top.symbol_value(5, 250, 0, sf) == 15
    assert top.symbol_value(5, 140, 0, sf) == 15
    assert top.symbol_value(5, 130, 0, sf) == 0
    assert top.symbol_value(16 * n - 200, 50, 0, sf) == 15


def test_result_word():
    assert top.result_word(0x1234, 63, 45, True, True, 3) == 0x1234FEDF
    assert top.result_word(0xFFFF, 0, 0x3F, False, False, 0) == 0xFFFF03F0


# Loops

def test_loop_update():
    model = configured([(2, 0, 16 * 64, 20)])
    model.write(top.LOOP_ADDR, 0x31)
    registers = model.registers
    descriptor = top.Descriptor(0, 0, 0, 0)
    predicted = registers.users[2].predicted
    assert predicted == (16 * 64 + 20) >> 4
    report = lane.Report(0, 0, 0, 2000, 256 + predicted + 10)
    model.tracker.dispatch(0)
    word, answer = model.tracker.serve(0, descriptor, report)
    assert answer == lane.Answer(True, 2, 16 * 64, 20)
    assert fields(word)["taken"] == 1
    assert registers.users[2].tau == (16 * 64 + 20 + (160 >> 1)) % 4096
    assert registers.users[2].nu == 20 + (160 >> 3)
    assert registers.users[2].matches == 1
    assert registers.users[2].measurements == 1

    # a second report of the same window leaves the loop alone
    tau = registers.users[2].tau
    word, _ = model.tracker.serve(0, descriptor, lane.Report(1, 0, 0, 1900, report.position))
    assert fields(word)["taken"] == 0
    assert registers.users[2].tau == tau
    assert registers.users[2].matches == 2
    assert registers.users[2].measurements == 1


def test_loop_clips_frequency():
    model = configured([(1, 0, 0, 2040)])
    model.write(top.LOOP_ADDR, 0x00)
    model.write(top.TOLERANCE_ADDR, 0x80)
    model.tracker.dispatch(0)
    predicted = model.registers.users[1].predicted
    model.tracker.serve(0, top.Descriptor(0, 0, 0, 0),
                        lane.Report(0, 0, 0, 2000, (predicted + 100) % 256))
    assert model.registers.users[1].nu == 2047
    assert model.registers.users[1].tau == (2040 + 1600) % 4096
    model.write(top.USER_NU_ADDR + 4, -2040 & 0xFFF)
    model.tracker.dispatch(1)
    predicted = model.registers.users[1].predicted
    model.tracker.serve(1, top.Descriptor(1, 0, 0, 0),
                        lane.Report(0, 0, 0, 2000, (predicted - 100) % 256))
    assert model.registers.users[1].nu == -2048


# Second-review cases

def users_on_channel(model):
    return [(index, user) for index, user in enumerate(model.registers.users) if user.active]


def test_symbol_values_move_the_peak():
    sf = 8
    residues = [256, 1280, 2304, 3328]
    model = configured([(10 + index, 1, tau, 0) for index, tau in enumerate(residues)])
    windows = []
    values = []
    for index in range(16):
        chosen = [(index + 3 * user) % 16 for user in range(4)]
        tones = [signals.Tone(16 * value + residue / 256, 6000.0 - 300 * user, 0.7 * user)
                 for user, (value, residue) in enumerate(zip(chosen, residues))]
        windows.append(make_window(index, sf, 1, tones, seed=index))
        values.append(chosen)
    results = model.run(windows)
    assert len(results) == 64
    for result in results:
        word = fields(result.word)
        assert word["matched"] == 1
        assert word["value"] == values[result.window][word["user"] - 10]


def test_half_step_windows_match_the_same_user():
    sf = 9
    n = 1 << sf
    model = configured([(20, 4, 512, 0), (21, 4, 2560, 0)])
    windows = []
    for index, half in enumerate((0, 1, 1, 0, 1)):
        tones = [signals.Tone((16 * (5 + index) + 2 + half * n / 2) % n, 6000.0),
                 signals.Tone((16 * (30 - index) + 10 + half * n / 2) % n, 5000.0)]
        windows.append(make_window(index, sf, 4, tones, half=half, seed=index))
    results = model.run(windows)
    got = [(fields(r.word)["user"], fields(r.word)["value"]) for r in results]
    want = []
    for index in range(5):
        want += [(20, 5 + index), (21, 30 - index)]
    assert sorted(got) == sorted(want)
    assert all(fields(r.word)["taken"] for r in results)


def test_silent_user_is_still_tracked():
    sf = 7
    drift = 128
    model = configured([(30, 6, 768 - drift, drift)])
    windows = []
    for index, sequence in enumerate((100, 101, 40101, 14565, 14566, 54566)):
        offset = (768 + drift * index) / 256
        windows.append(make_window(sequence, sf, 6, [signals.Tone(16 * 2 + offset, 6000.0)],
                                   seed=index))
    results = model.run(windows)
    assert len(results) == 6
    for result in results:
        word = fields(result.word)
        assert (word["user"], word["value"], word["matched"], word["taken"]) == (30, 2, 1, 1)
    assert model.registers.users[30].measurements == 6


def test_cut_window_then_new_descriptor():
    sf = 7
    model = configured([(0, 0, 512, 0)])
    first = make_window(1, sf, 0, [signals.Tone(16 * 3 + 2, 6000.0)], seed=1)
    second = make_window(2, sf, 0, [signals.Tone(16 * 6 + 2, 6000.0)], seed=2)
    beats_first = top.window_beats(first.descriptor, first.i_samples, first.q_samples)
    beats_second = top.window_beats(second.descriptor, second.i_samples, second.q_samples)
    framed = top.frame(beats_first[:40] + beats_second + beats_first[40:])
    assert [w.descriptor.sequence for w in framed.windows] == [2]
    results = model.run(framed.windows)
    assert [fields(r.word)["value"] for r in results] == [6]
    assert fields(results[0].word)["sequence"] == 2


# Window age under a free order of matching

def two_windows_of_one_user():
    sf = 7
    model = configured([(3, 2, 1024, 0)])
    windows = [make_window(sequence, sf, 2, [signals.Tone(16 * value + 4, 6000.0)],
                           seed=sequence)
               for sequence, value in ((50, 1), (51, 2))]
    return model, windows


def test_window_age_in_stream_order():
    model, windows = two_windows_of_one_user()
    results = model.run(windows, order=[0, 1])
    assert [fields(r.word)["taken"] for r in results] == [1, 1]


def test_window_age_newer_window_first():
    model, windows = two_windows_of_one_user()
    results = model.run(windows, order=[1, 0])
    assert [fields(r.word)["sequence"] for r in results] == [51, 50]
    assert [fields(r.word)["taken"] for r in results] == [1, 0]
    assert model.registers.users[3].measurements == 1


def test_register_write_empties_the_set():
    model, windows = two_windows_of_one_user()
    model.tracker.dispatch(0)
    model.tracker.dispatch(1)
    report = lane.Report(0, 36, 0, 3000, 16 * 36)
    word, _ = model.tracker.serve(1, windows[1].descriptor, report)
    assert fields(word)["taken"] == 1
    word, _ = model.tracker.serve(0, windows[0].descriptor, lane.Report(0, 20, 0, 3000, 16 * 20))
    assert fields(word)["taken"] == 0
    model.write(top.USER_TAU_ADDR + 4 * 3, 1024)
    word, _ = model.tracker.serve(0, windows[0].descriptor, lane.Report(1, 20, 0, 3000, 16 * 20))
    assert fields(word)["taken"] == 1


def test_finished_window_leaves_the_sets():
    model, windows = two_windows_of_one_user()
    model.tracker.dispatch(0)
    model.tracker.dispatch(1)
    model.tracker.serve(1, windows[1].descriptor, lane.Report(0, 36, 0, 3000, 16 * 36))
    assert model.tracker.taken_sets[3] == {0, 1}
    model.tracker.finish(0)
    assert model.tracker.taken_sets[3] == {1}


def test_replay_order_changes_only_taken_bits():
    sf = 8
    residues = [0, 1024, 2048, 3072]
    model_a = configured([(40 + index, 3, tau, 0) for index, tau in enumerate(residues)])
    model_b = configured([(40 + index, 3, tau, 0) for index, tau in enumerate(residues)])
    windows = []
    for index in range(4):
        tones = [signals.Tone(16 * ((index + user) % 16) + residue / 256, 6000.0)
                 for user, residue in enumerate(residues)]
        windows.append(make_window(index, sf, 3, tones, seed=index))
    in_order = model_a.run(windows)
    order = [1, 0, 1, 2, 0, 3, 1, 2, 3, 0, 1, 3, 2, 0, 2, 3]
    shuffled = model_b.run(windows, order=order)
    assert [r.window for r in shuffled] == order
    assert sorted(r.word & ~4 for r in in_order) == sorted(r.word & ~4 for r in shuffled)
    assert sum(r.word & 4 for r in shuffled) < sum(r.word & 4 for r in in_order)


def test_replay_rejects_impossible_order():
    model, windows = two_windows_of_one_user()
    try:
        model.run(windows, order=[0, 0])
    except ValueError:
        return
    raise AssertionError("a window served twice past its reports was accepted")


# Lane enable, revision 2 of the wide grade

def test_lane_enable_register():
    registers = top.Registers(revision=2)
    assert registers.read(0x0000) == 0x4D554402
    assert registers.read(top.LANE_ENABLE_ADDR) == 0xF
    for data in (0x0, 0x5, 0xA, 0xFFFFFFFF, 0xFFFFFFF0, 0x12345678, 0x80000009):
        registers.write(top.LANE_ENABLE_ADDR, data)
        assert registers.read(top.LANE_ENABLE_ADDR) == data & 0xF
    registers.write(top.LANE_ENABLE_ADDR + 3, 0x6)
    assert registers.read(top.LANE_ENABLE_ADDR + 1) == 0x6
    assert registers.read(top.LOOP_ADDR) == 0x31
    assert registers.read(0x001C) == 0
    registers.reset()
    assert registers.read(top.LANE_ENABLE_ADDR) == 0xF


def test_release_has_no_lane_enable():
    registers = top.Registers()
    registers.write(top.LANE_ENABLE_ADDR, 0x1)
    assert registers.read(0x0000) == 0x4D554401
    assert registers.read(top.LANE_ENABLE_ADDR) == 0
    assert registers.lane_enable == 0xF


def lanes_of(enable):
    registers = top.Registers(revision=2)
    registers.write(top.LANE_ENABLE_ADDR, enable)
    return registers, top.Dispatcher(registers)


def send(dispatcher, window):
    lane = dispatcher.descriptor(window)
    if lane is not None:
        dispatcher.complete(window)
    return lane


def test_dispatch_idle_lane_then_earliest_start():
    _, dispatcher = lanes_of(0xF)
    assert [send(dispatcher, w) for w in "abcd"] == [0, 1, 2, 3]
    dispatcher.finish("b")
    assert send(dispatcher, "e") == 1
    assert send(dispatcher, "f") == 0
    assert send(dispatcher, "g") == 2
    assert send(dispatcher, "h") == 3
    assert send(dispatcher, "i") == 1
    assert dispatcher.descriptor("j") is None


def test_dispatch_skips_disabled_lanes():
    _, dispatcher = lanes_of(0x6)
    assert [send(dispatcher, w) for w in "abcd"] == [1, 2, 1, 2]
    assert dispatcher.descriptor("e") is None
    assert dispatcher.held == "e"
    dispatcher.finish("a")
    assert dispatcher.lane_of["e"] == 1
    assert dispatcher.held is None


def test_cleared_bit_keeps_the_lanes_windows():
    model = top.Model(revision=2)
    dispatcher = model.dispatcher
    model.write(top.LANE_ENABLE_ADDR, 0x1)
    assert [send(dispatcher, w) for w in "ab"] == [0, 0]
    model.write(top.LANE_ENABLE_ADDR, 0xE)
    assert dispatcher.lanes[0].processing == "a" and dispatcher.lanes[0].waiting == "b"
    dispatcher.finish("a")
    assert dispatcher.lanes[0].processing == "b"
    assert send(dispatcher, "c") == 1
    dispatcher.finish("b")
    dispatcher.finish("c")
    assert send(dispatcher, "d") == 1


def test_cut_window_successor_ignores_lane_enable():
    model = top.Model(revision=2)
    dispatcher = model.dispatcher
    assert dispatcher.descriptor("cut") == 0
    model.write(top.LANE_ENABLE_ADDR, 0x0)
    assert dispatcher.descriptor("successor") == 0
    assert "cut" not in dispatcher.lane_of
    dispatcher.complete("successor")
    assert dispatcher.descriptor("next") is None
    dispatcher.finish("successor")
    assert dispatcher.held == "next"
    model.write(top.LANE_ENABLE_ADDR, 0xE)
    assert dispatcher.lane_of["next"] == 1


def test_every_bit_clear_holds_one_descriptor():
    model = top.Model(revision=2)
    dispatcher = model.dispatcher
    model.write(top.LANE_ENABLE_ADDR, 0x0)
    assert dispatcher.descriptor("a") is None
    try:
        dispatcher.descriptor("b")
    except ValueError:
        pass
    else:
        raise AssertionError("a second descriptor passed the held one")
    model.write(top.LANE_ENABLE_ADDR, 0x4)
    assert dispatcher.lane_of["a"] == 2
    dispatcher.complete("a")
    assert send(dispatcher, "b") == 2
    model.write(top.LANE_ENABLE_ADDR, 0xF)
    assert send(dispatcher, "c") == 0


def test_held_descriptor_takes_the_value_when_its_lane_frees():
    model = top.Model(revision=2)
    dispatcher = model.dispatcher
    model.write(top.LANE_ENABLE_ADDR, 0x1)
    assert [send(dispatcher, w) for w in "ab"] == [0, 0]
    assert dispatcher.descriptor("c") is None
    model.write(top.LANE_ENABLE_ADDR, 0x0)
    dispatcher.finish("a")
    assert dispatcher.lanes[0].processing == "b"
    assert dispatcher.held == "c"
    model.write(top.LANE_ENABLE_ADDR, 0x8)
    assert dispatcher.lane_of["c"] == 3


def test_reset_enables_every_lane():
    model = top.Model(revision=2)
    model.write(top.LANE_ENABLE_ADDR, 0x5)
    model.reset()
    assert model.registers.read(top.LANE_ENABLE_ADDR) == 0xF
    assert send(model.dispatcher, "a") == 0


def test_serial_run_uses_the_enabled_lane():
    _, windows = two_windows_of_one_user()
    released = configured([(3, 2, 1024, 0)]).run(windows)
    model = configured([(3, 2, 1024, 0)])
    model.registers.revision = 2
    model.write(top.LANE_ENABLE_ADDR, 0x4)
    results = model.run(windows)
    assert [r.word for r in results] == [r.word for r in released]
    assert model.dispatcher.lane_of == {0: 2, 1: 2}
    model.write(top.LANE_ENABLE_ADDR, 0x0)
    try:
        model.run(windows)
    except ValueError:
        return
    raise AssertionError("a window was served with every lane disabled")


def test_replay_needs_a_started_window():
    model, windows = two_windows_of_one_user()
    model.registers.revision = 2
    model.write(top.LANE_ENABLE_ADDR, 0x1)
    try:
        model.run(windows, order=[1, 0])
    except ValueError:
        return
    raise AssertionError("a window waiting in lane 0 reported before the one in processing")
