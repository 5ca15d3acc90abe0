"""NCO and derotator of one path."""

import numpy as np

from .tables import quarter_sine

BODY = 2048
_TABLE = quarter_sine()
MASK48 = (1 << 48) - 1


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase_indices(start_phase, frequency, rate):
    """k_n for one body from a schedule entry (P 32 bits, F 40 bits, R 16 bits)."""
    doppler = (start_phase & 0xFFFFFFFF) << 16
    freq = sign_extend(frequency, 40) & MASK48
    step = sign_extend(rate, 16) & MASK48
    index = np.empty(BODY, dtype=np.int64)
    for n in range(BODY):
        index[n] = ((doppler >> 36) + n) & 4095
        doppler = (doppler + freq) & MASK48
        freq = (freq + step) & MASK48
    return index


def sin_cos(index):
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> 10
    j = index & 1023
    direct = _TABLE[j]
    mirror = _TABLE[1023 - j]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    return sine, cosine


def derotate(x_real, x_imag, index):
    """Multiply 16-bit samples by exp(-j 2 pi (k + 0.5) / 4096), 18-bit result."""
    sine, cosine = sin_cos(index)
    x_real = np.asarray(x_real, dtype=np.int64)
    x_imag = np.asarray(x_imag, dtype=np.int64)
    y_real = (x_real * cosine + x_imag * sine + (1 << 15)) >> 16
    y_imag = (x_imag * cosine - x_real * sine + (1 << 15)) >> 16
    return y_real, y_imag


TRACKED_PATHS = 5


class ScheduleTable:
    """The schedule entries of the tracked paths in the NCO units, clock by clock.

    Each entry has a written bit, and a take-up reads zero where it is clear.
    On one clock a take-up reads first, then a write lands and sets its bit,
    then a clear (``sched_clear``) clears every bit, the one written on the
    same clock included. A take-up on the clock of a clear therefore reads the
    old entry, and one on a later clock reads zero until its entry is written
    again. A write during a reset is dropped, a clear is not. Path 5 and path
    numbers 6 and 7 keep no entry.
    """

    def __init__(self):
        self.words = {}
        self.written = set()

    def read(self, path, symbol):
        """Entry word {R, F, P} that a take-up on this clock reads."""
        key = (path, symbol)
        return self.words[key] if key in self.written else 0

    def clock(self, write=None, clear=False, rst=False):
        """End of one clock: write is (path, symbol, word) or None."""
        if write is not None and not rst and write[0] < TRACKED_PATHS:
            self.words[write[:2]] = write[2]
            self.written.add(write[:2])
        if clear:
            self.written.clear()
