import numpy as np
import pytest

from dfcmodel.fixed import fft

# derotator output of a full cell at -18 dBFS is about 8,192 LSB RMS per part
DESIGN_RMS = 8192


def exact(x_real, x_imag):
    return np.fft.fft(np.asarray(x_real) + 1j * np.asarray(x_imag), axis=-1) / 256


def test_noise_at_design_level():
    # rounding in eight halving stages and five twiddle stages: 1.0 LSB RMS, 7.6 LSB worst
    rng = np.random.default_rng(3)
    x_real = np.round(rng.normal(0, DESIGN_RMS, (64, fft.N))).astype(np.int64)
    x_imag = np.round(rng.normal(0, DESIGN_RMS, (64, fft.N))).astype(np.int64)
    y_real, y_imag = fft.fft2048(x_real, x_imag)
    error = np.abs(y_real + 1j * y_imag - exact(x_real, x_imag))
    assert np.sqrt(np.mean(error ** 2)) < 1.5
    assert np.max(error) < 12


@pytest.mark.parametrize("bin_index", [0, 1, 599, 600, 1023, 1447, 2047])
def test_tone_lands_in_its_bin(bin_index):
    n = np.arange(fft.N)
    tone = 10000 * np.exp(2j * np.pi * bin_index * n / fft.N)
    x_real, x_imag = np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)
    y_real, y_imag = fft.fft2048(x_real, x_imag)
    error = np.abs(y_real + 1j * y_imag - exact(x_real, x_imag))
    assert np.max(error) < 12
    assert abs(y_real[0, bin_index] - 80000) <= 8


def test_bit_reversed_order():
    rng = np.random.default_rng(4)
    x_real = rng.integers(-4096, 4096, fft.N)
    x_imag = rng.integers(-4096, 4096, fft.N)
    natural_real, _ = fft.fft2048(x_real, x_imag)
    reversed_real, _ = fft.fft2048_bitreversed(x_real, x_imag)
    assert np.array_equal(reversed_real[0], natural_real[0, fft.bit_reverse(np.arange(fft.N))])
