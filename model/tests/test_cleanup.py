import os
import pathlib
import subprocess
import sys

import numpy as np
import pytest

from dfcmodel.fixed import cleanup, fft, schedule, window

MODEL = pathlib.Path(__file__).resolve().parents[1]
ENV = dict(os.environ, PYTHONPATH=str(MODEL), OPENBLAS_NUM_THREADS="1")
N = 2048
CHECKSUM = (-6704, 5285)


def generator(*args):
    return subprocess.run([sys.executable, "-m", "dfcmodel.fixed.cleanup", *args], cwd=MODEL, env=ENV,
                          capture_output=True, text=True)


def allocation(users):
    table = [{"tracked": False, "new": False, "first_prb": 0, "prb_count": 0, "dmrs": None} for _ in range(5)]
    for path, (first, count) in users.items():
        table[path] = dict(table[path], tracked=True, first_prb=first, prb_count=count)
    return table


def entries(hz):
    result = np.zeros((6, 3), dtype=np.int64)
    for path, value in hz.items():
        result[path] = schedule.entry_for(value, 0, 0)
    return result


def leaking_bins(regions, offset, rng, scale=2670.0):
    """Noise-free bins of one windowed stream: white REs on the given PRB ranges, shifted by offset subcarriers."""
    k = np.arange(1200)
    bins = np.zeros(1200, dtype=complex)
    for first, last in regions:
        sources = np.arange(12 * first, 12 * last)
        data = (rng.normal(size=sources.size) + 1j * rng.normal(size=sources.size)) * scale / np.sqrt(2)
        bins += window.kernel(sources[None, :] - k[:, None] + offset) @ data
    real = np.zeros((6, 2, 1200), dtype=np.int64)
    imag = np.zeros((6, 2, 1200), dtype=np.int64)
    real[0, 0] = np.round(bins.real)
    imag[0, 0] = np.round(bins.imag)
    return real, imag


# tables

def test_images_are_current():
    result = generator("--check")
    assert result.returncode == 0, result.stderr


def test_check_fails_on_a_changed_image(tmp_path):
    assert generator("--write", "--output", str(tmp_path)).returncode == 0
    path = tmp_path / "cleanup_core.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[100] = "00001\n" if lines[100] != "00001\n" else "00002\n"
    path.write_text("".join(lines))
    assert generator("--check", "--output", str(tmp_path)).returncode == 1


def test_images_decode_to_the_design():
    # the design runs in its own process, where BLAS can still be held to one thread
    script = ("import numpy as np; from dfcmodel.fixed import cleanup; "
              "print(all(np.array_equal(a, b) for a, b in zip(cleanup.tables(), cleanup.integer_tables())))")
    result = subprocess.run([sys.executable, "-c", script], cwd=MODEL, env=ENV, capture_output=True, text=True)
    assert result.stdout.strip() == "True", result.stderr
    near, far, span, core = cleanup.tables()
    assert near.shape == (192, 3) and far.shape == (192,) and span.shape == (96, 4)
    assert core.shape == (17, 11, 4, 4) and not core[:, 5].any()
    assert max(np.abs(near).max(), np.abs(far).max(), np.abs(span).max(), np.abs(core).max()) < 1 << 17


def test_width_check_stops_a_wide_level_step():
    near, far, span, core = cleanup.tables()
    taps = np.column_stack([near, far])
    cleanup.check_widths(taps, span, core)
    wide = core.copy()
    wide[0, 6, 0, 0], wide[0, 7, 0, 0] = -60000, 77074
    with pytest.raises(OverflowError, match="adjacent levels"):
        cleanup.check_widths(taps, span, wide)
    span = span.copy()
    span[0, 0] = -131072
    with pytest.raises(OverflowError, match="span words"):
        cleanup.check_widths(taps, span, core)


# edges and offsets

def test_example_of_the_specification():
    frequency = cleanup.offsets(entries({0: 2000}), -2000)
    assert frequency[0] == 546 and frequency[5] == -546
    lower, upper = cleanup.edges(allocation({0: (48, 4)}), frequency)
    assert lower == cleanup.Edge(0, cleanup.LOWER, 576, 48, 1092, 48)
    assert upper == cleanup.Edge(0, cleanup.UPPER, 623, 48, -1092, 48)
    assert list(cleanup.tap_subcarriers(upper)[[0, -1]]) == [624, 815]
    assert list(cleanup.tap_subcarriers(lower)[[0, -1]]) == [575, 384]


