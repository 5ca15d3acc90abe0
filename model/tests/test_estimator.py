import numpy as np
import pytest

from dfcmodel import scenario
from dfcmodel.fixed import estimator, loop

N = 2048
LEVEL = 2675.0

# A reference element is its ideal value times 127 with two phase roundings
# (half a 1/1,024 turn for the base sequence, a third for the cyclic shift)
# and each part rounded to an integer
ELEMENT_BOUND = 127 * 2 * np.pi * (1 / 2 + 1 / 3) / 1024 + 0.71


def shifted_bins(sequence, first_prb, offset_hz=0.0, timing_us=0.0, level=LEVEL):
    count = len(sequence)
    k = 12 * first_prb + np.arange(count)
    grid = np.zeros(N, dtype=complex)
    grid[scenario.BIN_OF_SUBCARRIER[k]] = sequence * np.exp(-2j * np.pi * (k - 600) * 15e3 * timing_us * 1e-6)
    n = np.arange(N)
    bins = np.fft.fft(np.fft.ifft(grid) * np.exp(2j * np.pi * offset_hz / 15e3 * n / N))[scenario.BIN_OF_SUBCARRIER]
    both = np.stack([bins, bins * np.exp(0.7j)]) * level
    return np.round(both.real).astype(np.int64), np.round(both.imag).astype(np.int64)


def noisy_bins(rng, first_prb, count, level=LEVEL):
    real = np.zeros((2, 1200), dtype=np.int64)
    imag = np.zeros((2, 1200), dtype=np.int64)
    span = slice(12 * first_prb, 12 * (first_prb + count))
    real[:, span] = rng.integers(-131072, 131072, (2, 12 * count))
    imag[:, span] = rng.integers(-131072, 131072, (2, 12 * count))
    return real, imag


def element_error(reference, ideal):
    quantized = reference.x_real + 1j * reference.x_imag
    return np.max(np.abs(quantized - estimator.AMPLITUDE * ideal))


def check_sums(reference, ideal, real, imag):
    """Fixed-point Z and R- - R+ against floating-point sums over the ideal reference."""
    (zr, zi), (dr, di) = estimator.accumulate(real, imag, reference)
    span = reference.subcarriers
    y = (real + 1j * imag)[:, span].astype(complex)
    x = estimator.AMPLITUDE * ideal
    before = np.concatenate([[0], x[:-1]])
    after = np.concatenate([x[1:], [0]])
    count = reference.prb_count

    def per_prb(values):
        return values.reshape(2, count, 12).sum(axis=2)

    z_float = per_prb(y * np.conj(x))
    plus = per_prb(y * np.conj(before))
    minus = per_prb(y * np.conj(after))
    bound = per_prb(np.abs(y)) * ELEMENT_BOUND
    assert np.all(np.abs((zr + 1j * zi) - z_float) <= bound)
    assert np.all(np.abs((dr + 1j * di) - (minus - plus)) <= 2 * bound)


@pytest.mark.parametrize("prb_count", [3, 4, 6, 25, 100])
def test_reference_is_the_quantized_dmrs(prb_count):
    for group in range(30):
        for number in ((0, 1) if prb_count >= 6 else (0,)):
            shift = (group * 5) % 12
            reference = estimator.build_reference(0, prb_count, group, number, shift)
            ideal = scenario.dmrs_sequence(prb_count, group, number, shift)
            assert element_error(reference, ideal) < ELEMENT_BOUND


def test_phase_code_reference():
    rng = np.random.default_rng(4)
    for prb_count in (1, 2):
        for _ in range(50):
            codes = rng.integers(0, 4, 12 * prb_count)
            shift = int(rng.integers(12))
            reference = estimator.build_reference(10, prb_count, 0, 0, shift, codes)
            ideal = scenario.dmrs_sequence(prb_count, 0, 0, shift, codes)
            assert element_error(reference, ideal) < ELEMENT_BOUND


def test_reference_check_fails_on_a_wrong_shift():
    reference = estimator.build_reference(0, 10, 7, 0, 3)
    ideal = scenario.dmrs_sequence(10, 7, 0, 4)
    assert element_error(reference, ideal) > ELEMENT_BOUND


def test_zc_length_and_root():
    assert estimator.ZC_LENGTHS[3] == 31
    assert estimator.ZC_LENGTHS[4] == 47
    assert estimator.ZC_LENGTHS[100] == 1193
    for count in range(3, 101):
        length = estimator.ZC_LENGTHS[count]
        assert all(length % d for d in range(2, int(length ** 0.5) + 1))
        assert not any(all(p % d for d in range(2, int(p ** 0.5) + 1)) for p in range(length + 1, 12 * count))
        for group in range(30):
            for number in (0, 1):
                assert estimator.zc_root(length, group, number) == scenario.zc_root(length, group, number)


