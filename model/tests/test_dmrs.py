import numpy as np
import pytest

from dfcmodel import scenario


@pytest.mark.parametrize("prbs, length", [(3, 31), (4, 47), (6, 71), (10, 113), (100, 1193)])
def test_zc_length_is_largest_prime_below(prbs, length):
    assert scenario.zc_length(12 * prbs) == length


@pytest.mark.parametrize("group", range(30))
def test_zc_periodic_autocorrelation(group):
    length = scenario.zc_length(12 * 10)
    q = scenario.zc_root(length, group, 0)
    m = np.arange(length)
    zc = np.exp(-1j * np.pi * q * m * (m + 1) / length)
    assert np.allclose(np.abs(zc), 1.0)
    correlation = np.array([np.vdot(zc, np.roll(zc, shift)) for shift in range(length)])
    assert abs(correlation[0]) == pytest.approx(length)
    assert np.max(np.abs(correlation[1:])) < 1e-9 * length


@pytest.mark.parametrize("prbs", [1, 2, 3, 5, 6, 25, 100])
def test_cyclic_shifts_are_orthogonal(prbs):
    phases = list(np.random.default_rng(prbs).integers(0, 4, 12 * prbs)) if prbs <= 2 else None
    sequences = [scenario.dmrs_sequence(prbs, 11, 0, shift, phases) for shift in range(12)]
    for first in range(12):
        assert np.allclose(np.abs(sequences[first]), 1.0)
        for second in range(first + 1, 12):
            assert abs(np.vdot(sequences[first], sequences[second])) < 1e-9 * 12 * prbs


def test_root_for_sequence_number():
    # q = floor(q_bar + 1/2) + v (-1)^floor(2 q_bar), q_bar = N_ZC (u + 1) / 31
    length = 71
    for group in range(30):
        q_bar = length * (group + 1) / 31
        assert scenario.zc_root(length, group, 0) == int(np.floor(q_bar + 0.5))
        assert scenario.zc_root(length, group, 1) == int(np.floor(q_bar + 0.5)) + (-1) ** int(np.floor(2 * q_bar))


def test_short_allocations_need_phases():
    with pytest.raises(scenario.CaseError):
        scenario.dmrs_sequence(2, 0, 0, 0, None)
    codes = [0, 1, 2, 3] * 3
    base = scenario.base_sequence(1, 0, 0, codes)
    assert np.allclose(np.angle(base[:4]), np.array([-3, -1, 1, 3]) * np.pi / 4)