def test_band_edges_runs_and_adjacent_users():
    frequency = cleanup.offsets(entries({0: 2000, 1: -2000, 2: 1000}), 0)
    plan = cleanup.edges(allocation({0: (0, 3), 1: (3, 5), 2: (97, 3)}), frequency)
    assert [(e.path, e.side) for e in plan] == [(0, cleanup.UPPER), (1, cleanup.LOWER), (1, cleanup.UPPER),
                                               (2, cleanup.LOWER)]
    first, second_low, second_high, third = plan
    assert first.run == 5 and second_low.run == 3
    assert second_high.run == 89 and third.run == 89
    assert first.offset == frequency[1] - frequency[0]
    assert second_low.offset == frequency[1] - frequency[0]


def test_offsets_are_clamped():
    frequency = cleanup.offsets(entries({0: -2000}), 20000)
    (upper,) = cleanup.edges(allocation({0: (0, 10)}), frequency)
    assert upper.offset == cleanup.OFFSET_LIMIT


def test_only_tracked_users_own_bins_change():
    rng = np.random.default_rng(3)
    real = rng.integers(-3000, 3000, (6, 2, 1200))
    imag = rng.integers(-3000, 3000, (6, 2, 1200))
    cleaned_real, cleaned_imag = cleanup.clean(None, allocation({0: (10, 4), 3: (50, 20)}), real, imag,
                                               entries({0: 1500, 3: -1500}), -700)
    changed = (cleaned_real != real) | (cleaned_imag != imag)
    allowed = np.zeros(changed.shape, dtype=bool)
    allowed[0, :, 120:168] = True
    allowed[3, :, 600:840] = True
    assert changed[allowed].any() and not changed[~allowed].any()
    assert np.all(np.abs(cleaned_real) < 1 << 17) and np.all(np.abs(cleaned_imag) < 1 << 17)


def test_zero_offset_leaves_bins_alone():
    rng = np.random.default_rng(4)
    real = rng.integers(-3000, 3000, (6, 2, 1200))
    imag = rng.integers(-3000, 3000, (6, 2, 1200))
    cleaned_real, cleaned_imag = cleanup.clean(None, allocation({1: (30, 6)}), real, imag, entries({1: 1000}), 1000)
    assert np.array_equal(cleaned_real, real) and np.array_equal(cleaned_imag, imag)


# arithmetic

@pytest.mark.parametrize("offset_hz, bound_db", [(-4000, 22), (-2000, 22), (2000, 22), (4000, 22)])
def test_leakage_from_both_neighbours_is_suppressed(offset_hz, bound_db):
    # a 4-PRB user between 8-PRB runs, bounded by tracked users at the user's own frequency
    rng = np.random.default_rng(5)
    users = allocation({0: (48, 4), 1: (32, 8), 3: (60, 12)})
    frequency = entries({p: 0 for p in (0, 1, 3)})
    before = after = 0.0
    for _ in range(24):
        real, imag = leaking_bins([(40, 48), (52, 60)], offset_hz / 15000, rng)
        cleaned_real, cleaned_imag = cleanup.clean(None, users, real, imag, frequency, offset_hz)
        before += np.sum(real[0, 0, 576:624] ** 2 + imag[0, 0, 576:624] ** 2)
        after += np.sum(cleaned_real[0, 0, 576:624] ** 2 + cleaned_imag[0, 0, 576:624] ** 2)
    assert 10 * np.log10(before / after) > bound_db


def test_integer_chain_matches_the_factored_filter():
    rng = np.random.default_rng(6)
    users = allocation({0: (48, 4)})
    frequency = entries({0: 2000})
    near, far, span, _ = cleanup.tables()
    turn = np.exp(-2j * np.pi * (65 * np.arange(1200) + 0.5) / 4096)
    errors = []
    for _ in range(6):
        real, imag = leaking_bins([(0, 48), (52, 100)], -4000 / 15000, rng)
        cleaned_real, cleaned_imag = cleanup.clean(None, users, real, imag, frequency, -2000)
        turned = (real[0, 0] + 1j * imag[0, 0]) * turn
        exact = np.zeros(1200, dtype=complex)
        for edge in cleanup.edges(users, cleanup.offsets(frequency, -2000)):
            k = cleanup.tap_subcarriers(edge)
            weights = np.column_stack([near[:k.size], far[k.size - 1::-1]]).astype(float)
            moments = weights.T @ turned[k] / 2.0 ** 19
            components = cleanup.core(edge).astype(float) @ moments / 2.0 ** 13
            depth = np.arange(min(cleanup.SPAN, edge.span))
            span_k = edge.boundary - depth if edge.side == cleanup.UPPER else edge.boundary + depth
            exact[span_k] += span[depth].astype(float) @ components / 2.0 ** 18 / turn[span_k]
        taken = (real[0, 0] - cleaned_real[0, 0]) + 1j * (imag[0, 0] - cleaned_imag[0, 0])
        errors.append((taken - exact)[576:624])
    errors = np.concatenate(errors)
    assert np.sqrt(np.mean(np.abs(errors) ** 2) / 2) < 0.5
    assert max(np.abs(errors.real).max(), np.abs(errors.imag).max()) < 2


