"""Receive window with overlap-add over the end of the cyclic prefix, in place of the rectangular FFT window."""

import contextlib

import numpy as np

from .. import pipeline
from ..fixed import fft, nco

N = nco.BODY


def ramp(length):
    """Rising half of the window, length samples, that sums to one with its mirror."""
    i = np.arange(length)
    return np.sin(np.pi * (i + 0.5) / (2 * length)) ** 2


def weights(length):
    """Window over body samples -length to N - 1; folding the first length onto the last gives one."""
    w = np.ones(N + length)
    w[:length] = ramp(length)
    w[N:] = 1 - ramp(length)
    return w


def _geometric(theta, first, count):
    """Sum of exp(j theta n) for n = first to first + count - 1."""
    ratio = np.exp(1j * theta)
    near = np.abs(1 - ratio) < 1e-9
    safe = np.where(near, 0.5, ratio)
    value = np.exp(1j * theta * first) * (1 - safe ** count) / (1 - safe)
    return np.where(near, count * np.exp(1j * theta * first), value)


def kernel(length):
    """Weight of a source x subcarriers away in a bin, after the window and the fold."""
    step = np.pi / length

    def value(x):
        theta = 2 * np.pi * np.asarray(x, dtype=float) / N
        rising = 0.5 * _geometric(theta, -length, length) - 0.25 * (
            np.exp(1j * step * (length + 0.5)) * _geometric(theta + step, -length, length)
            + np.exp(-1j * step * (length + 0.5)) * _geometric(theta - step, -length, length))
        flat = _geometric(theta, 0, N - length)
        falling = 0.5 * _geometric(theta, N - length, length) + 0.25 * (
            np.exp(1j * step * (length - N + 0.5)) * _geometric(theta + step, N - length, length)
            + np.exp(-1j * step * (length - N + 0.5)) * _geometric(theta - step, N - length, length))
        return (rising + flat + falling) / N
    return value


def datapath(samples, source, length):
    """Replacement of the pipeline's datapath that windows and folds the last length samples of each CP."""
    w = weights(length)

    def run(records, entries, _samples=None):
        count = len(records)
        n = np.arange(-length, N, dtype=np.int64)
        entries = np.asarray(entries, dtype=np.int64)
        phase = (entries[..., 0] & 0xFFFFFFFF) << 16
        frequency = entries[..., 1] & ((1 << 40) - 1)
        frequency = np.where(frequency >> 39, frequency - (1 << 40), frequency)
        rate = entries[..., 2] & 0xFFFF
        rate = np.where(rate >> 15, rate - (1 << 16), rate)
        doppler = (phase[..., None] + n * frequency[..., None] + rate[..., None] * (n * (n - 1) // 2)) & nco.MASK48
        index = (((doppler >> 36) + n) & 4095)[:, :, None, :]

        real = np.empty((count, 1, 2, N + length), dtype=np.int64)
        imag = np.empty((count, 1, 2, N + length), dtype=np.int64)
        for i, record in enumerate(records):
            start = max(int(source[record["first_line"]]), length)
            block = samples[start - length:start + N].astype(np.int64)
            real[i, 0] = block[:, 0::2].T
            imag[i, 0] = block[:, 1::2].T
        y_real, y_imag = nco.derotate(real, imag, index)
        y = (y_real + 1j * y_imag) * w
        folded = y[..., length:].copy()
        folded[..., N - length:] += y[..., :length]
        f_real = np.round(folded.real).astype(np.int64).reshape(-1, N)
        f_imag = np.round(folded.imag).astype(np.int64).reshape(-1, N)
        bins_real, bins_imag = fft.fft2048(f_real, f_imag)
        shape = (count, pipeline.PATHS, 2, pipeline.mapper.USED)
        return (bins_real[:, pipeline.scen.BIN_OF_SUBCARRIER].reshape(shape),
                bins_imag[:, pipeline.scen.BIN_OF_SUBCARRIER].reshape(shape))
    return run


@contextlib.contextmanager
def windowed(generated, length):
    """Pipeline runs inside the block use this receive window, the plain FFT window for 0, or the model's for None."""
    if length is None:
        yield
        return
    original_datapath, original_prepare = pipeline._datapath, pipeline.prepare

    def prepare(scenario):
        table, stream, program = original_prepare(scenario)
        if length:
            pipeline._datapath = datapath(generated.samples, stream.source, length)
        else:
            pipeline._datapath = lambda records, entries, _samples: original_datapath(records, entries, None)
        return table, stream, program

    pipeline.prepare = prepare
    try:
        yield
    finally:
        pipeline._datapath, pipeline.prepare = original_datapath, original_prepare
