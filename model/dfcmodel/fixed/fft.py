"""2048-point radix-2^2 decimation-in-frequency FFT with the RTL's arithmetic.

This module is the normative order of operations. Each pair of stages works
on blocks of length L: a butterfly over L/2, then a butterfly over L/4 in
each half with -j applied to the last quarter first, then the twiddle
W_L^(n3 (k1 + 2 k2)). Stages 2, 4 and 6 keep the full sum and saturate, every
other stage halves with rounding, so the bins are the DFT divided by 256.
"""

import numpy as np

from .arith import sat
from .tables import twiddles

N = 2048
BITS = 18
_W_REAL, _W_IMAG = twiddles()


FULL_STAGES = (2, 4, 6)


def _halving(a, b):
    return (a + b + 1) >> 1, (a - b + 1) >> 1


def _butterfly(a, b, stage):
    if stage in FULL_STAGES:
        return sat(a + b, BITS), sat(a - b, BITS)
    return _halving(a, b)


def bit_reverse(index, bits=11):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


def twiddle_exponents(length):
    """Exponent of W_2048 at each position of a block of the given length."""
    position = np.arange(length)
    k1 = position // (length // 2)
    k2 = (position // (length // 4)) % 2
    n3 = position % (length // 4)
    return (n3 * (k1 + 2 * k2) * (N // length)) % N


def fft2048_bitreversed(x_real, x_imag):
    """Bins in the pipeline's output order: position p holds bin bit_reverse(p)."""
    re = np.array(x_real, dtype=np.int64).reshape(-1, N)
    im = np.array(x_imag, dtype=np.int64).reshape(-1, N)
    frames = re.shape[0]
    length = N
    stage = 1
    while length >= 8:
        half, quarter = length // 2, length // 4
        re = re.reshape(frames, -1, length)
        im = im.reshape(frames, -1, length)

        # first butterfly of the pair
        sr, dr = _butterfly(re[..., :half], re[..., half:], stage)
        si, di = _butterfly(im[..., :half], im[..., half:], stage)
        re = np.concatenate([sr, dr], axis=-1)
        im = np.concatenate([si, di], axis=-1)

        # -j on the last quarter
        last_re = re[..., 3 * quarter:].copy()
        last_im = im[..., 3 * quarter:].copy()
        re[..., 3 * quarter:] = last_im
        im[..., 3 * quarter:] = sat(-last_re, BITS)

        # second butterfly of the pair
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        for start in (0, half):
            a_re, b_re = re[..., start:start + quarter], re[..., start + quarter:start + half]
            a_im, b_im = im[..., start:start + quarter], im[..., start + quarter:start + half]
            sum_re, diff_re = _butterfly(a_re, b_re, stage + 1)
            sum_im, diff_im = _butterfly(a_im, b_im, stage + 1)
            out_re[..., start:start + quarter] = sum_re
            out_re[..., start + quarter:start + half] = diff_re
            out_im[..., start:start + quarter] = sum_im
            out_im[..., start + quarter:start + half] = diff_im

        # twiddle
        exponent = twiddle_exponents(length)
        w_re, w_im = _W_REAL[exponent], _W_IMAG[exponent]
        re = sat((out_re * w_re - out_im * w_im + (1 << 15)) >> 16, BITS)
        im = sat((out_re * w_im + out_im * w_re + (1 << 15)) >> 16, BITS)
        length //= 4
        stage += 2

    # stage 11
    re = re.reshape(frames, -1, 2)
    im = im.reshape(frames, -1, 2)
    r0, r1 = _halving(re[..., 0], re[..., 1])
    i0, i1 = _halving(im[..., 0], im[..., 1])
    # a halving stage reaches +131,072 only from 131,071 - (-131,072); the
    # pipeline carries that exactly between stages but a bin has 18 bits
    re = sat(np.stack([r0, r1], axis=-1).reshape(frames, N), BITS)
    im = sat(np.stack([i0, i1], axis=-1).reshape(frames, N), BITS)
    return re, im


def fft2048(x_real, x_imag):
    """Bins in natural order, scaled by 1/256."""
    re, im = fft2048_bitreversed(x_real, x_imag)
    order = bit_reverse(np.arange(N))
    natural_re = np.empty_like(re)
    natural_im = np.empty_like(im)
    natural_re[:, order] = re
    natural_im[:, order] = im
    return natural_re, natural_im
