"""Lane arithmetic tests"""

import numpy as np

from . import lane, signals
from .tables import G, T, kernel_lines


def test_sine_table_corners():
    assert T[0] == (16384, 0)
    assert T[256] == (0, -16384)
    assert T[512] == (-16384, 0)
    assert T[768] == (0, 16384)
    assert T[128] == (11585, -11585)
    assert len(T) == 1024


def test_kernel_values():
    assert len(kernel_lines()) == 144
    for delta in range(-8, 8):
        assert G[delta][0] == 16384
    for i in range(-4, 5):
        if i:
            assert G[0][i] == 0
    assert G[-8][-1] == -16384
    assert G[-8][1] == 5461
    assert G[7][1] == -12743
    assert G[4][-4] == 964


def test_fft_matches_numpy():
    rng = np.random.default_rng(7)
    for sf in (7, 8, 9, 10):
        n = 1 << sf
        for _ in range(4):
            re = rng.integers(-20000, 20000, n)
            im = rng.integers(-20000, 20000, n)
            out_re, out_im = lane.fft(re, im, sf)
            reference = np.fft.fft(re + 1j * im) / n
            error = np.concatenate([out_re - reference.real, out_im - reference.imag])
            print(f"SF{sf}: worst error {np.max(np.abs(error)):.2f} LSB, "
                  f"rms {np.sqrt(np.mean(error ** 2)):.2f}")
            assert np.max(np.abs(error)) <= sf
            assert np.sqrt(np.mean(error ** 2)) < 1.0


def test_fft_output_is_bit_reversed():
    sf = 7
    n = 1 << sf
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    tone = 2 * np.pi * 5 * np.arange(n) / n
    re[:] = np.round(16000 * np.cos(tone))
    im[:] = np.round(16000 * np.sin(tone))
    pos_re, pos_im = lane.fft_positions(re, im, sf)
    peak = int(np.argmax(lane.magnitude(pos_re, pos_im)))
    assert peak == lane.bit_reverse(5, sf)
    assert peak != 5


def test_fft_saturates():
    sf = 7
    n = 1 << sf
    re = np.array([32767 if k % 2 == 0 else -32768 for k in range(n)], dtype=np.int64)
    im = -re
    out_re, out_im = lane.fft_positions(re, im, sf)
    assert out_re.max() <= 32767 and out_re.min() >= -32768
    assert out_im.max() <= 32767 and out_im.min() >= -32768


