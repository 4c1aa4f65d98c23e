"""Lane arithmetic"""

from dataclasses import dataclass

import numpy as np

from .tables import G, T

TABLE_COS = np.array([entry[0] for entry in T], dtype=np.int64)
TABLE_SIN = np.array([entry[1] for entry in T], dtype=np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def reference_phase(sf, freq):
    """Phase word phi[n] of the reference chirp, 20 bits."""
    n = np.arange(1 << sf, dtype=np.int64)
    return (n * n * (1 << (19 - sf)) - n * (1 << 19) + n * freq) % (1 << 20)


def dechirp(i_samples, q_samples, sf, freq):
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    index = reference_phase(sf, freq) >> 10
    rc = TABLE_COS[index]
    rs = TABLE_SIN[index]
    re = (i_samples * rc - q_samples * rs + (1 << 14)) >> 15
    im = (i_samples * rs + q_samples * rc + (1 << 14)) >> 15
    return re, im


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_positions(re, im, sf):
    """In-place radix-2 DIF FFT; position p holds bin bitrev(p)."""
    n = 1 << sf
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    assert re.shape == (n,) and im.shape == (n,)
    for stage in range(1, sf + 1):
        half = n >> stage

        # view as groups of 2*half, top and bottom halves
        re2 = re.reshape(-1, 2, half)
        im2 = im.reshape(-1, 2, half)
        a_re, b_re = re2[:, 0, :], re2[:, 1, :]
        a_im, b_im = im2[:, 0, :], im2[:, 1, :]
        j = np.arange(half, dtype=np.int64)
        twiddle = (j << (stage - 1)) * (1024 // n)
        wc = TABLE_COS[twiddle]
        ws = TABLE_SIN[twiddle]

        sum_re = (a_re + b_re + 1) >> 1
        sum_im = (a_im + b_im + 1) >> 1
        u_re = a_re - b_re
        u_im = a_im - b_im
        diff_re = sat16((u_re * wc - u_im * ws + (1 << 14)) >> 15)
        diff_im = sat16((u_re * ws + u_im * wc + (1 << 14)) >> 15)

        re = np.stack([sum_re, diff_re], axis=1).reshape(n)
        im = np.stack([sum_im, diff_im], axis=1).reshape(n)
    return re, im


def natural_order(re, im, sf):
    n = 1 << sf
    order = np.array([bit_reverse(p, sf) for p in range(n)], dtype=np.int64)
    out_re = np.empty(n, dtype=np.int64)
    out_im = np.empty(n, dtype=np.int64)
    out_re[order] = re
    out_im[order] = im
    return out_re, out_im


def fft(re, im, sf):
    """Spectrum Y[k] in natural bin order."""
    return natural_order(*fft_positions(re, im, sf), sf)


def spectrum(i_samples, q_samples, sf, freq):
    return fft(*dechirp(i_samples, q_samples, sf, freq), sf)


def magnitude(re, im):
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


@dataclass(frozen=True)
class Peak:
    bin: int
    fraction: int
    magnitude: int


def search(mag):
    """Largest magnitude, lowest bin on a tie, with the three-bin fraction."""
    mag = np.asarray(mag, dtype=np.int64)
    n = len(mag)
    k = int(np.argmax(mag))
    m0 = int(mag[k])
    mm = int(mag[(k - 1) % n])
    mp = int(mag[(k + 1) % n])
    num = mp - mm
    den = 2 * (2 * m0 - mm - mp)
    if den == 0:
        fraction = 0
    else:
        fraction = (16 * abs(num)) // den
        if num < 0:
            fraction = -fraction
        fraction = max(-8, min(7, fraction))
    return Peak(k, fraction, m0)


def position(peak, sf):
    """Peak position in sixteenths of a bin."""
    return (16 * peak.bin + peak.fraction) % (16 << sf)


def cancellation_center(pos, sf, tau=None, nu=None):
    """Center c in sixteenths of a bin; tau and nu are None when unmatched."""
    n = 1 << sf
    if tau is None:
        return pos
    r = (tau + nu) % 4096
    q = 16 * pos
    e = (q - r) % 4096
    if e >= 2048:
        e -= 4096
    c256 = (q - e) % (256 * n)
    return ((c256 + 8) >> 4) % (16 * n)


def split_center(center, sf):
    """Bin k0 and offset delta (-8..7) of a center."""
    n = 1 << sf
    k0 = ((center + 8) >> 4) % n
    delta = ((center - 16 * k0 + 8) % (16 * n)) - 8
    return k0, delta


def cancel(re, im, center, sf):
    n = 1 << sf
    k0, delta = split_center(center, sf)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    p_re = int(re[k0])
    p_im = int(im[k0])
    for i in range(-4, 5):
        k = (k0 + i) % n
        gain = G[delta][i]
        re[k] = max(-32768, min(32767, int(re[k]) - ((p_re * gain + (1 << 13)) >> 14)))
        im[k] = max(-32768, min(32767, int(im[k]) - ((p_im * gain + (1 << 13)) >> 14)))
    return re, im


@dataclass(frozen=True)
class Report:
    rank: int
    bin: int
    fraction: int
    magnitude: int
    position: int


@dataclass(frozen=True)
class Answer:
    matched: bool
    user: int = 0
    tau: int = 0
    nu: int = 0


def window_reports(re, im, sf, threshold, users):
    """Search and cancellation of one window, as a generator.

    Yields each report and expects the answer to it through send().
    ``users`` is the limit already reduced to 1..4.
    """
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for rank in range(users):
        peak = search(magnitude(re, im))
        if peak.magnitude < threshold:
            return
        pos = position(peak, sf)
        answer = yield Report(rank, peak.bin, peak.fraction, peak.magnitude, pos)
        if answer is None:
            raise ValueError("report left without an answer")
        if rank + 1 == users:
            return
        if answer.matched:
            center = cancellation_center(pos, sf, answer.tau, answer.nu)
        else:
            center = cancellation_center(pos, sf)
        re, im = cancel(re, im, center, sf)
