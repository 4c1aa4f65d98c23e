"""Sine table and leakage kernel"""

import math
from fractions import Fraction

TABLE_SIZE = 1024
DELTAS = range(-8, 8)
TAPS = range(-4, 5)


def _round(value):
    return math.floor(value + Fraction(1, 2))


def _sine_entry(i):
    angle = 2 * math.pi * i / TABLE_SIZE
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


def _kernel_entry(delta, i):
    if i == 0:
        gain = Fraction(1)
    else:
        offset = Fraction(delta, 16)
        gain = offset / (offset - i)
    return _round(16384 * gain)


# T[i] = (Tc, Ts)
T = tuple(_sine_entry(i) for i in range(TABLE_SIZE))

# G[delta][i] with delta -8..7 and i -4..4, indexed with negative keys
G = {delta: {i: _kernel_entry(delta, i) for i in TAPS} for delta in DELTAS}


def kernel_lines():
    """Kernel entries in file order, delta outer and tap inner."""
    return [G[delta][i] for delta in DELTAS for i in TAPS]