def test_dechirp_puts_peak_at_intended_bin():
    rng = np.random.default_rng(11)
    for sf in (7, 8, 9, 10):
        n = 1 << sf
        freq = int(rng.integers(1 << 20))
        for target in (0, 3, n // 2 + 7, n - 1):
            tone = signals.Tone(float(target), 6000.0, float(rng.uniform(0, 6.28)))
            i_samples, q_samples = signals.window_samples(sf, freq, [tone], 100.0, rng)
            re, im = lane.spectrum(i_samples, q_samples, sf, freq)
            peak = lane.search(lane.magnitude(re, im))
            print(f"SF{sf} F={freq:05X} bin {target}: {peak}")
            assert peak.bin == target
            assert peak.fraction == 0
            assert 2800 <= peak.magnitude <= 3400


def test_channel_word_shifts_peak():
    rng = np.random.default_rng(12)
    sf = 8
    tone = signals.Tone(40.0, 6000.0)
    i_samples, q_samples = signals.window_samples(sf, 0x12345, [tone], 0.0, rng)
    right = lane.search(lane.magnitude(*lane.spectrum(i_samples, q_samples, sf, 0x12345)))

    # five bins of frequency word at SF8 are 5 * 2**20 / 256
    other = 0x12345 - 5 * 4096
    wrong = lane.search(lane.magnitude(*lane.spectrum(i_samples, q_samples, sf, other)))
    assert right.bin == 40
    assert wrong.bin == 45


def test_symbol_value_moves_peak_by_sixteen_bins():
    rng = np.random.default_rng(13)
    sf = 8
    for value in range(16):
        transmitter = signals.Transmitter(3 * 256, 6000.0)
        tone = transmitter.tone(value, 0, sf, 0.0)
        i_samples, q_samples = signals.window_samples(sf, 0, [tone], 50.0, rng)
        peak = lane.search(lane.magnitude(*lane.spectrum(i_samples, q_samples, sf, 0)))
        assert peak.bin == 16 * value + 3


def test_magnitude():
    assert list(lane.magnitude([3, -3, 0, -32768], [4, 4, -5, -32768])) == [5, 5, 5, 49152]
    assert list(lane.magnitude([7, -1], [-2, 0])) == [8, 1]


def test_search_lowest_bin_on_tie():
    mag = np.zeros(64, dtype=np.int64)
    mag[10] = mag[40] = 500
    assert lane.search(mag).bin == 10
    mag[41] = 501
    assert lane.search(mag).bin == 41


def test_search_fraction():
    mag = np.zeros(32, dtype=np.int64)
    mag[9], mag[10], mag[11] = 100, 400, 300
    # num 200, den 2*(800-400) = 800, 16*200/800 = 4
    assert lane.search(mag) == lane.Peak(10, 4, 400)
    mag[9], mag[11] = 300, 100
    assert lane.search(mag) == lane.Peak(10, -4, 400)
    mag[9], mag[11] = 0, 399
    assert lane.search(mag).fraction == 7
    # a tie with the right neighbour gives 8, clipped to 7
    mag[11] = 400
    assert lane.search(mag) == lane.Peak(10, 7, 400)
    mag[9], mag[10], mag[11] = 400, 400, 0
    assert lane.search(mag) == lane.Peak(9, 7, 400)
    # only a tie across the wrap gives -8
    mag[:] = 0
    mag[0], mag[31] = 400, 400
    assert lane.search(mag) == lane.Peak(0, -8, 400)
    mag[:] = 0
    mag[0], mag[31], mag[1] = 100, 99, 0
    # neighbours wrap around the window
    assert lane.search(mag) == lane.Peak(0, -7, 100)
    mag[:] = 5
    assert lane.search(mag) == lane.Peak(0, 0, 5)


def test_search_fraction_rounds_toward_zero():
    mag = np.zeros(32, dtype=np.int64)
    mag[9], mag[10], mag[11] = 10, 100, 13
    # num 3, den 354, 48/354 -> 0 on both sides
    assert lane.search(mag).fraction == 0
    mag[9], mag[10], mag[11] = 10, 100, 40
    # num 30, den 300, 480/300 -> 1
    assert lane.search(mag).fraction == 1
    mag[9], mag[11] = 40, 10
    assert lane.search(mag).fraction == -1


def test_position_wraps():
    assert lane.position(lane.Peak(0, -3, 1), 7) == 16 * 128 - 3
    assert lane.position(lane.Peak(5, 2, 1), 7) == 82


def test_cancellation_center():
    sf = 8
    # unmatched: own position
    assert lane.cancellation_center(1000, sf) == 1000
    # matched: nearest position with residue tau + nu
    assert lane.cancellation_center(16 * 35, sf, 3 * 256 + 64, 0) == 16 * 35 + 4
    assert lane.cancellation_center(16 * 35, sf, 3 * 256, 64) == 16 * 35 + 4
    assert lane.cancellation_center(16 * 35 + 5, sf, 3 * 256, 0) == 16 * 35
    # residue two bins away on the other side of the 16-bin period
    assert lane.cancellation_center(16 * 2, sf, 4096 - 512, 0) == 16 * 256 - 32
    assert lane.cancellation_center(16 * 254, sf, 512, 0) == 32
    assert lane.cancellation_center(16 * 254, sf, 256, 256) == 32
    # half a period away counts as below
    assert lane.cancellation_center(16 * 8, sf, 0, 0) == 16 * 16
    assert lane.cancellation_center(16 * 8 + 1, sf, 0, 0) == 16 * 16
    assert lane.cancellation_center(16 * 8 - 1, sf, 0, 0) == 0
    assert lane.split_center(16 * 256 - 3, sf) == (0, -3)
    assert lane.split_center(16 * 20 + 8, sf) == (21, -8)
    assert lane.split_center(16 * 20 + 7, sf) == (20, 7)


def test_cancellation_removes_peak():
    rng = np.random.default_rng(14)
    sf = 9
    tones = [signals.Tone(100.0, 6000.0, 0.4), signals.Tone(300.0, 4000.0, 1.0)]
    i_samples, q_samples = signals.window_samples(sf, 0x4444, tones, 80.0, rng)
    re, im = lane.spectrum(i_samples, q_samples, sf, 0x4444)
    first = lane.search(lane.magnitude(re, im))
    assert first.bin == 100
    re2, im2 = lane.cancel(re, im, lane.position(first, sf), sf)
    assert re2[100] == 0 and im2[100] == 0
    second = lane.search(lane.magnitude(re2, im2))
    assert second.bin == 300


def test_cancellation_with_kernel_offset():
    rng = np.random.default_rng(15)
    sf = 8
    tone = signals.Tone(60.25, 6000.0, 0.0)
    i_samples, q_samples = signals.window_samples(sf, 0, [tone], 0.0, rng)
    re, im = lane.spectrum(i_samples, q_samples, sf, 0)
    before = lane.magnitude(re, im)
    right = lane.magnitude(*lane.cancel(re, im, 16 * 60 + 4, sf))
    wrong = lane.magnitude(*lane.cancel(re, im, 16 * 60, sf))
    print(f"peak {before.max()}, left with kernel at 4/16: {right.max()}, at 0: {wrong.max()}")
    assert right.max() < before.max() // 8
    assert right.max() < wrong.max() // 2


def test_cancellation_saturates():
    sf = 7
    n = 1 << sf
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    re[10] = 30000
    re[11] = -30000
    out_re, _ = lane.cancel(re, im, 16 * 10 - 8, sf)
    # delta -8 puts -16384 at i = -1 and 5461 at i = +1
    assert out_re[10] == 0
    assert out_re[9] == 30000
    assert out_re[11] == -32768


def test_window_stops_at_threshold_and_users():
    rng = np.random.default_rng(16)
    sf = 7
    tones = [signals.Tone(10.0, 6000.0), signals.Tone(50.0, 5000.0), signals.Tone(90.0, 2000.0)]
    i_samples, q_samples = signals.window_samples(sf, 0, tones, 50.0, rng)
    re, im = lane.spectrum(i_samples, q_samples, sf, 0)

    def reports(threshold, users):
        found = []
        generator = lane.window_reports(re, im, sf, threshold, users)
        try:
            report = next(generator)
            while True:
                found.append(report.bin)
                report = generator.send(lane.Answer(False))
        except StopIteration:
            pass
        return found

    assert reports(1400, 4) == [10, 50]
    assert reports(500, 4) == [10, 50, 90]
    assert reports(500, 2) == [10, 50]
    assert reports(4000, 4) == []
    second = lane.search(lane.magnitude(*lane.cancel(re, im, 16 * 10, sf)))
    assert second.bin == 50
    assert reports(second.magnitude, 4) == [10, 50]
    assert reports(second.magnitude + 1, 4) == [10]
