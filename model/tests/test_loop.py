import dataclasses
import math

import numpy as np
import pytest

from dfcmodel import scenario
from dfcmodel.fixed import estimator, loop
from dfcmodel.studies import common

FS = 30.72e6
PATH = 2


class Radio:
    """Estimator results of one user computed straight from its true Doppler and the engine's NCO record."""

    def __init__(self, engine, offset_hz, rate_hz_per_s, prb_count=3, first_prb=40, bias_hz=0.0):
        self.engine = engine
        self.offset = offset_hz
        self.rate = rate_hz_per_s
        self.prb_count = prb_count
        self.first_prb = first_prb
        self.bias = bias_hz
        self.channel = np.exp(1j * np.array([0.4, 2.1]))

    def frequency(self, subframe, symbol):
        t = (subframe * loop.SUBFRAME + loop.BODY_START[symbol] + loop.CENTRE) / FS
        return self.offset + self.rate * t

    def result(self, subframe, symbol):
        user = self.engine.users[PATH]
        t = (subframe * loop.SUBFRAME + loop.BODY_START[symbol] + loop.CENTRE) / FS
        true_turns = self.offset * t + self.rate * t * t / 2
        residual = true_turns - user.phase_next / 2 ** 48
        z = 1000 * self.channel[:, None] * np.exp(2j * np.pi * residual) * np.ones((2, self.prb_count))
        nco_hz = loop.wrap(user.frequency_next, 40) / 2 ** 48 * FS
        epsilon = (self.frequency(subframe, symbol) - nco_hz + self.bias) / 15e3
        denominator = 1 << 40
        return estimator.DmrsResult(self.first_prb, self.prb_count, np.round(z.real).astype(np.int64),
                                    np.round(z.imag).astype(np.int64), int(round(epsilon * denominator)),
                                    denominator)


def allocation(tracked=True, new=False, prb_count=3):
    table = [{"tracked": False, "new": False, "first_prb": 0, "prb_count": 0, "dmrs": None}
             for _ in range(loop.USERS)]
    table[PATH] = {"tracked": tracked, "new": new, "first_prb": 40, "prb_count": prb_count, "dmrs": None}
    return table


def drive(engine, radio, subframes, start=0, present=lambda j, s: True, stale=lambda j: False,
          new=lambda j: False):
    writes = []
    for j in range(start, start + subframes):
        for symbol in loop.DMRS:
            tag = {"subframe": j % 10, "symbol": symbol, "slot": 0, "stale": stale(j), "subframe_index": j}
            results = [None] * loop.USERS
            if present(j, symbol):
                results[PATH] = radio.result(j, symbol)
            writes = engine.update(tag, allocation(new=new(j) and symbol == 3), results)
    return writes


def frequency_error(engine, radio, subframe, symbol=10):
    return engine.users[PATH].frequency / 2 ** 48 * FS - radio.frequency(subframe, symbol)


def check_converged(engine, radio, subframe, tolerance_hz=3.0):
    assert engine.users[PATH].locked
    assert abs(frequency_error(engine, radio, subframe)) < tolerance_hz


@pytest.mark.parametrize("offset", [-2000, -1500, 0, 1000, 1800, 2000])
def test_loop_converges_on_a_clean_input(offset):
    engine = loop.LoopEngine()
    radio = Radio(engine, offset, 5000)
    drive(engine, radio, 20)
    check_converged(engine, radio, 19)
    rate = engine.users[PATH].rate / 2 ** 48 * FS ** 2
    assert abs(rate - 5000) < 500


def test_lock_comes_within_three_subframes_on_a_clean_input():
    engine = loop.LoopEngine()
    radio = Radio(engine, 2000, -5000)
    for j in range(4):
        drive(engine, radio, 1, start=j)
    assert engine.users[PATH].locked
    assert engine.lock_flags({"symbol": 13}) == 1 << PATH


