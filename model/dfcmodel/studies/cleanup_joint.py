"""Floating-point cleanup methods that estimate the leakage of several runs jointly, for the SNR attempts."""

import functools
import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from ..fixed import cleanup  # noqa: E402
from ..fixed.mapper import PRBS, TRACKED_PATHS, USED, owners  # noqa: E402

N = cleanup.FFT_SIZE
SUBCARRIER_UNITS = 4096
NOISE = cleanup.DESIGN_NOISE


def dirichlet(x):
    """Weight of a source at frequency x subcarriers away, the whole complex kernel."""
    x = np.asarray(x, dtype=float)
    small = np.abs(np.sin(np.pi * x / N)) < 1e-12
    safe = np.where(small, 1.0, x)
    value = np.exp(1j * np.pi * safe * (N - 1) / N) * np.sin(np.pi * safe) / (N * np.sin(np.pi * safe / N))
    return np.where(small, 1.0, value)


def subcarrier_offsets(allocation, frequency, path):
    """Owner of every subcarrier and its frequency relative to the path, in subcarriers."""
    owner = owners([t["tracked"] for t in allocation], [t["first_prb"] for t in allocation],
                   [t["prb_count"] for t in allocation])
    owner = np.repeat(owner, 12)
    relative = (np.asarray(frequency)[owner] - frequency[path]) / SUBCARRIER_UNITS
    return owner, relative


def user_range(entry):
    first = int(entry["first_prb"])
    last = min(first + int(entry["prb_count"]), PRBS) - 1
    return 12 * first, 12 * last + 11


@functools.lru_cache(maxsize=4096)
def _joint_filter(low, high, reach, source_reach, relative):
    """LMMSE filter (user REs, window bins) from the window to the leakage on the user's REs.

    relative holds the offset of every subcarrier of the source range in
    subcarriers. Every source is taken as white data of unit power, and the
    user's own subcarriers and those at its frequency stay on their bins.
    """
    relative = np.asarray(relative)
    start = max(0, low - source_reach)
    sources = np.arange(start, start + len(relative))
    window = np.arange(max(0, low - reach), min(USED, high + reach + 1))
    mixing = dirichlet(sources[None, :] + relative[None, :] - window[:, None])
    moving = relative != 0
    covariance = mixing @ mixing.conj().T + NOISE * np.eye(len(window))
    rows = np.searchsorted(window, np.arange(low, high + 1))
    target = mixing[rows][:, moving] @ mixing[:, moving].conj().T
    return window, np.linalg.solve(covariance, target.conj().T).conj().T


def joint(reach=192, source_reach=384):
    """Method of attempt 2: one joint least-squares estimate over a window around each user."""
    def method(symbol):
        real = np.array(symbol.real, dtype=float)
        imag = np.array(symbol.imag, dtype=float)
        frequency = cleanup.offsets(symbol.entries, symbol.offset)
        for path in range(TRACKED_PATHS):
            entry = symbol.allocation[path]
            if not entry["tracked"] or not entry["prb_count"]:
                continue
            low, high = user_range(entry)
            _, relative = subcarrier_offsets(symbol.allocation, frequency, path)
            start, stop = max(0, low - source_reach), min(USED, high + source_reach + 1)
            key = tuple(np.round(relative[start:stop], 9))
            if not any(key):
                continue
            window, weights = _joint_filter(low, high, reach, source_reach, key)
            for antenna in range(2):
                y = symbol.real[path, antenna, window] + 1j * symbol.imag[path, antenna, window]
                leak = weights @ y
                real[path, antenna, low:high + 1] -= leak.real
                imag[path, antenna, low:high + 1] -= leak.imag
        return real, imag
    return method