@pytest.mark.parametrize("prb_count,group,number,shift", [(1, 0, 0, 5), (3, 0, 0, 1), (10, 12, 1, 7),
                                                          (50, 29, 0, 0)])
def test_sums_against_floating_point(prb_count, group, number, shift):
    rng = np.random.default_rng(prb_count)
    codes = rng.integers(0, 4, 12 * prb_count) if prb_count < 3 else None
    reference = estimator.build_reference(20, prb_count, group, number, shift, codes)
    ideal = scenario.dmrs_sequence(prb_count, group, number, shift, codes)
    for offset in (0.0, 1800.0):
        real, imag = shifted_bins(ideal, 20, offset, 0.3)
        check_sums(reference, ideal, real, imag)
    check_sums(reference, ideal, *noisy_bins(rng, 20, prb_count))


def test_sum_check_fails_on_a_wrong_reference():
    ideal = scenario.dmrs_sequence(10, 12, 0, 7)
    wrong = estimator.build_reference(20, 10, 12, 0, 8)
    real, imag = shifted_bins(ideal, 20)
    with pytest.raises(AssertionError):
        check_sums(wrong, ideal, real, imag)


def test_leakage_sum_is_the_difference_of_r_minus_and_r_plus():
    rng = np.random.default_rng(9)
    reference = estimator.build_reference(30, 8, 5, 1, 2)
    real, imag = noisy_bins(rng, 30, 8)
    _, (dr, di) = estimator.accumulate(real, imag, reference)
    xr, xi = reference.x_real, reference.x_imag
    span = reference.subcarriers
    yr, yi = real[:, span], imag[:, span]

    def correlate(ar, ai):
        return ((yr * ar + yi * ai).reshape(2, 8, 12).sum(2), (yi * ar - yr * ai).reshape(2, 8, 12).sum(2))

    zero = np.zeros(1, dtype=np.int64)
    plus = correlate(np.concatenate([zero, xr[:-1]]), np.concatenate([zero, xi[:-1]]))
    minus = correlate(np.concatenate([xr[1:], zero]), np.concatenate([xi[1:], zero]))
    assert np.array_equal(dr, minus[0] - plus[0])
    assert np.array_equal(di, minus[1] - plus[1])


def test_sum_widths_at_full_scale():
    reference = estimator.build_reference(0, 1, 0, 0, 0, [3] * 12)
    real = np.full((2, 1200), -131072, dtype=np.int64)
    imag = np.full((2, 1200), -131072, dtype=np.int64)
    (zr, zi), (dr, di) = estimator.accumulate(real, imag, reference)
    assert np.max(np.abs(np.concatenate([zr, zi]))) < 1 << 29
    assert np.max(np.abs(np.concatenate([dr, di]))) < 1 << 30
    assert np.max(np.abs(estimator.store(zr))) < 1 << 17


def test_store_rounds_half_up_and_saturates():
    assert list(estimator.store([2047, 2048, -2048, -2049, 4095])) == [0, 1, 0, -1, 1]
    assert estimator.store([1 << 30])[0] == (1 << 17) - 1
    assert estimator.store([-(1 << 30)])[0] == -(1 << 17)


def reading_hz(prb_count, group, number, shift, offset_hz, timing_us=0.0):
    reference = estimator.build_reference(20, prb_count, group, number, shift)
    ideal = scenario.dmrs_sequence(prb_count, group, number, shift)
    result = estimator.estimate(*shifted_bins(ideal, 20, offset_hz, timing_us), reference)
    return loop.discriminator_reading(result.numerator, result.denominator) / 65536 * 2000


@pytest.mark.parametrize("prb_count,group", [(3, 5), (10, 14), (25, 0), (50, 29), (4, 0)])
def test_discriminator_reads_the_offset(prb_count, group):
    for offset in (-2000, -1000, 1000, 2000):
        assert abs(reading_hz(prb_count, group, 0, 0, offset) - offset) < 0.15 * abs(offset)


