import numpy as np

from dfcmodel import pipeline
from dfcmodel.fixed import fft, nco, schedule, window

N = 2048
MASK = (1 << 48) - 1


def test_ramp_words():
    ramp = window.ramp()
    assert ramp.size == 64 and ramp[0] == 20 and ramp[-1] == 131052
    assert np.all(np.diff(ramp) > 0)
    assert np.all(np.abs(ramp + ramp[::-1] - (1 << 17)) <= 1)


def test_cyclic_block_is_unchanged():
    rng = np.random.default_rng(11)
    body = rng.integers(-90000, 90000, (3, N))
    assert np.array_equal(window.fold(body, body[:, -64:]), body)


def folded_tone_error(frequency, reference):
    """Largest error of the folded bins of one tone against a kernel, in units of the tone's amplitude."""
    n = np.arange(-64, N)
    tone = 20000 * np.exp(2j * np.pi * frequency * n / N)
    real, imag = np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)
    folded = window.fold(real[64:], real[:64]) + 1j * window.fold(imag[64:], imag[:64])
    bins = np.fft.fft(folded) / N / 20000
    k = np.arange(N)
    return np.max(np.abs(bins - reference(frequency - k)))


def dirichlet(x):
    return np.exp(1j * np.pi * x * (N - 1) / N) * np.sin(np.pi * x) / (N * np.sin(np.pi * x / N))


def test_fold_follows_the_design_kernel():
    for frequency in (10.27, 300.4, -5.73):
        assert folded_tone_error(frequency, window.kernel) < 1e-4


def test_kernel_check_sees_the_plain_window():
    # the plain FFT window's kernel is 0.02 away from the folded bins of the same tone
    assert folded_tone_error(10.27, dirichlet) > 1e-3


def stepped_indices(entry, start_phase, start_frequency):
    """Phase indices of samples -64 to 2047 from an accumulator loaded at sample -64."""
    phase, frequency = start_phase & MASK, start_frequency & MASK
    rate = nco.sign_extend(entry[2], 16) & MASK
    result = []
    for n in range(-64, N):
        result.append(((phase >> 36) + n) & 4095)
        phase = (phase + frequency) & MASK
        frequency = (frequency + rate) & MASK
    return np.array(result)


def accumulator_load(entry):
    phase = (entry[0] & 0xFFFFFFFF) << 16
    frequency = nco.sign_extend(entry[1], 40)
    rate = nco.sign_extend(entry[2], 16)
    return phase - 64 * frequency + 2080 * rate, frequency - 64 * rate


def test_prefix_continues_the_body_phase():
    entries = [schedule.entry_for(f, r, s) for f, r, s in ((1850.0, 5000.0, 123456), (-2000.0, -5000.0, 9000),
                                                           (3.0, 0.0, 0))]
    for entry in entries:
        closed = np.concatenate([window.prefix_indices(entry), schedule.phase_indices_closed(entry)])
        assert np.array_equal(closed, stepped_indices(entry, *accumulator_load(entry)))


def test_prefix_check_sees_a_wrong_load():
    entry = schedule.entry_for(1850.0, 5000.0, 123456)
    closed = np.concatenate([window.prefix_indices(entry), schedule.phase_indices_closed(entry)])
    phase, _ = accumulator_load(entry)
    assert not np.array_equal(closed, stepped_indices(entry, phase, nco.sign_extend(entry[1], 40)))


def test_only_tracked_paths_are_folded():
    rng = np.random.default_rng(12)
    samples = rng.integers(-4000, 4000, (3000, 4)).astype(np.int16)
    block = samples[500:500 + N].astype(np.int64)
    record = {"first_line": 500, "real": block[:, 0::2].T, "imag": block[:, 1::2].T}
    entries = np.zeros((1, 6, 3), dtype=np.int64)
    folded_real, folded_imag = pipeline._datapath([record], entries, samples)

    # the prefix is not the body's tail, so the tracked paths differ from the plain FFT and path 5 does not
    plain_real, plain_imag = fft.fft2048(*nco.derotate(record["real"], record["imag"],
                                                       schedule.phase_indices_closed(entries[0, 5])))
    used = pipeline.scen.BIN_OF_SUBCARRIER
    assert np.array_equal(folded_real[0, 5], plain_real[:, used])
    assert np.array_equal(folded_imag[0, 5], plain_imag[:, used])
    assert not np.array_equal(folded_real[0, 0], plain_real[:, used])
