import math

import numpy as np
import pytest

from dfcmodel.fixed import nco, schedule
from dfcmodel.fixed.receiver import SAMPLE_RATE

EDGE_ENTRIES = [(0, 0, 0), (0xFFFFFFFF, (1 << 40) - 1, 0xFFFF), (0x80000000, 1 << 39, 0x8000),
                (0x12345678, (1 << 39) - 1, 0x7FFF), (1, 1, 1)]


def exact_phase(entry):
    """D_n / 2^48 in turns with Python integers, following the recursion directly."""
    phase, frequency, rate = entry
    frequency = nco.sign_extend(frequency, 40)
    rate = nco.sign_extend(rate, 16)
    doppler, step, values = phase << 16, frequency, []
    for _ in range(nco.BODY):
        values.append(doppler)
        doppler = (doppler + step) % (1 << 48)
        step += rate
    return np.array(values, dtype=np.float64) / 2 ** 48


def random_entries(count, seed):
    rng = np.random.default_rng(seed)
    return [(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 40)), int(rng.integers(0, 1 << 16)))
            for _ in range(count)]


@pytest.mark.parametrize("entry", EDGE_ENTRIES + random_entries(12, 5))
def test_closed_form_matches_loop(entry):
    assert np.array_equal(schedule.phase_indices_closed(entry), nco.phase_indices(*entry))


def test_closed_form_batch_shape():
    entries = np.array(random_entries(6, 9)).reshape(2, 3, 3)
    indices = schedule.phase_indices_closed(entries)
    assert indices.shape == (2, 3, nco.BODY)
    assert np.array_equal(indices[1, 2], nco.phase_indices(*entries[1, 2]))


def test_derotator_error_bound():
    # phase truncation gives at most pi/4096 rad, table and output rounding add
    # 3e-5 |x| and 0.71 LSB
    rng = np.random.default_rng(7)
    phase_errors = []
    for entry in random_entries(40, 11):
        x_real = rng.integers(-32768, 32768, nco.BODY)
        x_imag = rng.integers(-32768, 32768, nco.BODY)
        y_real, y_imag = nco.derotate(x_real, x_imag, nco.phase_indices(*entry))
        turns = exact_phase(entry) + np.arange(nco.BODY) / 4096
        ideal = 2 * (x_real + 1j * x_imag) * np.exp(-2j * np.pi * turns)
        error = np.abs(y_real + 1j * y_imag - ideal)
        magnitude = np.abs(x_real + 1j * x_imag)
        assert np.all(error <= magnitude * (math.pi / 2048 + 3e-5) + 0.71)
        large = magnitude > 16384
        phase_errors.append(np.angle((y_real + 1j * y_imag)[large] / ideal[large]))
    assert abs(np.mean(np.concatenate(phase_errors))) < 1e-5


def test_derotator_range():
    index = np.arange(4096)
    for corner in (-32768, 32767):
        y_real, y_imag = nco.derotate(np.full(4096, corner), np.full(4096, corner), index)
        assert np.max(np.abs(y_real)) <= 92682 and np.max(np.abs(y_imag)) <= 92682


@pytest.mark.parametrize("offset, rate", [(1000.0, 0.0), (-2000.0, 5000.0), (1834.5, -5000.0), (0.0, 1.0)])
def test_host_entry_follows_doppler(offset, rate):
    # one body of 2048 samples at any point of a 10 ms case
    for body_sample in (160, 153_760, 307_040):
        entry = schedule.entry_for(offset, rate, body_sample)
        t = (body_sample + np.arange(nco.BODY)) / SAMPLE_RATE
        wanted = offset * t + 0.5 * rate * t * t
        error = np.mod(exact_phase(entry) - wanted + 0.5, 1.0) - 0.5
        assert np.max(np.abs(error)) < 2e-6


def test_entry_words_and_packing():
    entry = (0x89ABCDEF, 0xF0_1234_5678, 0xFA11)
    assert schedule.entry_words(entry) == [0x89ABCDEF, 0x12345678, 0xFA1100F0]
    assert schedule.pack_entry(entry) == (0xFA11 << 72) | (0xF012345678 << 32) | 0x89ABCDEF


def test_rate_outside_field_is_refused():
    with pytest.raises(ValueError):
        schedule.entry_for(0.0, 200_000.0, 0)


def filled_table(symbol, word=0x1234):
    table = nco.ScheduleTable()
    for path in range(8):
        table.clock(write=(path, symbol, word + path))
    return table


def test_schedule_clear_one_clock_before_a_take_up_reads_zero():
    table = filled_table(6)
    assert [table.read(p, 6) for p in range(6)] == [0x1234, 0x1235, 0x1236, 0x1237, 0x1238, 0]
    table.clock(clear=True)
    assert [table.read(p, 6) for p in range(6)] == [0] * 6


def test_schedule_clear_on_the_clock_of_a_take_up_comes_after_the_read():
    table = filled_table(6)
    assert table.read(3, 6) == 0x1237     # the take-up on the clock of the clear
    table.clock(clear=True)
    assert table.read(3, 6) == 0          # one clock later
    table.clock()
    assert table.read(3, 6) == 0          # and until the entry is written again
    table.clock(write=(3, 6, 0x99))
    assert table.read(3, 6) == 0x99 and table.read(2, 6) == 0


def test_schedule_write_on_the_clock_of_a_clear_is_cleared_with_it():
    table = filled_table(6)
    table.clock(write=(1, 7, 0x55), clear=True)
    assert table.read(1, 7) == 0
    table.clock(write=(1, 7, 0x56))
    assert table.read(1, 7) == 0x56


def test_schedule_reset_drops_a_write_but_not_a_clear():
    table = filled_table(6)
    table.clock(write=(0, 8, 0x77), rst=True)
    assert table.read(0, 8) == 0 and table.read(0, 6) == 0x1234
    table.clock(clear=True, rst=True)
    assert table.read(0, 6) == 0
