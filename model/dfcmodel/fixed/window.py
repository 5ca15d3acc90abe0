"""Receive window of the tracked paths: the end of the cyclic prefix folded onto the end of the body."""

import math

import numpy as np

from .arith import sat
from .nco import BODY, MASK48

# prefix samples folded onto the body, per prefix mode: extended CP folds the
# same 64 samples (CP samples 448 to 511), so one set of weights and tables serves both
FOLD_NORMAL_CP = 64
FOLD_EXTENDED_CP = 64
LENGTH = FOLD_NORMAL_CP
assert FOLD_EXTENDED_CP == FOLD_NORMAL_CP
WEIGHT_BITS = 17
SAMPLE_BITS = 18


def ramp():
    """Weights R[i] of the prefix samples -64 + i, in units of 2^-17."""
    values = [(1 << WEIGHT_BITS) * math.sin(math.pi * (i + 0.5) / (2 * LENGTH)) ** 2 for i in range(LENGTH)]
    if min(abs(v - math.floor(v) - 0.5) for v in values) < 1e-6:
        raise ArithmeticError("a window weight sits on a rounding edge")
    return np.array([math.floor(v + 0.5) for v in values], dtype=np.int64)


def prefix_indices(entries):
    """NCO phase indices of prefix samples -64 to -1, from the entries of the body that follows."""
    entries = np.asarray(entries, dtype=np.int64)
    phase = (entries[..., 0] & 0xFFFFFFFF) << 16
    frequency = entries[..., 1] & ((1 << 40) - 1)
    frequency = np.where(frequency >> 39, frequency - (1 << 40), frequency)
    rate = entries[..., 2] & 0xFFFF
    rate = np.where(rate >> 15, rate - (1 << 16), rate)
    n = np.arange(-LENGTH, 0, dtype=np.int64)
    doppler = (phase[..., None] + n * frequency[..., None] + rate[..., None] * (n * (n - 1) // 2)) & MASK48
    return ((doppler >> 36) + n) & 4095


def fold(body, prefix):
    """Body samples (..., 2048) with the derotated prefix samples (..., 64) folded onto the last 64.

    One part at a time. The sum of the two weights is exactly one, so a
    cyclic signal comes through unchanged apart from the rounding.
    """
    body = np.array(body, dtype=np.int64)
    tail = body[..., BODY - LENGTH:]
    difference = sat(np.asarray(prefix, dtype=np.int64) - tail, SAMPLE_BITS)
    step = (difference * ramp() + (1 << (WEIGHT_BITS - 1))) >> WEIGHT_BITS
    body[..., BODY - LENGTH:] = sat(tail + step, SAMPLE_BITS)
    return body


# leakage kernel, used by the table design only

def _geometric(theta, first, count):
    """Sum of exp(j theta n) for n = first to first + count - 1."""
    ratio = np.exp(1j * theta)
    near = np.abs(1 - ratio) < 1e-9
    safe = np.where(near, 0.5, ratio)
    value = np.exp(1j * theta * first) * (1 - safe ** count) / (1 - safe)
    return np.where(near, count * np.exp(1j * theta * first), value)


def kernel(x):
    """Weight in a bin of a source x subcarriers away, after the window and the fold (floating point)."""
    step = np.pi / LENGTH
    theta = 2 * np.pi * np.asarray(x, dtype=float) / BODY
    rising = 0.5 * _geometric(theta, -LENGTH, LENGTH) - 0.25 * (
        np.exp(1j * step * (LENGTH + 0.5)) * _geometric(theta + step, -LENGTH, LENGTH)
        + np.exp(-1j * step * (LENGTH + 0.5)) * _geometric(theta - step, -LENGTH, LENGTH))
    flat = _geometric(theta, 0, BODY - LENGTH)
    falling = 0.5 * _geometric(theta, BODY - LENGTH, LENGTH) + 0.25 * (
        np.exp(1j * step * (LENGTH - BODY + 0.5)) * _geometric(theta + step, BODY - LENGTH, LENGTH)
        + np.exp(-1j * step * (LENGTH - BODY + 0.5)) * _geometric(theta - step, BODY - LENGTH, LENGTH))
    return (rising + flat + falling) / BODY