def test_core_interpolation_hits_the_levels():
    table = cleanup.tables()[3]
    for offset, level in ((-1280, 0), (-256, 4), (0, 5), (768, 8), (1280, 10)):
        edge = cleanup.Edge(0, cleanup.UPPER, 623, 8, offset, 48)
        assert np.array_equal(cleanup.core(edge), table[7, level])


# timing

def tap_queue(ranges):
    """Largest number of tap bins waiting for a two-clock engine, all four streams on the same taps."""
    order = (fft.bit_reverse(np.arange(N)) + 600) % N
    tap = np.zeros((len(ranges), N), dtype=bool)
    for i, pair in enumerate(ranges):
        for low, high in pair:
            tap[i] |= (order >= low) & (order <= high) & (order < 1200)
    queue = np.zeros(len(ranges), dtype=np.int64)
    busy = np.zeros(len(ranges), dtype=np.int64)
    worst = np.zeros(len(ranges), dtype=np.int64)
    for position in range(N):
        for _ in range(4):
            queue += tap[:, position]
            start = (busy == 0) & (queue > 0)
            queue -= start
            busy[start] = 2
            busy = np.maximum(busy - 1, 0)
            worst = np.maximum(worst, queue)
    return worst


def test_tap_queue_stays_short():
    ranges = [((a, a + 191), (b, b + 191)) for a in range(0, 1009, 12) for b in range(a + 192, 1009, 36)]
    assert tap_queue(ranges).max() <= 4


def test_tap_queue_check_sees_a_burst():
    # a one-clock engine budget cannot keep up with every used bin of four streams
    assert tap_queue([((0, 1199), (1200, 1200))]).max() > 8


def window_clocks(plan):
    """Span pass clocks of one unit: two per RE-edge pair, per antenna."""
    return sum(2 * 2 * min(cleanup.SPAN, edge.span) for edge in plan)


def test_window_worst_case_fits():
    frequency = cleanup.offsets(entries({0: 2000, 1: 2000}), -2000)
    wide = cleanup.edges(allocation({0: (10, 16), 1: (40, 30)}), frequency)
    assert window_clocks(wide) == 1536
    small = cleanup.offsets(entries({p: 2000 * (-1) ** p for p in range(5)}), 0)
    five = cleanup.edges(allocation({p: (p, 1) for p in range(5)}), small)
    assert max(window_clocks([e for e in five if e.path // 2 == unit]) for unit in range(3)) == 192
    # moments final by 36, H in 64 clocks, the span pass, then 32 clocks of drain and 4 of the turn
    assert 36 + 64 + window_clocks(wide) + 32 + 4 == 1672 <= 1918


def test_regression_vector():
    # values of this model for a fixed input, so that any change of its arithmetic shows up here first
    rng = np.random.default_rng(9)
    real, imag = leaking_bins([(40, 48), (52, 60)], -4000 / 15000, rng)
    users = allocation({0: (48, 4), 1: (32, 8), 3: (60, 12)})
    cleaned_real, cleaned_imag = cleanup.clean(None, users, real, imag, entries({0: 0, 1: 0, 3: 0}), -4000)
    k = [576, 577, 590, 599, 600, 610, 622, 623]
    assert list(cleaned_real[0, 0, k]) == [3, 10, -8, -5, -3, -6, 8, -7]
    assert list(cleaned_imag[0, 0, k]) == [-33, -17, 4, 3, 3, 5, 6, 2]
    weights = np.arange(1, 49)
    assert int(weights @ cleaned_real[0, 0, 576:624]) == CHECKSUM[0]
    assert int(weights @ cleaned_imag[0, 0, 576:624]) == CHECKSUM[1]
