"""Floating-point receiver chain: ideal derotation, half-shift removal and exact FFT."""

import numpy as np

from .fixed.receiver import BODY, BODY_START, SUBFRAME_SAMPLES, frame
from .scenario import BIN_OF_SUBCARRIER, doppler_phase

# fixed-point bins per RE unit: FFT gain 2048 / 256 and the derotator's 131071 / 65536
FIXED_BIN_SCALE = BODY / 256 * 131071 / 65536


def grid(samples, subframes, doppler_hz=0.0, rate_hz_per_s=0.0, modes=None):
    """REs (2, subframes, 14, 1200) from samples (2, n) complex, t = 0 at sample 0.

    A subframe in extended CP (modes) fills rows 0 to 11, and rows 12 and 13
    repeat its last body.
    """
    samples = np.asarray(samples)
    starts = np.tile(BODY_START, (subframes, 1))
    for j in range(subframes):
        if modes is not None and modes[j]:
            layout = frame(True)
            starts[j] = np.concatenate([layout.body_start, layout.body_start[-1:].repeat(2)])
    start = np.arange(subframes)[:, None] * SUBFRAME_SAMPLES + starts
    index = start[..., None] + np.arange(BODY)
    bodies = samples[:, index]
    n = np.arange(BODY)
    rotation = np.exp(-1j * np.pi * n / BODY)
    if doppler_hz or rate_hz_per_s:
        turns = doppler_phase(doppler_hz, rate_hz_per_s, index)
        rotation = rotation * np.exp(-2j * np.pi * np.mod(turns, 1.0))
    bins = np.fft.fft(bodies * rotation, axis=-1) / BODY
    return bins[..., BIN_OF_SUBCARRIER]


def radio_samples(scenario):
    """The scenario's 16-bit samples as (2, n) complex."""
    s = scenario.samples.astype(np.float64)
    return np.stack([s[:, 0] + 1j * s[:, 1], s[:, 2] + 1j * s[:, 3]])


def user_grid(scenario, user_signal, derotate=True):
    """Reference REs of one user: derotated by its true Doppler, or not at all."""
    user = user_signal.user
    offset, rate = (user.doppler_hz, user.rate_hz_per_s) if derotate and scenario.doppler else (0.0, 0.0)
    return grid(radio_samples(scenario), scenario.case.subframes, offset, rate, scenario.modes)

