"""Discriminator reading of a single PRB whose two halves differ in energy, with and without the weak slope gate."""

import argparse
import itertools
import textwrap

import numpy as np

from .. import scenario
from ..fixed import estimator, loop
from . import common, discriminator_sweep as sweep

RATIOS_DB = (0, -3, -6, -9, -12, -15, -20, -30, None)
SNRS_DB = (None, 20.0, 10.0)
OFFSETS_HZ = sweep.OFFSETS_HZ
TIMING_US = (-0.5, -0.25, 0.0, 0.25, 0.5)
FIRST_PRB = 49


def received_bins(sequence, first_prb, offsets_hz, timing_us, half, gain):
    """Noise-free bins as in the discriminator sweep, with one half of every PRB scaled by gain."""
    count = len(sequence)
    k = 12 * first_prb + np.arange(count)
    frequency = (k - 600 + 0.5) * 15e3
    faded = (np.arange(count) % 12 < 6) if half == "lower" else (np.arange(count) % 12 >= 6)
    channel = np.where(faded, gain, 1.0)
    cases = list(itertools.product(offsets_hz, timing_us))
    grid = np.zeros((len(cases), sweep.N), dtype=complex)
    for i, (_, tau) in enumerate(cases):
        grid[i, scenario.BIN_OF_SUBCARRIER[k]] = channel * sequence * np.exp(-2j * np.pi * frequency * tau * 1e-6)
    time = np.fft.ifft(grid, axis=1)
    n = np.arange(sweep.N)
    ramp = np.exp(2j * np.pi * np.array([f for f, _ in cases])[:, None] / 15e3 * n / sweep.N)
    bins = np.fft.fft(time * ramp, axis=1)[:, scenario.BIN_OF_SUBCARRIER]
    return np.stack([bins, bins * np.exp(1j)], axis=1) * sweep.BIN_LEVEL, cases


def quantise(bins):
    return np.round(bins.real).astype(np.int64), np.round(bins.imag).astype(np.int64)


def sweep_code(item):
    """(ratio, snr, half, offset, tau) and the error and wrong branch before, after and with ϑ = 0, of one code."""
    index, codes, shift, seed = item
    reference = estimator.build_reference(FIRST_PRB, 1, 0, 0, shift, codes)
    sequence = scenario.dmrs_sequence(1, 0, 0, shift, codes)
    rng = np.random.default_rng([seed, index])
    rows = []
    for ratio, half in itertools.product(RATIOS_DB, ("lower", "upper")):
        gain = 0.0 if ratio is None else 10 ** (ratio / 20)
        clean, cases = received_bins(sequence, FIRST_PRB, OFFSETS_HZ, TIMING_US, half, gain)
        for snr_db in SNRS_DB:
            noisy = clean
            if snr_db is not None:
                sigma = sweep.BIN_LEVEL / np.sqrt(2 * 10 ** (snr_db / 10))
                noisy = clean + rng.normal(0, sigma, clean.shape) + 1j * rng.normal(0, sigma, clean.shape)
            real, imag = quantise(noisy)
            for i, (offset, tau) in enumerate(cases):
                result = estimator.estimate(real[i], imag[i], reference)
                before = loop.discriminator_reading(result.numerator, result.denominator,
                                                    loop.timing_slope(result), result.timing)
                after = loop.reading_of(result)
                zeroed = before
                if loop.slope_is_weak(result):
                    zeroed = loop.discriminator_reading(result.numerator, result.denominator, 0, result.timing)
                outcome = []
                for reading in (before, after, zeroed):
                    if reading is None:
                        outcome += [None, False]
                    else:
                        outcome += [reading / 65536 * 2000 - offset, sweep.branch_is_wrong(reading, offset)]
                rows.append((ratio, snr_db, half, offset, tau, *outcome))
    return rows


def label(ratio):
    return "half missing" if ratio is None else f"{ratio}"


def snr_label(snr_db):
    return "noise-free" if snr_db is None else f"{snr_db:.0f}"


def snr_phrase(snr_db):
    return "no noise" if snr_db is None else f"an SNR of {snr_db:.0f} dB"