def test_slow_group_needs_the_gain_correction():
    # group 0 on 25 PRBs: a plain gain of 2 reads +2 kHz as about 0.75 kHz
    reference = estimator.build_reference(20, 25, 0, 0, 0)
    ideal = scenario.dmrs_sequence(25, 0, 0, 0)
    result = estimator.estimate(*shifted_bins(ideal, 20, 2000.0), reference)
    m = result.z_real.astype(np.int64) ** 2 + result.z_imag.astype(np.int64) ** 2
    plain = result.numerator / np.sum(2 * 4096 * m) * 15e3
    corrected = result.numerator / result.denominator * 15e3
    assert plain < 1000
    assert abs(corrected - 2000) < 200


def uneven_reading(reference, ideal, prb_count):
    profile = np.repeat(np.linspace(1.6, 0.3, prb_count), 12)
    result = estimator.estimate(*shifted_bins(ideal * profile, 20), reference)
    return loop.discriminator_reading(result.numerator, result.denominator) / 65536 * 2000


def test_self_term_removed_on_uneven_prbs():
    for group, shift in ((0, 0), (0, 7), (5, 2), (17, 9)):
        reference = estimator.build_reference(20, 4, group, 0, shift)
        assert abs(uneven_reading(reference, scenario.dmrs_sequence(4, group, 0, shift), 4)) < 50


def test_self_term_check_fails_without_sigma():
    reference = estimator.build_reference(20, 4, 0, 0, 0)
    broken = estimator.Reference(**{**reference.__dict__, "sigma": np.zeros_like(reference.sigma)})
    assert abs(uneven_reading(broken, scenario.dmrs_sequence(4, 0, 0, 0), 4)) > 400


@pytest.mark.parametrize("prb_count,group,number,shift", [(6, 0, 0, 0), (9, 0, 0, 4), (15, 0, 1, 0), (3, 0, 0, 5),
                                                          (10, 0, 1, 7), (12, 29, 0, 3), (8, 0, 1, 10)])
def test_gain_holds_on_slowly_turning_sequences(prb_count, group, number, shift):
    # slowly turning references on which a nearest-neighbour gain misreads the offset
    for offset in (-2000, 2000):
        assert abs(reading_hz(prb_count, group, number, shift, offset) - offset) < 0.15 * 2000


def test_branch_right_for_a_slowly_turning_four_prb_reference():
    # 4 PRBs of group 0, v = 0, n_cs = 0 at +1.75 kHz: with a gain of
    # 1 - |a|^2 the reading came out at 0.58 kHz and took the branch 2 kHz off
    from dfcmodel.studies import discriminator_sweep as sweep

    first, count = 10, 4
    reference = estimator.build_reference(first, count, 0, 0, 0, None)
    sequence = scenario.dmrs_sequence(count, 0, 0, 0, None)
    offsets = (-1750, 1750, -2000, 2000)
    real, imag, cases = sweep.received_bins(sequence, first, offsets, (0.0,))
    for i, (offset, _) in enumerate(cases):
        result = estimator.estimate(real[i], imag[i], reference)
        reading = loop.discriminator_reading(result.numerator, result.denominator)
        assert not sweep.branch_is_wrong(reading, offset), (offset, reading / 65536 * 2000)


def test_branch_check_fails_on_a_gain_of_one_minus_a_squared():
    from dfcmodel.studies import discriminator_sweep as sweep

    assert sweep.branch_is_wrong(int(0.575 / 2 * 65536), 1750)


def corrected_hz(reference, real, imag, corrected=True):
    result = estimator.estimate(real, imag, reference)
    slope = loop.timing_slope(result) if corrected else 0
    return loop.discriminator_reading(result.numerator, result.denominator, slope, result.timing) / 65536 * 2000


# the references whose timing bias took the branch 2 kHz off
CHIRP_LIKE = [(6, 2, 1, 0), (6, 2, 1, 7), (6, 27, 1, 5), (6, 27, 1, 11)]


@pytest.mark.parametrize("prb_count,group,number,shift", CHIRP_LIKE)
def test_timing_slope_removed_on_chirp_like_references(prb_count, group, number, shift):
    from dfcmodel.studies import discriminator_sweep as sweep

    reference = estimator.build_reference(47, prb_count, group, number, shift)
    sequence = scenario.dmrs_sequence(prb_count, group, number, shift)
    real, imag, cases = sweep.received_bins(sequence, 47, (-2000, 0, 2000), (-0.5, 0.5))
    for i, (offset, timing) in enumerate(cases):
        assert abs(corrected_hz(reference, real[i], imag[i]) - offset) < 500, (offset, timing)


