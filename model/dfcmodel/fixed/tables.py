"""Constant tables of the NCO and FFT, shared by the model and the RTL."""

import math

import numpy as np

SINE_AMPLITUDE = 131071
TWIDDLE_ONE = 65536


def quarter_sine():
    return np.array([math.floor(SINE_AMPLITUDE * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5)
                     for i in range(1024)], dtype=np.int64)


def twiddles():
    """W_2048^e for e = 0 .. 2047, real and imaginary parts."""
    real = [math.floor(TWIDDLE_ONE * math.cos(2 * math.pi * e / 2048) + 0.5) for e in range(2048)]
    imag = [math.floor(-TWIDDLE_ONE * math.sin(2 * math.pi * e / 2048) + 0.5) for e in range(2048)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)
