"""Split of the discriminator's branch errors into gain, self-term, timing and noise parts."""

import argparse
import itertools

import numpy as np

from .. import scenario
from ..fixed import estimator, loop
from . import common, discriminator_sweep as sweep

SNRS_DB = (20.0, 10.0)
NOISE_DRAWS = 64
FAILING = [(6, 2, 1, shift) for shift in (0, 1, 6, 7)] + [(6, 27, 1, shift) for shift in (0, 5, 6, 11)]
ROOM_HZ = 1000


def readings(reference, real, imag, corrected):
    values = []
    for r, i in zip(real, imag):
        result = estimator.estimate(r, i, reference)
        slope = loop.timing_slope(result) if corrected else 0
        reading = loop.discriminator_reading(result.numerator, result.denominator, slope, result.timing)
        values.append(0.0 if reading is None else reading / 65536 * 2000)
    return np.array(values)


def split_one(item):
    """Gain, self-term, timing and noise parts of one reference, plain and corrected."""
    prb_count, group, number, shift, codes = item
    first = (100 - prb_count) // 2
    sequence = scenario.dmrs_sequence(prb_count, group, number, shift, codes)
    offsets = sweep.OFFSETS_HZ
    timings = (-0.5, 0.0, 0.5)
    real, imag, cases = sweep.received_bins(sequence, first, offsets, timings)
    rng = np.random.default_rng([prb_count, group + 1, number, shift])
    clean_real, clean_imag, _ = sweep.received_bins(sequence, first, (0,), (0.0,))
    noise = {}
    outcome = {}
    for corrected in (False, True):
        reference = estimator.build_reference(first, prb_count, group, number, shift, codes,
                                              half_slope_gain=corrected)
        values = dict(zip(cases, readings(reference, real, imag, corrected)))
        self_term = values[(0, 0.0)]
        gain = max(abs(values[(f, 0.0)] - f - self_term) for f in offsets)
        timing = max(abs(values[(f, t)] - values[(f, 0.0)]) for f in offsets for t in timings)
        wrong = sum(1 for (f, t), v in values.items() if sweep.branch_is_wrong(int(round(v / 2000 * 65536)), f))
        spread = []
        for snr_db in SNRS_DB:
            sigma = sweep.BIN_LEVEL / np.sqrt(2 * 10 ** (snr_db / 10))
            draws_real = np.round(clean_real[0] + rng.normal(0, sigma, (NOISE_DRAWS,) + clean_real[0].shape))
            draws_imag = np.round(clean_imag[0] + rng.normal(0, sigma, (NOISE_DRAWS,) + clean_imag[0].shape))
            spread.append(float(np.std(readings(reference, draws_real.astype(np.int64),
                                                draws_imag.astype(np.int64), corrected))))
        ends = tuple(values[(0, t)] - self_term for t in (-0.5, 0.5))
        outcome[corrected] = (abs(self_term), gain, timing, spread, wrong, ends)
    return prb_count, group, number, shift, outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--codes", type=int, default=100, help="random phase-code sequences per 1 and 2 PRBs")
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()

    items = [(c, g, v, sh, None) for c, g, v, sh in FAILING]
    for prb_count in (1, 2):
        rng = np.random.default_rng([5, prb_count])
        items += [(prb_count, -1, 0, index % 12, rng.integers(0, 4, 12 * prb_count)) for index in range(args.codes)]
    items += [(c, g, 0, sh, None) for c, g, sh in itertools.product((3, 10, 25), (0, 2, 15), (0, 7))]
    results = common.parallel_map(split_one, items)

    classes = [("6 PRBs, the eight failing references", lambda r: r[0] == 6),
               ("1 PRB, random phase codes", lambda r: r[0] == 1),
               ("2 PRBs, random phase codes", lambda r: r[0] == 2),
               ("3, 10, 25 PRBs, groups 0, 2, 15", lambda r: r[0] in (3, 10, 25))]
    rows = []
    for corrected in (False, True):
        for name, rule in classes:
            chosen = [r[4][corrected] for r in results if rule(r)]
            rows.append(("slope removed" if corrected else "plain", name, len(chosen),
                         f"{max(c[0] for c in chosen):.0f}", f"{max(c[1] for c in chosen):.0f}",
                         f"{max(c[2] for c in chosen):.0f}", f"{max(c[3][0] for c in chosen):.0f}",
                         f"{max(c[3][1] for c in chosen):.0f}", sum(c[4] for c in chosen)))
    header = ["discriminator", "references", "count", "self term (Hz)", "gain error (Hz)", "timing, ±0.5 µs (Hz)",
              "noise σ, 20 dB (Hz)", "noise σ, 10 dB (Hz)", "wrong branches"]
    summary = common.table(header, rows)
    print(summary)
    per_reference = common.table(
        ["PRBs", "group", "v", "n_cs", "bias at 0 Hz, -0.5 µs (Hz)", "bias at 0 Hz, +0.5 µs (Hz)",
         "gain error (Hz)", "wrong, plain", "wrong, slope removed"],
        [(r[0], r[1], r[2], r[3], f"{r[4][False][5][0]:.0f}", f"{r[4][False][5][1]:.0f}",
          f"{r[4][False][1]:.0f}", r[4][False][4], r[4][True][4]) for r in results if r[0] == 6])
    print(per_reference)
    if args.no_record:
        return
    text = f"""
Each reference goes through the fixed-point estimator with noise-free bins
made as in the discriminator sweep, at the offsets
{', '.join(str(f) for f in sweep.OFFSETS_HZ)} Hz and timing errors of -0.5, 0 and 0.5 µs. The
error of a reading is split into three parts. The self-term part is the
reading at 0 Hz and zero timing, which the flat self-term subtraction should
make zero. The gain part is the largest error at zero timing once the
self-term part is taken away, which is how far γ misses the reference's true
gain. The timing part is the largest change of a reading between zero timing
and ±0.5 µs at the same offset. The noise columns give the standard
deviation of one reading at 0 Hz over {NOISE_DRAWS} noise draws, with the SNR taken per RE
and antenna. A column gives the largest value over the references of its
row, and the branch choice has {ROOM_HZ} Hz of room. The 1- and 2-PRB rows use
{args.codes} random phase-code sequences each. The plain discriminator is
𝒩/𝓜 with the γ of the reference alone (the design before the second
attempt), and the slope-removed one is the second attempt of the record
*Discriminator, second attempt*.

{summary}

The eight 6-PRB references that failed in the discriminator sweep, plain
discriminator:

{per_reference}

Timing slope. The wrong branches of the plain discriminator come from the
timing part. On the eight 6-PRB references it is about 1.25 kHz at 0.5 µs,
of opposite sign at -0.5 and +0.5 µs, while their gain error is under
50 Hz and their self-term part under 5 Hz. Groups 2 and 27 have roots near
3N/31 and its mirror, so the phase pattern that an offset puts on the
subcarriers repeats about every 10 subcarriers, close to one PRB, and within
a PRB it looks like a timing slope. Why only v = 1 on 6 PRBs crosses the
1 kHz was not worked out. On the random phase
codes the timing part reaches 1.66 kHz on 1 PRB and about 1 kHz on 2 PRBs,
and there it adds to a larger gain error.

Self-term subtraction. The flat self term leaves under 10 Hz at zero timing
in every row, so the subtraction itself is not a cause. Its limit is that
it is flat, which is the timing slope above.

PRB count. In the full sweep of the plain discriminator the wrong branches
were 214 on 1 PRB, 13 on 2 PRBs, none on 3 to 5, 48 on 6 PRBs (the eight
references) and none from 7 PRBs on (run on a9df343 with
``--sizes 1,3`` and ``--sizes 2,3``). Fewer PRBs leave fewer subcarriers to
average the timing term and a larger gain error, so the small allocations
are worst.

Noise. One reading at 10 dB has a standard deviation of about 1 kHz on
1 PRB and about 0.2 to 0.5 kHz from 2 PRBs. The sweep is noise-free, so noise
causes none of its wrong branches. In the loop the branch comes from the
average A, which holds about seven readings, and a pair must agree three
times in a row before lock. The lock runs carry the noise (records *Lock
time* and *Lock time of 1- and 2-PRB allocations*).

With the slope removed the timing part falls to at most 213 Hz on 1 PRB and
132 Hz elsewhere, and no reading of this set picks a wrong branch. The gain
part of the short ZC references rises a little (137 to 204 Hz on 3, 10 and
25 PRBs), because an offset adds a small slope to *P* there, which the
correction takes for timing.
"""
    common.write_record("discriminator_causes", "Discriminator causes", text)


if __name__ == "__main__":
    main()
