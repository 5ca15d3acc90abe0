import numpy as np
import pytest

from dfcmodel import pipeline, reference, scenario, snr
from dfcmodel.fixed import window
from dfcmodel.fixed.receiver import BODY, BODY_START, CP, SUBFRAME_SAMPLES, SYMBOLS

CASE = """
name: spread
seed: 9
subframes: 2
snr_db: null
users:
  - name: user
    path: 0
    doppler_hz: 1500
    rate_hz_per_s: 5000
    timing_us: TIMING
    channel: CHANNEL
    allocation: {first_prb: 30, prb_count: 8, dmrs: {group: 4, shift: 3}}
"""

# the first sample after the previous symbol that the fold still reads
NORMAL_MARGIN = int(CP[1]) - window.LENGTH


def generate(channel, timing_us=0.0, doppler=False):
    text = CASE.replace("CHANNEL", channel).replace("TIMING", repr(timing_us))
    return scenario.generate(scenario.parse_case(text), doppler=doppler)


def windows(signal, first):
    """Samples from body sample first to 2,047 of every symbol of the case."""
    start = np.arange(2)[:, None] * SUBFRAME_SAMPLES + BODY_START[None, :]
    return signal.analog[:, (start[..., None] + np.arange(first, BODY)).reshape(-1)]


def delays(last):
    return f"{{type: linear, delays: [0, {last // 2}, {last}], powers_db: [0, -3, -3]}}"


def cyclic(last):
    return f"{{type: linear, delays: [0, {last // 2}, {last}], powers_db: [0, -3, -3], cyclic: true}}"


def test_single_tap_equals_flat_channel():
    for timing in (0.0, 8 / 30.72):
        flat = generate("flat", timing, doppler=True)
        line = generate("{type: linear, delays: [0]}", timing, doppler=True)
        assert np.allclose(line.users[0].received, flat.users[0].received)
        if timing == 0.0:
            assert np.array_equal(line.samples, flat.samples)
        else:
            assert np.allclose(windows(line, 0), windows(flat, 0), atol=1e-6)


def test_taps_inside_the_margin_look_cyclic_to_the_fold():
    line, ring = generate(delays(NORMAL_MARGIN)), generate(cyclic(NORMAL_MARGIN))
    assert np.allclose(windows(line, -window.LENGTH), windows(ring, -window.LENGTH), atol=1e-6)
    assert np.allclose(line.users[0].received, ring.users[0].received)

    # the same holds for a user early or late against the frame, within the margin
    early = generate(delays(NORMAL_MARGIN - 15), -15 / 30.72)
    ring = generate(cyclic(NORMAL_MARGIN - 15), -15 / 30.72)
    inside = np.tile(np.arange(BODY + window.LENGTH) < BODY + window.LENGTH - 15, 2 * SYMBOLS)
    assert np.allclose(windows(early, -window.LENGTH)[:, inside], windows(ring, -window.LENGTH)[:, inside], atol=1e-6)


def test_delay_past_the_margin_reaches_the_fold_only():
    line, ring = generate(delays(96)), generate(cyclic(96))
    assert np.allclose(windows(line, 0), windows(ring, 0), atol=1e-6)
    assert not np.allclose(windows(line, -window.LENGTH), windows(ring, -window.LENGTH), atol=1.0)


def test_delay_past_the_prefix_is_intersymbol_interference():
    line, ring = generate(delays(170)), generate(cyclic(170))
    difference = windows(line, 0) - windows(ring, 0)
    assert np.sqrt(np.mean(np.abs(difference) ** 2)) > 0.01 * np.sqrt(np.mean(np.abs(windows(ring, 0)) ** 2))

    # the REs of the plain FFT window carry it as error against the cyclic reference
    user = line.users[0]
    grid = reference.grid(line.analog, 2)
    mask = user.data_mask | user.dmrs_mask
    error = np.abs(grid - user.received)[:, mask]
    assert np.max(error) > 0.05 * np.sqrt(scenario.NOMINAL_RE_POWER)


def test_early_user_leaks_the_next_symbol_into_the_body():
    line = generate("{type: linear, delays: [0]}", -12 / 30.72)
    flat = generate("flat", -12 / 30.72)
    assert not np.allclose(windows(line, 0), windows(flat, 0), atol=1.0)
    inside = np.arange(BODY + window.LENGTH) % (BODY + window.LENGTH) < BODY + window.LENGTH - 12
    inside = np.tile(inside, 2 * SYMBOLS)
    assert np.allclose(windows(line, -window.LENGTH)[:, inside], windows(flat, -window.LENGTH)[:, inside], atol=1e-6)


def test_doppler_follows_the_channel():
    still, moving = generate(delays(120)), generate(delays(120), doppler=True)
    turns = scenario.doppler_phase(1500, 5000, np.arange(moving.analog.shape[1]))
    assert np.allclose(moving.analog, np.exp(2j * np.pi * turns) * still.analog)


def test_bad_delay_lines():
    for channel in ("{type: linear, delays: [0, 10], powers_db: [0]}", "{type: linear, delays: [-1]}",
                    "{type: linear, delays: [0, 10.5]}"):
        with pytest.raises(scenario.CaseError):
            generate(channel)


def chain_snr(channel, timing_us=0.0):
    text = CASE.replace("CHANNEL", channel).replace("TIMING", repr(timing_us)).replace("snr_db: null", "snr_db: 30")
    generated = scenario.generate(scenario.parse_case(text), doppler=False)
    grid = pipeline.run(generated).grid()
    return snr.user_snr(grid, generated.users[0], [1])


def test_fold_sees_the_previous_symbol_only_past_the_margin():
    inside = f"{{type: linear, delays: [0, {NORMAL_MARGIN}], powers_db: [0, -6]}}"
    beyond = "{type: linear, delays: [0, 130], powers_db: [0, -6]}"
    assert chain_snr(inside) == pytest.approx(chain_snr(inside.replace("]}", "], cyclic: true}")), abs=0.02)
    assert chain_snr(beyond) < chain_snr(beyond.replace("]}", "], cyclic: true}")) - 1.0
