"""Test signal generation"""

from dataclasses import dataclass, field

import numpy as np


@dataclass(frozen=True)
class Tone:
    """One transmitter in one window: peak position in bins, amplitude, phase."""
    bins: float
    amplitude: float
    phase: float = 0.0


@dataclass
class Transmitter:
    """A transmitter whose dechirped peak sits at 16*v + offset/256 bins.

    ``offset`` is the timing offset in 1/256 bin (0 to 4095, one residue
    period of 16 bins) and ``drift`` moves it by that much in every window
    the transmitter sends.
    """
    offset: float
    amplitude: float
    drift: float = 0.0
    windows_sent: int = field(default=0)

    @property
    def current_offset(self):
        return self.offset + self.drift * self.windows_sent

    def tone(self, value, half, sf, phase):
        n = 1 << sf
        bins = 16 * value + half * n / 2 + (self.current_offset % 4096) / 256
        self.windows_sent += 1
        return Tone(bins % n, self.amplitude, phase)


def chirp_phase(sf, freq):
    """Reference chirp phase in cycles, without the table's quantization."""
    n = np.arange(1 << sf, dtype=np.int64)
    word = (n * n * (1 << (19 - sf)) - n * (1 << 19) + n * freq) % (1 << 20)
    return word / float(1 << 20)


def window_samples(sf, freq, tones, noise=0.0, rng=None):
    """Quantized I and Q samples of one window on a channel."""
    n = 1 << sf
    index = np.arange(n)
    base = chirp_phase(sf, freq)
    signal = np.zeros(n, dtype=np.complex128)
    for tone in tones:
        cycles = base + tone.bins * index / n
        signal += tone.amplitude * np.exp(1j * (2 * np.pi * cycles + tone.phase))
    if noise:
        signal += rng.normal(0.0, noise, n) + 1j * rng.normal(0.0, noise, n)
    i_samples = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
    q_samples = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)
    return i_samples, q_samples