def summarise(rows):
    table = []
    for ratio, snr_db in itertools.product(RATIOS_DB, SNRS_DB):
        chosen = [r for r in rows if r[0] == ratio and r[1] == snr_db]
        before = [abs(r[5]) for r in chosen if r[5] is not None]
        after = [abs(r[7]) for r in chosen if r[7] is not None]
        table.append((label(ratio), snr_label(snr_db), len(chosen), f"{max(before):.0f}" if before else "none",
                      sum(r[6] for r in chosen), len(chosen) - len(after),
                      f"{max(after):.0f}" if after else "none", sum(r[8] for r in chosen),
                      sum(r[10] for r in chosen)))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--codes", type=int, default=600, help="random phase-code sequences")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng([args.seed, 1])
    items = [(index, rng.integers(0, 4, 12), int(index % 12), args.seed) for index in range(args.codes)]
    rows = [row for chunk in common.parallel_map(sweep_code, items) for row in chunk]
    header = ["faded to unfaded half (dB)", "SNR (dB)", "readings", "max error before (Hz)", "wrong before",
              "no reading after", "max error after (Hz)", "wrong after", "wrong with ϑ = 0 instead"]
    summary = common.table(header, summarise(rows))
    print(summary)
    wrong_after = [r for r in rows if r[8]]

    def worst_line(chosen, where):
        given = [r for r in chosen if r[7] is not None]
        if not given:
            return f"No reading is left after the gate {where}."
        worst = max(given, key=lambda r: abs(r[7]))
        fade = "with one half missing" if worst[0] is None else f"with the halves {-worst[0]} dB apart"
        return (f"The worst reading after the gate {where} is {worst[7]:.0f} Hz off, {fade} "
                f"({worst[2]} half faded), {snr_phrase(worst[1])}, offset {worst[3]} Hz and "
                f"τ = {worst[4]} µs.")

    worst_all = worst_line(rows, "over the whole sweep")
    worst_clean = worst_line([r for r in rows if r[1] != 10.0], "without the 10 dB rows")
    print(worst_all)
    print(worst_clean)
    print(f"wrong branches after the gate: {len(wrong_after)} of {len(rows)}")
    if args.no_record:
        return
    method = (f"Each of {args.codes} random phase-code sequences of one PRB (QPSK codes, cyclic shift "
              f"index mod 12, seed {args.seed}) goes through the fixed-point estimator with bins made as in "
              f"the discriminator sweep, except that the lower or the upper six subcarriers are scaled by "
              f"the energy ratio of the row (a step between the halves, the hardest channel for the "
              f"discriminator), at the offsets {', '.join(str(f) for f in OFFSETS_HZ)} Hz and timing errors "
              f"of {', '.join(str(t) for t in TIMING_US)} µs. Noise is added per RE and antenna at the SNR "
              f"of the row, taken against the unfaded half. Before is the reading with the slope between the "
              f"halves taken out as it was, after is the same reading with the weak slope gate, which "
              f"gives no reading when {loop.WEAK_SLOPE_SCALE} |P| < {loop.WEAK_SLOPE_POWER} E. A wrong branch is counted as in the discriminator sweep, "
              f"and a missing reading is not wrong.")
    wrong_before = sum(1 for r in rows if r[6])
    deep = [r for r in rows if r[0] is None or r[0] <= -12]
    flat = [r for r in rows if r[0] == 0]
    findings = (f"Over all {len(rows)} readings the gate takes the wrong branches from {wrong_before} to "
                f"{len(wrong_after)}. With the halves 12 dB or more apart it drops "
                f"{sum(1 for r in deep if r[7] is None)} of {len(deep)} readings, and the wrong branches there "
                f"fall from {sum(1 for r in deep if r[6])} to {sum(1 for r in deep if r[8])}. On a flat PRB it "
                f"drops {sum(1 for r in flat if r[7] is None)} of {len(flat)} readings.")
    text = f"""
{textwrap.fill(method, 76)}

{summary}

{textwrap.fill(worst_all, 76)}

{textwrap.fill(worst_clean, 76)}

{textwrap.fill(findings, 76)}

## Cause

A single PRB takes its timing slope from P = Σ Ẑ^U (Ẑ^L)* between its
halves, and its reduced γ_0 relies on that slope. When one half is faded,
the phase of P comes from the noise and rounding of the weak half, ϑ can
reach tens of thousands of LSB, and ϑ𝓣 moves the reading by kilohertz.
This is the before column.

## Fix

The loop engine drops the reading of a single PRB when 32 |P|~ < 7 E, with
|P|~ the larger part of P plus half the smaller and E the power of the
PRB's own Ẑ over both antennas (*Doppler estimation and loop engine*,
Step 2). A dropped reading leaves the average A alone, so the branch choice
keeps the earlier readings. Setting ϑ to zero instead keeps the reading but
not the slope that γ_0 relies on, and the last column shows that it picks
about as many wrong branches as no gate at all.

## What is left

With the halves 3 to 9 dB apart readings still pick wrong branches without
noise, and the gate does not close on most of them. The flat self term and
γ_0 assume a flat channel across the PRB, which a step between the halves
breaks, and no gate on P can see that. At 10 dB SNR the noise on P
sometimes holds the gate open on a deeply faded half. The flat rows at
10 dB show that one reading of a single PRB picks a wrong branch now and
then on noise alone. In the loop the branch comes from the average A over
about seven readings, and a pair must agree three times before lock, which
this sweep does not run.

Not covered. The channel is a step between the halves, the hardest case for
the flat-channel assumption, and no real channel turns that fast; a
two-path channel with its notch in one half, and a notch between the PRBs
of a wider allocation (where ϑ stays limited to 0.6 µs), were not run.
Rates are not swept: the discriminator sweep has none either, and
5 kHz/s moves the frequency by 0.3 Hz over one symbol, which a single
reading cannot see.
"""
    common.write_record("discriminator_faded", "Discriminator on a single PRB with a faded half", text)


if __name__ == "__main__":
    main()
