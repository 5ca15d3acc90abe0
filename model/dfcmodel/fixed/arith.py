"""Integer helpers shared by the fixed-point units."""

import numpy as np


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_shift(value, shift):
    # round half up, as the RTL adds half an LSB before an arithmetic shift
    return (np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    mask = (1 << bits) - 1
    value = np.asarray(value, dtype=object) if bits > 62 else np.asarray(value, dtype=np.int64)
    value = value & mask
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)
