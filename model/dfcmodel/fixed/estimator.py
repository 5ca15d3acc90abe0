"""DMRS estimator: reference, per-PRB sums and discriminator sums of one path."""

import dataclasses
import math

import numpy as np

PHASE_BITS = 10
AMPLITUDE = 127
STORE_SHIFT = 12
NOMINAL_ENERGY = 12 * AMPLITUDE ** 2
SIGMA_BITS = 12

# 2^42 / E0 and 2^52 / (6 E0^2), so sigma and gamma need no divider
SIGMA_SCALE = 22723286
GAMMA_SCALE = 20037

# 2^40 / (18 E0), for the slope that a frequency offset puts between the two
# halves of a single PRB
KAPPA_SCALE = 315601
PRBS = 100


def _prime(value):
    return value >= 2 and all(value % d for d in range(2, math.isqrt(value) + 1))


def zc_length(prb_count):
    length = 12 * prb_count - 1
    while not _prime(length):
        length -= 1
    return length


ZC_LENGTHS = {count: zc_length(count) for count in range(3, PRBS + 1)}


def zc_root(length, group, number):
    q = (2 * length * (group + 1) + 31) // 62
    if number:
        q += -1 if ((2 * length * (group + 1)) // 31) % 2 else 1
    return q


def cosine_table():
    """Reference components for every phase word, cosine and sine."""
    turns = np.arange(1 << PHASE_BITS) / (1 << PHASE_BITS)
    cosine = np.array([math.floor(AMPLITUDE * math.cos(2 * math.pi * t) + 0.5) for t in turns], dtype=np.int64)
    sine = np.array([math.floor(AMPLITUDE * math.sin(2 * math.pi * t) + 0.5) for t in turns], dtype=np.int64)
    return cosine, sine


_COSINE, _SINE = cosine_table()

# |L| is at most 22 |X| and |X|^2 at most 16,290 in the table, so for any phase
# code |K| stays within 12 x 22 x 16,290 = 4,300,560 and kappa within 18 bits
SKEW_LIMIT = 12 * 22 * int(np.max(_COSINE.astype(np.int64) ** 2 + _SINE.astype(np.int64) ** 2))


def phase_words(prb_count, group, number, shift, phases=None):
    """Reference phase of each allocated subcarrier in 1/1024 turn."""
    count = 12 * prb_count
    i = np.arange(count, dtype=np.int64)
    if prb_count >= 3:
        length = ZC_LENGTHS[prb_count]
        q = zc_root(length, group, number)
        m = i % length
        r = (q * (m * (m + 1) // 2)) % length
        base = -((2048 * r + length) // (2 * length))
    else:
        codes = np.asarray(phases, dtype=np.int64)
        if codes.shape != (count,):
            raise ValueError(f"{prb_count} PRB reference needs {count} phase codes")
        base = 128 * (2 * codes - 3)
    cyclic = (1024 * ((shift * i) % 12) + 6) // 12
    return (base + cyclic) % (1 << PHASE_BITS)


def _neighbour(values, d):
    """values[i + d] with zero outside the allocation."""
    result = np.zeros_like(values)
    if d > 0:
        result[:-d] = values[d:]
    else:
        result[-d:] = values[:d]
    return result


def _sum_prb(values):
    return values.reshape(-1, 12).sum(axis=1)


@dataclasses.dataclass
class Reference:
    first_prb: int
    prb_count: int
    x_real: np.ndarray
    x_imag: np.ndarray
    dx_real: np.ndarray
    dx_imag: np.ndarray
    sigma: np.ndarray
    gamma: np.ndarray
    tau: np.ndarray

    @property
    def subcarriers(self):
        return slice(12 * self.first_prb, 12 * (self.first_prb + self.prb_count))


def build_reference(first_prb, prb_count, group, number=0, shift=0, phases=None, half_slope_gain=True):
    word = phase_words(prb_count, group, number, shift, phases)
    xr, xi = _COSINE[word], _SINE[word]

    # neighbour differences and the three-lag leakage model
    def diff(d):
        return _neighbour(xr, d) - _neighbour(xr, -d), _neighbour(xi, d) - _neighbour(xi, -d)

    dxr, dxi = diff(1)
    d2r, d2i = diff(2)
    d3r, d3i = diff(3)
    lr = 6 * dxr + 3 * d2r + 2 * d3r
    li = 6 * dxi + 3 * d2i + 2 * d3i

    # per-PRB reference sums
    energy = _sum_prb(xr * xr + xi * xi)
    s_real = _sum_prb(xr * dxr + xi * dxi)
    s_imag = _sum_prb(xi * dxr - xr * dxi)
    leak = _sum_prb(lr * dxr + li * dxi)
    q_real = _sum_prb(lr * xr + li * xi)
    q_imag = _sum_prb(li * xr - lr * xi)
    gain = energy * leak - (s_real * q_real - s_imag * q_imag)

    sigma = (s_real * SIGMA_SCALE + (1 << 29)) >> 30
    gamma = np.clip((gain * GAMMA_SCALE + (1 << 39)) >> 40, -(1 << 15), (1 << 15) - 1)

    # response to a timing slope
    weight = np.tile(2 * np.arange(12, dtype=np.int64) - 11, prb_count)
    slope = _sum_prb(weight * (xi * dxr - xr * dxi))
    tau = (slope * SIGMA_SCALE + (1 << 30)) >> 31

    # A single PRB takes its timing slope from its own two halves, which a
    # frequency offset also turns, so that share is taken out of its gain.
    if prb_count == 1 and half_slope_gain:
        leak_imag = li * xr - lr * xi
        skew = int(leak_imag[6:].sum() - leak_imag[:6].sum())
        kappa = -((skew * KAPPA_SCALE + (1 << 23)) >> 24)
        assert abs(skew) <= SKEW_LIMIT and -(1 << 17) <= kappa < (1 << 17), (skew, kappa)
        gamma = np.clip(gamma - ((kappa * tau + (1 << 15)) >> 16), -(1 << 15), (1 << 15) - 1)
    return Reference(first_prb, prb_count, xr, xi, dxr, dxi, sigma, gamma, tau)


def reference_for(allocation_entry, symbol):
    """Reference of one user's allocation for DMRS symbol 3 or 10 (2 or 8 in extended CP), None without one.

    The first DMRS of a subframe (3, or 2 in extended CP) takes the
    descriptor of slot 0 and the second (10 or 8) that of slot 1.
    """
    count = allocation_entry.get("prb_count", 0)
    if not allocation_entry.get("tracked") or not count or allocation_entry.get("dmrs") is None:
        return None
    dmrs = allocation_entry["dmrs"][0 if symbol in (2, 3) else 1]
    return build_reference(allocation_entry["first_prb"], count, dmrs.group, dmrs.number, dmrs.shift,
                           dmrs.phases)


def accumulate(bins_real, bins_imag, reference):
    """Exact Z and D per antenna and PRB from 18-bit bins (2, 1200), each (2, PRBs) real and imaginary."""
    span = reference.subcarriers
    yr = np.asarray(bins_real, dtype=np.int64)[:, span]
    yi = np.asarray(bins_imag, dtype=np.int64)[:, span]
    count = reference.prb_count

    def correlate(ar, ai):
        real = (yr * ar + yi * ai).reshape(2, count, 12).sum(axis=2)
        imag = (yi * ar - yr * ai).reshape(2, count, 12).sum(axis=2)
        return real, imag

    return correlate(reference.x_real, reference.x_imag), correlate(reference.dx_real, reference.dx_imag)


def upper_half(bins_real, bins_imag, reference):
    """Exact Z over subcarriers 6 to 11 of each PRB, (2, PRBs) real and imaginary."""
    span = reference.subcarriers
    count = reference.prb_count
    yr = np.asarray(bins_real, dtype=np.int64)[:, span].reshape(2, count, 12)[:, :, 6:]
    yi = np.asarray(bins_imag, dtype=np.int64)[:, span].reshape(2, count, 12)[:, :, 6:]
    xr = reference.x_real.reshape(count, 12)[None, :, 6:]
    xi = reference.x_imag.reshape(count, 12)[None, :, 6:]
    return (yr * xr + yi * xi).sum(axis=2), (yi * xr - yr * xi).sum(axis=2)


def store(value):
    """Round a 30- or 31-bit sum to the 18-bit word kept for the loop engine."""
    rounded = (np.asarray(value, dtype=np.int64) + (1 << (STORE_SHIFT - 1))) >> STORE_SHIFT
    return np.clip(rounded, -(1 << 17), (1 << 17) - 1)


@dataclasses.dataclass
class DmrsResult:
    first_prb: int
    prb_count: int
    z_real: np.ndarray
    z_imag: np.ndarray
    numerator: int
    denominator: int
    timing: int = 0
    slope_real: int = 0
    slope_imag: int = 0


def discriminator_sums(zr, zi, dr, di, reference):
    c = dr * zr + di * zi
    m = zr * zr + zi * zi
    numerator = int(np.sum((c << SIGMA_BITS) - reference.sigma[None, :] * m))
    denominator = int(np.sum(reference.gamma[None, :] * m))
    timing = int(np.sum(reference.tau[None, :] * m))
    return numerator, denominator, timing


def slope_sum(ar, ai, br, bi):
    """Sum of a b* over antennas and PRBs."""
    return int(np.sum(ar * br + ai * bi)), int(np.sum(ai * br - ar * bi))


def estimate(bins_real, bins_imag, reference):
    """Everything the loop engine receives for one user and DMRS symbol."""
    (z_real, z_imag), (d_real, d_imag) = accumulate(bins_real, bins_imag, reference)
    zr, zi, dr, di = store(z_real), store(z_imag), store(d_real), store(d_imag)
    numerator, denominator, timing = discriminator_sums(zr, zi, dr, di, reference)

    # channel phase slope, across neighbouring PRBs or between the halves of one
    if reference.prb_count == 1:
        upper_real, upper_imag = upper_half(bins_real, bins_imag, reference)
        slope = slope_sum(store(upper_real), store(upper_imag), store(z_real - upper_real),
                          store(z_imag - upper_imag))
    else:
        slope = slope_sum(zr[:, 1:], zi[:, 1:], zr[:, :-1], zi[:, :-1])
    return DmrsResult(reference.first_prb, reference.prb_count, zr, zi, numerator, denominator, timing, *slope)