def test_convergence_check_fails_on_a_biased_discriminator():
    engine = loop.LoopEngine()
    radio = Radio(engine, 2000, 0, bias_hz=-1300)
    drive(engine, radio, 12)
    with pytest.raises(AssertionError):
        check_converged(engine, radio, 11)


@pytest.mark.parametrize("missing", [1, 2, 4, 7])
def test_coast_within_the_bound_keeps_lock(missing):
    engine = loop.LoopEngine()
    radio = Radio(engine, 1800, 5000)
    drive(engine, radio, 8)
    assert engine.users[PATH].locked
    gone = set(range(missing))
    drive(engine, radio, 8, start=8, present=lambda j, s: (2 * (j - 8) + loop.DMRS.index(s)) not in gone)
    assert engine.history[8 * 2 + missing][1][PATH].pair
    drive(engine, radio, 4, start=16)
    check_converged(engine, radio, 19)


def test_coast_beyond_the_bound_clears_lock():
    engine = loop.LoopEngine()
    radio = Radio(engine, 1800, 5000)
    drive(engine, radio, 8)
    drive(engine, radio, 4, start=8, present=lambda j, s: False)
    assert engine.users[PATH].gap == 8
    assert engine.users[PATH].locked
    drive(engine, radio, 1, start=12, present=lambda j, s: False)
    assert not engine.users[PATH].locked
    drive(engine, radio, 1, start=13)
    assert not engine.history[-2][1][PATH].pair
    assert engine.users[PATH].gap == 0
    drive(engine, radio, 6, start=14)
    check_converged(engine, radio, 19)


def test_new_user_reset():
    engine = loop.LoopEngine()
    radio = Radio(engine, -1200, 0)
    drive(engine, radio, 8)
    user = engine.users[PATH]
    assert user.locked
    theta = user.theta
    writes = drive(engine, radio, 1, start=8, new=lambda j: True)
    state = engine.history[-2][2][PATH]
    assert state == (0, 0, False)
    first = [w for w in writes if w[0] == PATH]
    assert first and engine.history[-1][2][PATH][2] is False
    assert theta != 0 and user.record_valid


def test_new_flag_ignored_in_a_stale_subframe():
    engine = loop.LoopEngine()
    radio = Radio(engine, -1200, 0)
    drive(engine, radio, 8)
    drive(engine, radio, 1, start=8, new=lambda j: True, stale=lambda j: True)
    assert engine.users[PATH].locked


def test_stale_subframe_coasts_and_keeps_its_reference():
    engine = loop.LoopEngine()
    radio = Radio(engine, 1800, 5000)
    drive(engine, radio, 8)
    user = engine.users[PATH]
    before = (user.frequency, user.rate, user.average, user.locked, user.phase_ref, user.reference[2].copy())
    drive(engine, radio, 1, start=8, stale=lambda j: True)
    step = user.rate * loop.INTERVAL
    assert user.frequency == before[0] + 2 * step
    assert (user.rate, user.average, user.locked, user.phase_ref) == before[1:5]
    assert np.array_equal(user.reference[2], before[5])
    assert user.gap == 2
    drive(engine, radio, 1, start=9)
    assert engine.history[-2][1][PATH].pair
    assert user.gap == 0
    drive(engine, radio, 4, start=10)
    check_converged(engine, radio, 13)


def test_untracked_user_gets_zero_entries():
    engine = loop.LoopEngine()
    tag = {"subframe": 0, "symbol": 10, "slot": 0, "stale": False, "subframe_index": 0}
    writes = engine.update(tag, allocation(tracked=False), [None] * loop.USERS)
    entries = [w for w in writes if w[0] == PATH]
    assert [w[1] for w in entries] == [13, 0, 1, 2, 3, 4, 5]
    assert all(w[2] == (0, 0, 0) for w in entries)


