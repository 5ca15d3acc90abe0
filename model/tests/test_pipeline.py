import os

import numpy as np
import pytest

from dfcmodel import pipeline, reference, scenario, snr
from dfcmodel.fixed import fft, mapper, nco, receiver
from dfcmodel.scenario import BIN_OF_SUBCARRIER

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def load(name):
    return scenario.load_case(os.path.join(CASES, name + ".yaml"))


@pytest.fixture(scope="module")
def smoke():
    signal = scenario.generate(load("smoke"))
    return signal, pipeline.run(signal)


def test_vectorised_chain_matches_loop_nco(smoke):
    signal, result = smoke
    samples = result.stream.samples
    for item in (result.symbols[3], result.symbols[17]):
        first = item.last_line - 2047
        block = samples[first:item.last_line + 1].astype(np.int64)
        bins = np.zeros((6, 2, 1200), dtype=np.int64), np.zeros((6, 2, 1200), dtype=np.int64)
        for path in range(6):
            index = nco.phase_indices(*[int(v) for v in item.entries[path]])
            for antenna in range(2):
                y_real, y_imag = nco.derotate(block[:, 2 * antenna], block[:, 2 * antenna + 1], index)
                out_real, out_imag = fft.fft2048(y_real, y_imag)
                bins[0][path, antenna] = out_real[0, BIN_OF_SUBCARRIER]
                bins[1][path, antenna] = out_imag[0, BIN_OF_SUBCARRIER]
        table = item.allocation
        owner = mapper.owners([t["tracked"] for t in table], [t["first_prb"] for t in table],
                              [t["prb_count"] for t in table])
        words = mapper.re_words(*mapper.select(bins[0], bins[1], owner))
        assert np.array_equal(words, item.words)


def test_fixed_chain_close_to_float(smoke):
    signal, result = smoke
    received = result.grid()
    for user in signal.users:
        fixed = snr.user_snr(received, user)
        exact = snr.user_snr(reference.user_grid(signal, user), user)
        assert abs(fixed - exact) < 0.05


def test_untracked_only_equals_direct_fft():
    # the half-subcarrier ramp restarts at every body, so path 5 equals a plain
    # FFT and users at 0 Hz keep the case's SNR
    case = load("untracked_only")
    signal = scenario.generate(case)
    received = pipeline.run(signal).grid()
    for user in signal.users:
        measured = snr.user_snr(received, user)
        direct = snr.user_snr(reference.user_grid(signal, user, derotate=False), user)
        assert measured == pytest.approx(direct, abs=0.05)
        if user.user.doppler_hz == 0:
            assert measured > case.snr_db - 0.3


def test_headers_and_stale_flags():
    signal = scenario.generate(load("late_commit"))
    result = pipeline.run(signal)
    symbols = result.case_symbols()
    assert [s.stale for s in symbols] == [False] * 14 + [True] * 14 + [False] * 14
    assert [s.slot for s in symbols[::14]] == [1, 1, 2]
    assert (result.commits_accepted, result.commits_refused) == (2, 1)
    owner_second = mapper.owners(*zip(*[(t["tracked"], t["first_prb"], t["prb_count"])
                                         for t in symbols[14].allocation]))
    assert list(np.flatnonzero(owner_second == 0)) == list(range(10, 20))


def test_loop_schedule_without_engine_fails(monkeypatch):
    case = load("smoke")
    case.schedule = "loop"
    monkeypatch.setattr(pipeline, "_load", lambda name: None)
    with pytest.raises(RuntimeError):
        pipeline.run(scenario.generate(case))


@pytest.fixture(scope="module")
def loss():
    return pipeline.run(scenario.generate(load("radio_loss")))


def test_radio_loss_flywheel_and_relock(loss):
    symbols = loss.case_symbols()
    kinds = [s.kind for s in symbols]
    first_flywheel = kinds.index("flywheel")
    relock = kinds.index("radio", first_flywheel)
    assert (symbols[first_flywheel].subframe, symbols[first_flywheel].symbol) == (1, 5)
    assert [s.valid for s in symbols[first_flywheel - 2:first_flywheel]] == [True, False]
    assert set(kinds[first_flywheel:relock]) == {"flywheel"}
    assert (symbols[relock].subframe, symbols[relock].symbol, symbols[relock].valid) == (0, 0, True)
    numbers = [(s.subframe, s.symbol) for s in symbols[first_flywheel:relock + 1]]
    for (subframe, symbol), following in zip(numbers, numbers[1:]):
        assert following == ((subframe, symbol + 1) if symbol < 13 else ((subframe + 1) % 10, 0))
    assert all(not s.valid and not s.words.any() and s.header[0] & 0xFF00 == 0 for s in symbols[first_flywheel:relock])
    assert len(loss.outages) == 1 and loss.commits_refused == 8


def test_relock_on_the_flywheel_cadence_replaces_the_flywheel_symbol():
    case = load("radio_loss")
    case.events = [e for e in case.events if e.kind != "ppm"]
    plain = pipeline.run(scenario.generate(case))
    drifting = pipeline.run(scenario.generate(load("radio_loss")))

    def first_valid_after_flywheel(result):
        seen_flywheel = False
        for symbol in result.symbols:
            if not symbol.valid:
                seen_flywheel = True
            elif seen_flywheel:
                return symbol.subframe, symbol.symbol
        return None

    assert first_valid_after_flywheel(plain) == first_valid_after_flywheel(drifting) == (0, 0)


def test_loss_just_after_a_body_is_refused():
    case = load("radio_loss")
    stop = next(e for e in case.events if e.kind == "stop")
    stop.sample -= 1000 + 144 - 8
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(case))
