"""NCO schedule entries: the host-written schedule and the closed-form phase indices."""

import numpy as np

from .nco import BODY, MASK48
from .receiver import BODY_START, SAMPLE_RATE, SUBFRAME_SAMPLES, SYMBOLS, frame

TRACKED_PATHS = 5
F_BITS, R_BITS = 40, 16


def entry_for(doppler_hz, rate_hz_per_s, body_sample):
    """(P, F, R) that make the NCO follow f t + rate t^2 / 2 over one body.

    body_sample is the absolute index of body sample 0 (t = 0 at sample 0).
    P, F and R are returned as unsigned field values of 32, 40 and 16 bits.
    """
    t = body_sample / SAMPLE_RATE
    turns = doppler_hz * t + 0.5 * rate_hz_per_s * t * t
    rate = int(round(rate_hz_per_s / SAMPLE_RATE ** 2 * 2 ** 48))
    if not -(1 << 15) <= rate < (1 << 15):
        raise ValueError(f"rate {rate_hz_per_s} Hz/s outside the 16-bit R field")

    # D advances by F + R (n - 1) / 2 on average, so F carries half a rate step
    frequency = int(round((doppler_hz + rate_hz_per_s * t) / SAMPLE_RATE * 2 ** 48 + rate / 2))
    if not -(1 << 39) <= frequency < (1 << 39):
        raise ValueError(f"offset {doppler_hz} Hz outside the 40-bit F field")
    phase = int(np.floor((turns - np.floor(turns)) * 2 ** 32 + 0.5)) & 0xFFFFFFFF
    return phase, frequency & ((1 << F_BITS) - 1), rate & 0xFFFF


def entry_words(entry):
    """Register words 0 to 2 of one schedule entry."""
    phase, frequency, rate = entry
    return [phase, frequency & 0xFFFFFFFF, ((frequency >> 32) & 0xFF) | (rate << 16)]


def pack_entry(entry):
    """The 88-bit sched_data word {R, F, P}."""
    phase, frequency, rate = entry
    return (rate << 72) | (frequency << 32) | phase


def phase_indices_closed(entries):
    """k_n of every body for an array of entries (..., 3), vectorised.

    D_n = P 2^16 + n F + R n (n - 1) / 2 modulo 2^48. With F and R taken as
    signed values every term fits in int64, so the wrap is one mask.
    """
    entries = np.asarray(entries, dtype=np.int64)
    phase = (entries[..., 0] & 0xFFFFFFFF) << 16
    frequency = entries[..., 1] & ((1 << F_BITS) - 1)
    frequency = np.where(frequency >> (F_BITS - 1), frequency - (1 << F_BITS), frequency)
    rate = entries[..., 2] & 0xFFFF
    rate = np.where(rate >> (R_BITS - 1), rate - (1 << R_BITS), rate)
    n = np.arange(BODY, dtype=np.int64)
    doppler = (phase[..., None] + n * frequency[..., None] + rate[..., None] * (n * (n - 1) // 2)) & MASK48
    return ((doppler >> 36) + n) & 4095


def host_schedule(users, subframes, modes=None):
    """Entries in force per subframe index, path and symbol number.

    users maps a tracked path to (offset Hz, rate Hz/s). Every other path gets
    the zero entry. modes gives the prefix mode of each subframe: an
    extended-CP subframe has entries for its symbols 0 to 11 at their own body
    starts and keeps the entries of symbols 12 and 13 from the subframe before
    (zero in the first), since they are never taken up. Returns an int64
    array (subframes, 5, 14, 3).
    """
    table = np.zeros((subframes, TRACKED_PATHS, SYMBOLS, 3), dtype=np.int64)
    for path, (offset, rate) in users.items():
        for j in range(subframes):
            layout = frame(bool(modes[j]) if modes is not None else False)
            for symbol in range(SYMBOLS):
                if symbol >= layout.symbols:
                    table[j, path, symbol] = table[j - 1, path, symbol] if j else 0
                    continue
                body = j * SUBFRAME_SAMPLES + int(layout.body_start[symbol])
                table[j, path, symbol] = entry_for(offset, rate, body)
    return table