@functools.lru_cache(maxsize=4096)
def _edge_filter(kernel, side, run, width, offset):
    """LMMSE filter (span, taps) of one edge, its run alone, positions from the user's outermost subcarrier."""
    step = 1 if side == cleanup.UPPER else -1
    sources = step * np.arange(1, run + 1)
    taps = step * np.arange(1, min(run, cleanup.TAPS) + 1)
    span = -step * np.arange(min(cleanup.SPAN, width))
    to_taps = kernel(sources[None, :] + offset - taps[:, None])
    to_span = kernel(sources[None, :] + offset - span[:, None])
    covariance = to_taps @ to_taps.conj().T + NOISE * np.eye(len(taps))
    return np.linalg.solve(covariance, to_taps @ to_span.conj().T).conj().T


KERNELS = {"rectangular": dirichlet}


def edges_lmmse(kernel_name="rectangular"):
    """Each edge estimated alone from its own run, as the present cleanup, with the exact LMMSE filter."""
    kernel = KERNELS[kernel_name]

    def method(symbol):
        real = np.array(symbol.real, dtype=float)
        imag = np.array(symbol.imag, dtype=float)
        frequency = cleanup.offsets(symbol.entries, symbol.offset)
        for edge in cleanup.edges(symbol.allocation, frequency):
            if not edge.offset:
                continue
            offset = edge.offset if edge.side == cleanup.UPPER else -edge.offset
            run = 12 * edge.run
            weights = _edge_filter(kernel, edge.side, run, edge.span, offset / SUBCARRIER_UNITS)
            step = 1 if edge.side == cleanup.UPPER else -1
            taps = edge.boundary + step * np.arange(1, min(run, cleanup.TAPS) + 1)
            span = edge.boundary - step * np.arange(min(cleanup.SPAN, edge.span))
            for antenna in range(2):
                y = symbol.real[edge.path, antenna, taps] + 1j * symbol.imag[edge.path, antenna, taps]
                leak = weights @ y
                real[edge.path, antenna, span] -= leak.real
                imag[edge.path, antenna, span] -= leak.imag
        return real, imag
    return method


def real_kernel(kernel, length):
    """The kernel without its linear phase, as the factored tables use it.

    The sign of every other subcarrier is kept, so that for the rectangular
    window this is exactly the present design's kernel.
    """
    def value(offset, sources, positions):
        distance = sources[None, :] - positions[:, None]
        x = distance + offset
        sign = 1 - 2 * (distance % 2)
        return sign * np.real(kernel(x) * np.exp(-1j * np.pi * x * (N - length - 1) / N))
    return value


@functools.lru_cache(maxsize=None)
def factored_design(kernel_name, length):
    original = cleanup._leak
    cleanup._leak = real_kernel(KERNELS[kernel_name], length)
    try:
        return cleanup.design()
    finally:
        cleanup._leak = original


def factored(kernel_name="rectangular", length=0, rephase=False):
    """The present cleanup's structure in floating point, with its tables designed for the given kernel.

    With rephase the tap bins are turned by the kernel's linear phase before
    the real filter and the leakage is turned back, which the tables leave out.
    """
    theta = np.pi * (length + 1) / N if rephase else 0.0
    from .cleanup_design import factored as edge_filter

    def method(symbol):
        near, far, span, cores = factored_design(kernel_name, length)
        real = np.array(symbol.real, dtype=float)
        imag = np.array(symbol.imag, dtype=float)
        frequency = cleanup.offsets(symbol.entries, symbol.offset)
        for edge in cleanup.edges(symbol.allocation, frequency):
            if not edge.offset:
                continue
            weights = edge_filter(near, far, span, cores, edge.offset / SUBCARRIER_UNITS, 12 * edge.run)
            step = 1 if edge.side == cleanup.UPPER else -1
            taps = edge.boundary + step * np.arange(1, weights.shape[1] + 1)
            depth = min(cleanup.SPAN, edge.span)
            span_bins = edge.boundary - step * np.arange(depth)
            for antenna in range(2):
                y = symbol.real[edge.path, antenna, taps] + 1j * symbol.imag[edge.path, antenna, taps]
                leak = (weights[:depth] @ (y * np.exp(-1j * theta * taps))) * np.exp(1j * theta * span_bins)
                real[edge.path, antenna, span_bins] -= leak.real
                imag[edge.path, antenna, span_bins] -= leak.imag
        return real, imag
    return method