def test_timing_check_fails_without_the_slope():
    from dfcmodel.studies import discriminator_sweep as sweep

    prb_count, group, number, shift = CHIRP_LIKE[0]
    reference = estimator.build_reference(47, prb_count, group, number, shift)
    sequence = scenario.dmrs_sequence(prb_count, group, number, shift)
    real, imag, _ = sweep.received_bins(sequence, 47, (0,), (-0.5,))
    assert abs(corrected_hz(reference, real[0], imag[0], corrected=False)) > 1000


def single_prb_errors(half_slope_gain, corrected, count=40):
    from dfcmodel.studies import discriminator_sweep as sweep

    rng = np.random.default_rng(31)
    errors = []
    for _ in range(count):
        codes = rng.integers(0, 4, 12)
        shift = int(rng.integers(12))
        reference = estimator.build_reference(47, 1, 0, 0, shift, codes, half_slope_gain)
        sequence = scenario.dmrs_sequence(1, 0, 0, shift, codes)
        real, imag, cases = sweep.received_bins(sequence, 47, (-2000, 0, 2000), (-0.5, 0.5))
        errors += [corrected_hz(reference, real[i], imag[i], corrected) - offset
                   for i, (offset, _) in enumerate(cases)]
    return np.abs(errors)


def test_single_prb_takes_the_slope_from_its_halves():
    assert np.max(single_prb_errors(True, True)) < 900


def test_single_prb_check_fails_on_the_plain_discriminator():
    assert np.max(single_prb_errors(False, False)) > 1000


def test_timing_coefficient_and_slope_sum():
    rng = np.random.default_rng(12)
    reference = estimator.build_reference(30, 5, 9, 0, 4)
    x = reference.x_real + 1j * reference.x_imag
    dx = reference.dx_real + 1j * reference.dx_imag
    weight = np.tile(2 * np.arange(12) - 11, 5)
    ideal = 2 ** 11 * np.imag((weight * x * np.conj(dx)).reshape(5, 12).sum(1)) / estimator.NOMINAL_ENERGY
    assert np.max(np.abs(reference.tau - ideal)) <= 1

    real, imag = noisy_bins(rng, 30, 5)
    result = estimator.estimate(real, imag, reference)
    z = result.z_real + 1j * result.z_imag.astype(float)
    slope = np.sum(z[:, 1:] * np.conj(z[:, :-1]))
    assert (result.slope_real, result.slope_imag) == (round(slope.real), round(slope.imag))
    m = result.z_real.astype(np.int64) ** 2 + result.z_imag.astype(np.int64) ** 2
    assert result.timing == int(np.sum(reference.tau[None, :] * m))


def test_single_prb_slope_is_between_its_halves():
    rng = np.random.default_rng(13)
    codes = rng.integers(0, 4, 12)
    reference = estimator.build_reference(30, 1, 0, 0, 3, codes)
    real, imag = noisy_bins(rng, 30, 1)
    result = estimator.estimate(real, imag, reference)
    yr, yi = real[:, 360:372], imag[:, 360:372]
    xr, xi = reference.x_real, reference.x_imag

    def rounded(part):
        zr = (yr[:, part] * xr[part] + yi[:, part] * xi[part]).sum(1)
        zi = (yi[:, part] * xr[part] - yr[:, part] * xi[part]).sum(1)
        return ((zr + 2048) >> 12) + 1j * ((zi + 2048) >> 12)

    slope = np.sum(rounded(slice(6, 12)) * np.conj(rounded(slice(0, 6))))
    assert (result.slope_real, result.slope_imag) == (int(slope.real), int(slope.imag))


def test_skew_and_kappa_fit_their_widths_for_any_phase_code():
    assert estimator.SKEW_LIMIT == 4300560
    assert (estimator.SKEW_LIMIT * estimator.KAPPA_SCALE + (1 << 23)) >> 24 < 1 << 17
    rng = np.random.default_rng(23)
    codes = [rng.integers(0, 4, 12) for _ in range(4000)]
    codes += [np.array([0, 2] * 6), np.array([0, 0, 2, 2] * 3), np.array([0, 1, 2, 3] * 3),
              np.array([0] * 6 + [2] * 6), np.array([0, 1] * 3 + [2, 3] * 3)]
    for code in codes:
        for shift in range(0, 12, 5):
            estimator.build_reference(0, 1, 0, shift=shift, phases=code)


def test_skew_check_fails_on_a_tight_limit(monkeypatch):
    monkeypatch.setattr(estimator, "SKEW_LIMIT", 1000)
    with pytest.raises(AssertionError):
        estimator.build_reference(0, 1, 0, shift=5, phases=np.array([2, 0, 2, 3, 1, 3, 2, 1, 0, 3, 2, 1]))