def test_radio_loss_invalidates_the_phase_record():
    engine = loop.LoopEngine()
    radio = Radio(engine, 900, 0)
    drive(engine, radio, 6)
    engine.reset()
    user = engine.users[PATH]
    assert not user.record_valid and not user.locked and user.reference is None
    drive(engine, radio, 1, start=6, present=lambda j, s: s == 3)
    assert engine.history[-2][1][PATH].reading is None
    assert user.reference is None


def test_schedule_is_phase_continuous():
    engine = loop.LoopEngine()
    user = engine.users[PATH]
    user.frequency, user.rate, user.theta = 18_000_000_000, 1491, 0x123456789ABC
    tag = {"subframe": 4, "symbol": 3, "slot": 0, "stale": False, "subframe_index": 4}
    theta = user.theta
    writes = [w[2] for w in engine.update(tag, allocation(), [None] * loop.USERS) if w[0] == PATH]
    assert writes[0][0] == theta >> 16
    for t, (first, second) in enumerate(zip(writes, writes[1:])):
        length = loop.samples_between(6 + t, 7 + t)
        phase = loop.wrap(first[1], 40)
        rate = loop.wrap(first[2], 16)
        end = (first[0] << 16) + phase * length + rate * (length * (length - 1) // 2)
        assert 0 <= (second[0] << 16) - end + (1 << 16) < 2 << 16 or \
            0 <= ((second[0] << 16) - end) % (1 << 48) + (1 << 16) < 2 << 16
        assert loop.wrap(second[1], 40) == phase + rate * length


def test_centre_phase_record_matches_the_entry():
    engine = loop.LoopEngine()
    radio = Radio(engine, 700, 2000)
    writes = drive(engine, radio, 3)
    entry = [w[2] for w in writes if w[0] == PATH][4]
    signed = (entry[0], loop.wrap(entry[1], 40), loop.wrap(entry[2], 16))
    assert engine.users[PATH].phase_next == loop.centre_phase(signed)


def cordic_error(x, y):
    exact = (math.atan2(y, x) / (2 * math.pi) * 65536) % 65536
    return (loop.cordic_angle(x, y) - exact + 32768) % 65536 - 32768


def check_cordic(samples=20000, seed=3):
    rng = np.random.default_rng(seed)
    for _ in range(samples):
        bits = int(rng.integers(1, 45))
        x, y = (int(v) for v in rng.integers(-(1 << bits), 1 << bits, 2))
        if x or y:
            assert abs(cordic_error(x, y)) <= 4, (x, y)


def test_cordic_against_numpy_angle():
    check_cordic()
    for x, y in ((1, 0), (0, 1), (-1, 0), (0, -1), (-(1 << 44), 1), (3, -(1 << 44))):
        assert abs((loop.cordic_angle(x, y) - np.angle(complex(x, y)) / (2 * np.pi) * 65536 + 32768)
                   % 65536 - 32768) <= 4


def test_cordic_check_fails_with_fewer_steps(monkeypatch):
    monkeypatch.setattr(loop, "CORDIC_STEPS", 10)
    with pytest.raises(AssertionError):
        check_cordic(2000)


def test_discriminator_reading_scale_and_limit():
    assert loop.discriminator_reading(1, 0) is None
    assert loop.discriminator_reading(1 << 38, 1 << 40) == 122880
    assert loop.discriminator_reading(-(1 << 38), 1 << 40) == -122880
    assert loop.discriminator_reading(3, 1 << 62) == 0
    assert loop.discriminator_reading(1 << 50, 1 << 40) == (1 << 18) - 1


def test_pipeline_locks_a_three_prb_user():
    case = common.variant(common.load("doppler_lock_3prb"), subframes=6)
    result, engine, _ = common.run_case(case)
    path = case.users[0].path
    assert common.lock_flags(result, path).get(5)
    error = common.loop_frequency_hz(engine, path) - common.true_frequency_hz(case, path, 5)
    assert abs(error) < 50


def test_pipeline_locks_the_worst_timing_reference():
    # 6 PRBs, group 2, v = 1 at -0.5 us: without the timing slope it locked 2 kHz off
    case = common.load("doppler_lock_worst")
    case = common.variant(case, subframes=6, users={2: {"doppler_hz": -1000.0}})
    result, engine, _ = common.run_case(case)
    assert common.lock_flags(result, 2).get(5)
    assert abs(common.loop_frequency_hz(engine, 2) - common.true_frequency_hz(case, 2, 5)) < 50


def test_pipeline_locks_a_single_prb_user_with_a_timing_error():
    from dfcmodel.studies import lock_small

    prb_count, _, _, _, _, _, time, error, wrong = lock_small.run_one((1, 1000, 0, 0.5, 2002, 20.0))
    assert not wrong and time <= 10, (time, error)


def test_pipeline_relocks_after_radio_loss():
    case = common.load("doppler_radio_loss")
    result, engine, _ = common.run_case(case)
    assert len(result.outages) == 1
    flags = common.lock_flags(result, 0)
    assert flags[3] and flags[4]
    assert not any(flags[j] for j in (5, 6, 7))
    assert flags[8] and flags[9]
    assert abs(common.loop_frequency_hz(engine, 0) - 1000) < 20


def test_timing_slope_and_correction_arithmetic():
    # a slope of -90 degrees between neighbouring PRBs is a timing slope of
    # pi/24 rad per subcarrier, or pi/12 between the halves of one PRB
    # pi/24 rad per subcarrier, beyond the 0.6 us limit of two PRBs and
    # more, or pi/12 between the halves of one PRB, which is not limited
    neighbours = estimator.DmrsResult(10, 4, None, None, 0, 0, 0, 0, -(1 << 30))
    halves = estimator.DmrsResult(10, 1, None, None, 0, 0, 0, 0, -(1 << 30))
    assert loop.timing_slope(neighbours) == -loop.SLOPE_LIMIT
    assert loop.timing_slope(halves) == -17157
    assert (-16384 * loop.SLOPE_SCALE + (1 << 15)) >> 16 == -8579
    assert abs(-8579 / 65536 + np.pi / 24) < 1e-4
    assert abs(loop.SLOPE_LIMIT / 65536 - 2 * np.pi * 15e3 * 0.6e-6) < 1e-4
    assert loop.timing_slope(estimator.DmrsResult(10, 4, None, None, 0, 0, 0, 0, 0)) == 0

    # within the limit: a slope of -1,000 and +300 in 2^-16 turns
    for prb_count, scale in ((4, loop.SLOPE_SCALE), (1, loop.HALF_SLOPE_SCALE)):
        for imag in (-(1 << 24), (1 << 22) + 5):
            result = estimator.DmrsResult(10, prb_count, None, None, 0, 0, 0, 1 << 28, imag)
            angle = loop.cordic_angle(1 << 28, imag)
            angle -= (angle >> 15) << 16
            expected = (angle * scale + (1 << 15)) >> 16
            assert abs(expected) < loop.SLOPE_LIMIT
            assert loop.timing_slope(result) == expected

    # the correction is added after the normalisation shift (11 here) and rounded
    denominator = 1 << 40
    assert loop.discriminator_reading(1 << 38, denominator, -8579, 1 << 42) == \
        (15 << 15) * ((1 << 27) + ((-8579 * (1 << 31) + (1 << 15)) >> 16)) // (1 << 29)
    assert loop.discriminator_reading(1 << 38, denominator, 3, 1 << 60) == \
        (15 << 15) * ((1 << 27) + ((3 * ((1 << 39) - 1) + (1 << 15)) >> 16)) // (1 << 29)


def single_prb_result(z, slope):
    z = np.array(z, dtype=np.int64).reshape(2, 1, 2)
    return estimator.DmrsResult(96, 1, z[:, :, 0], z[:, :, 1], 0, 1, 0, *slope)


def test_weak_slope_gate_edge():
    z = [(1000, -301), (-77, 455)]
    power = 1000 ** 2 + 301 ** 2 + 77 ** 2 + 455 ** 2
    edge = -(-loop.WEAK_SLOPE_POWER * power // loop.WEAK_SLOPE_SCALE)
    for slope, weak in (((-(edge - 250), 501), False), ((-(edge - 251), 501), True),
                        ((501, edge - 250), False), ((-501, -(edge - 251)), True)):
        result = single_prb_result(z, slope)
        assert loop.slope_is_weak(result) == weak, slope
        assert (loop.reading_of(result) is None) == weak
    assert loop.slope_size(single_prb_result(z, (3, -7))) == 8
    # two PRBs and more are never gated
    wide = estimator.DmrsResult(10, 2, np.ones((2, 2), np.int64), np.ones((2, 2), np.int64), 0, 1, 0, 0, 0)
    assert not loop.slope_is_weak(wide)


def directed_faded_round():
    """The 1-PRB user of the loop engine testbench near lock, with P replaced by a weak one."""
    import random

    from dfcmodel.studies import discriminator_sweep as sweep

    rng = random.Random(8)
    codes = [rng.randrange(4) for _ in range(12)]
    reference = estimator.build_reference(96, 1, 0, 0, 9, codes)
    sequence = scenario.dmrs_sequence(1, 0, 0, 9, codes)
    real, imag, _ = sweep.received_bins(sequence, 96, (0,), (-0.1,))
    result = estimator.estimate(real[0], imag[0], reference)
    return dataclasses.replace(result, slope_real=-5000, slope_imag=0)


def test_faded_half_gives_no_reading():
    result = directed_faded_round()
    ungated = loop.discriminator_reading(result.numerator, result.denominator, loop.timing_slope(result),
                                         result.timing) / 65536 * 2000
    assert ungated < -1500
    assert loop.slope_is_weak(result) and loop.reading_of(result) is None

    # the engine keeps its average
    engine = loop.LoopEngine()
    user = loop.UserState(average=1234, average_valid=True, record_valid=True)
    measurement = loop.Measurement()
    engine._measure(user, result, measurement)
    assert measurement.reading is None and user.average == 1234


def test_faded_half_check_fails_without_the_gate(monkeypatch):
    monkeypatch.setattr(loop, "slope_is_weak", lambda result: False)
    engine = loop.LoopEngine()
    user = loop.UserState(average=1234, average_valid=True, record_valid=True)
    engine._measure(user, directed_faded_round(), loop.Measurement())
    assert user.average < 1234 - 10000


def test_faded_half_closes_the_gate_and_a_flat_prb_does_not():
    from dfcmodel.studies import discriminator_faded as faded

    rng = np.random.default_rng(44)
    for index in range(16):
        codes = rng.integers(0, 4, 12)
        shift = index % 12
        reference = estimator.build_reference(faded.FIRST_PRB, 1, 0, 0, shift, codes)
        sequence = scenario.dmrs_sequence(1, 0, 0, shift, codes)
        for half, gain, weak in (("lower", 0.0, True), ("upper", 10 ** (-30 / 20), True),
                                 ("lower", 10 ** (-15 / 20), True), ("upper", 1.0, False)):
            bins, cases = faded.received_bins(sequence, faded.FIRST_PRB, (-2000, 0, 2000), (-0.5, 0.5), half, gain)
            if not weak:
                sigma = 2675.0 / np.sqrt(2 * 10)
                bins = bins + rng.normal(0, sigma, bins.shape) + 1j * rng.normal(0, sigma, bins.shape)
            real, imag = faded.quantise(bins)
            for i, case in enumerate(cases):
                result = estimator.estimate(real[i], imag[i], reference)
                assert loop.slope_is_weak(result) == weak, (index, half, gain, case)
