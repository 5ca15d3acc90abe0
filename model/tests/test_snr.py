import math

import numpy as np
import pytest

from dfcmodel import snr


def one_slot(noise_scale, gain=0.3 - 1.2j, seed=1):
    rng = np.random.default_rng(seed)
    shape = (2, 1, 14, 1200)
    reference = rng.normal(size=shape) + 1j * rng.normal(size=shape)
    noise = rng.normal(size=shape) + 1j * rng.normal(size=shape)
    mask = np.zeros((1, 14, 1200), dtype=bool)
    mask[0, :7, 100:220] = True
    mask[0, 3] = False
    return gain * reference + noise_scale * noise, reference, mask


def test_noise_free_is_infinite():
    received, reference, mask = one_slot(0.0)
    signal, error = snr.slot_terms(received, reference, mask)
    assert np.allclose(error, 0.0, atol=1e-18)
    assert snr.snr_db(signal, np.zeros_like(error)) == math.inf


def test_known_ratio():
    # the LS residual is the noise minus its projection on s, so the ratio is exact
    received, reference, mask = one_slot(0.1)
    signal, error = snr.slot_terms(received, reference, mask)
    for antenna in range(2):
        s = reference[antenna, 0, :7][mask[0, :7]]
        y = received[antenna, 0, :7][mask[0, :7]]
        gain = np.vdot(s, y) / np.vdot(s, s)
        assert error[0, 0, antenna] == pytest.approx(np.sum(np.abs(y - gain * s) ** 2))
        assert signal[0, 0, antenna] == pytest.approx(abs(gain) ** 2 * np.sum(np.abs(s) ** 2))
    assert signal[0, 1].sum() == 0.0
    # |g|^2 = 1.53 against a noise of 0.01 per part
    assert snr.snr_db(signal, error) == pytest.approx(10 * math.log10(1.53 / 0.01), abs=0.3)


def test_scale_and_phase_do_not_matter():
    received, reference, mask = one_slot(0.2)
    first = snr.snr_db(*snr.slot_terms(received, reference, mask))
    second = snr.snr_db(*snr.slot_terms(40 * np.exp(2.1j) * received, reference, mask))
    third = snr.snr_db(*snr.slot_terms(received, 0.01j * reference, mask))
    assert second == pytest.approx(first, abs=1e-9) and third == pytest.approx(first, abs=1e-9)


def test_phase_drift_inside_slot_costs():
    received, reference, mask = one_slot(0.01, gain=1.0)
    drift = np.exp(1j * np.linspace(0, 0.4, 14))[None, None, :, None]
    clean = snr.snr_db(*snr.slot_terms(received, reference, mask))
    drifting = snr.snr_db(*snr.slot_terms(received * drift, reference, mask))
    assert clean > 39 and drifting < 25
