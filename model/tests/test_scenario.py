import numpy as np
import pytest

from dfcmodel import reference, scenario
from dfcmodel.fixed.receiver import BODY_START, MARK_RADIO_FRAME, MARK_SUBFRAME, SUBFRAME_SAMPLES

FULL_CELL = """
name: full
seed: 3
subframes: 1
snr_db: null
users:
  - {path: 5, modulation: 16qam, allocation: {first_prb: 0, prb_count: 50}}
  - {path: 5, modulation: qpsk, allocation: {first_prb: 50, prb_count: 50}}
"""

LONE = """
name: lone
seed: 4
subframes: 2
snr_db: 20
users:
  - name: lone
    path: 0
    doppler_hz: 1700
    rate_hz_per_s: -5000
    timing_us: 0.4
    allocation: {first_prb: 30, prb_count: 8, dmrs: {group: 4, shift: 3}}
"""


def test_full_cell_level():
    signal = scenario.generate(scenario.parse_case(FULL_CELL))
    body = signal.samples[:SUBFRAME_SAMPLES].astype(np.float64)
    assert np.sqrt(np.mean(body ** 2)) == pytest.approx(scenario.NOMINAL_RMS, rel=0.02)


def test_noise_per_re():
    case = scenario.parse_case("{name: noise, seed: 5, subframes: 1, snr_db: 10}")
    signal = scenario.generate(case)
    bins = reference.grid(reference.radio_samples(signal), 1)
    assert np.mean(np.abs(bins) ** 2) == pytest.approx(scenario.NOMINAL_RE_POWER / 10, rel=0.02)


def test_same_seed_same_samples_and_shared_noise():
    case = scenario.parse_case(LONE)
    first, second = scenario.generate(case), scenario.generate(case)
    assert np.array_equal(first.samples, second.samples)
    still = scenario.generate(case, doppler=False)
    assert not np.array_equal(first.samples, still.samples)
    assert np.array_equal(first.users[0].received, still.users[0].received)


def test_doppler_is_a_continuous_ramp():
    case = scenario.parse_case(LONE.replace("snr_db: 20", "snr_db: null"))
    moving, still = scenario.generate(case), scenario.generate(case, doppler=False)
    turns = scenario.doppler_phase(1700, -5000, np.arange(moving.analog.shape[1]))
    assert np.allclose(moving.analog, np.exp(2j * np.pi * turns) * still.analog)


def test_reference_recovers_transmitted_res():
    case = scenario.parse_case(LONE.replace("snr_db: 20", "snr_db: null"))
    signal = scenario.generate(case)
    user = signal.users[0]
    grid = reference.user_grid(signal, user)
    mask = user.data_mask | user.dmrs_mask
    error = np.abs(grid - user.received)[:, mask]
    assert np.max(error) < 0.02 * np.sqrt(scenario.NOMINAL_RE_POWER)


def test_case_errors():
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE.replace("timing_us: 0.4", "timing_us: 0.6"))
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE.replace("prb_count: 8", "prb_count: 80"))
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE.replace("users:", "users:\n  - {path: 0, allocation: null}"))


def test_stop_drop_and_reset_entries():
    base = LONE + "events:\n  - {at: 5000, stop: 700, drop: 300}\n"
    case = scenario.parse_case(base)
    assert (case.events[0].kind, case.events[0].value, case.events[0].drop) == ("stop", 700, 300)
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE + "events:\n  - {at: 5000, bad: 2, drop: 1}\n")
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE + "events:\n  - {at: 5000, reset: local}\n")
    case = scenario.parse_case(LONE + "host:\n  - {at: 5000, reset: spi}\n")
    assert case.host[0]["reset"] == "spi" and case.host[0]["sample"] == 5000
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE + "host:\n  - {at: 5000, reset: radio}\n")


def test_stop_to_the_end():
    case = scenario.parse_case(LONE + "events:\n  - {at: 5000, stop: end}\n")
    assert (case.events[0].kind, case.events[0].value) == ("stop", "end")
    for entry in ("{at: 5000, stop: end, drop: 10}", "{at: 5000, stop: 0}", "{at: 5000, stop: later}"):
        with pytest.raises(scenario.CaseError):
            scenario.parse_case(LONE + f"events:\n  - {entry}\n")


def test_number_events():
    case = scenario.parse_case(LONE + "events:\n  - {at: {subframe: 1}, number: 12}\n")
    assert [(e.sample, e.kind, e.value) for e in case.numbers] == [(SUBFRAME_SAMPLES, "number", 12)]
    assert case.events == []
    for wrong in ("{at: {subframe: 1, symbol: 0}, number: 3}", "{at: 100, number: 3}",
                  "{at: {subframe: 2}, number: 3}", "{at: {subframe: 1}, number: 16}",
                  "{at: {subframe: 1}, number: 3, bad: 1}"):
        with pytest.raises(scenario.CaseError):
            scenario.parse_case(LONE + f"events:\n  - {wrong}\n")


def test_marker_events():
    case = scenario.parse_case(LONE + "events:\n  - {at: {subframe: 1, symbol: 5, body_sample: 100}, marker: stray, "
                                      "number: 3}\n")
    assert [(e.sample, e.kind, e.value) for e in case.markers] == \
        [(SUBFRAME_SAMPLES + BODY_START[5] + 100, "marker", (MARK_SUBFRAME, 3))]
    assert case.events == [] and case.numbers == []
    case = scenario.parse_case(LONE + "events:\n  - {at: {subframe: 1}, marker: wrong_type}\n")
    assert [(e.sample, e.value) for e in case.markers] == [(SUBFRAME_SAMPLES, (MARK_RADIO_FRAME, 0))]
    case = scenario.parse_case("first_subframe: 9\n" + LONE + "events:\n  - {at: 30720, marker: wrong_type}\n")
    assert [(e.sample, e.value) for e in case.markers] == [(SUBFRAME_SAMPLES, (MARK_SUBFRAME, 1))]
    for wrong in ("{at: 30720, marker: stray}", "{at: 61441, marker: stray}", "{at: 100, marker: stray, number: 0}",
                  "{at: 100, marker: stray, number: 10}", "{at: 100, marker: wrong_type}",
                  "{at: {subframe: 1, symbol: 2}, marker: wrong_type}", "{at: {subframe: 1}, marker: wrong_type, number: 3}",
                  "{at: 100, marker: sideways}", "{at: 100, marker: stray, bad: 1}"):
        with pytest.raises(scenario.CaseError):
            scenario.parse_case(LONE + f"events:\n  - {wrong}\n")
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE + "events:\n  - {at: {subframe: 1}, number: 3}\n  - {at: 30720, marker: wrong_type}\n")
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(LONE + "events:\n  - {at: 1000, stop: 50}\n  - {at: 1049, marker: stray}\n")
    case = scenario.parse_case(LONE + "events:\n  - {at: 1000, stop: 50}\n  - {at: 1050, marker: stray}\n")
    assert [e.sample for e in case.markers] == [1050]
