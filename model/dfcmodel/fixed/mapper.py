"""PRB ownership, RE selection and RE rounding of the mapper."""

import numpy as np

from .arith import sat

PRBS = 100
USED = 1200
TRACKED_PATHS = 5
UNTRACKED_PATH = 5


def owners(tracked, first_prb, prb_count):
    """Owner path of each PRB. The lower user number wins an overlap."""
    owner = np.full(PRBS, UNTRACKED_PATH, dtype=np.int64)
    for user in reversed(range(TRACKED_PATHS)):
        if tracked[user] and prb_count[user]:
            owner[first_prb[user]:min(first_prb[user] + prb_count[user], PRBS)] = user
    return owner


def overlaps(tracked, first_prb, prb_count):
    """Number of PRBs claimed by more than one tracked user."""
    claims = np.zeros(PRBS, dtype=np.int64)
    for user in range(TRACKED_PATHS):
        if tracked[user] and prb_count[user]:
            claims[first_prb[user]:min(first_prb[user] + prb_count[user], PRBS)] += 1
    return int(np.sum(claims > 1))


def round_re(value):
    return sat((np.asarray(value, dtype=np.int64) + 1) >> 1, 16)


def select(bins_real, bins_imag, owner):
    """REs (1200, 2) taken from the owner's path; bins are (6, 2, 1200) per path and antenna."""
    path = np.repeat(owner, 12)
    k = np.arange(USED)
    real = np.stack([bins_real[path, antenna, k] for antenna in range(2)], axis=1)
    imag = np.stack([bins_imag[path, antenna, k] for antenna in range(2)], axis=1)
    return real, imag


def re_words(real, imag):
    """2,400 link words, subcarrier 0 to 1,199 and antenna 0 then 1, I in bits 31:16."""
    real = round_re(real).reshape(-1) & 0xFFFF
    imag = round_re(imag).reshape(-1) & 0xFFFF
    return ((real << 16) | imag).astype(np.uint32)


def words_to_complex(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> 16) & 0xFFFF
    imag = words & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real + 1j * imag


def bin_address(bank, stream, k):
    return 4800 * bank + 1200 * stream + k


def unit_stream(path, antenna):
    """Unit and stream of a path's antenna in the bin buffers."""
    return path // 2, 2 * (path % 2) + antenna
