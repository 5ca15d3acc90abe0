"""Lock time of every allocation width from 1 to 100 PRBs, over offsets, rates and SNRs."""

import argparse
import itertools
import textwrap

import numpy as np

from .. import scenario
from . import common, lock_time

OFFSETS_HZ = lock_time.OFFSETS_HZ
RATES_HZ_PER_S = lock_time.RATES_HZ_PER_S
BASE_CASE = "doppler_lock_3prb"


def width_case(prb_count, offset, rate, seed, snr_db, extended):
    """The 3-PRB lock case with an allocation of prb_count PRBs in the middle of the band.

    From 3 PRBs the DMRS is a Zadoff-Chu sequence of a random group, base
    sequence number and cyclic shift, and for 1 and 2 PRBs a random phase code,
    each drawn afresh for each slot and run.
    """
    case = common.load(BASE_CASE)
    user = next(u for u in case.users if u.tracked)
    rng = np.random.default_rng([seed, prb_count, offset + 2000, rate + 5000])
    slots = []
    for _ in range(2):
        codes = [int(c) for c in rng.integers(0, 4, 12 * prb_count)] if prb_count <= 2 else None
        slots.append(scenario.Dmrs(group=int(rng.integers(30)), number=int(rng.integers(2)) if prb_count >= 6 else 0,
                                   shift=int(rng.integers(12)), phases=codes))
    first = (scenario.PRBS - prb_count) // 2
    allocations = [scenario.Allocation(first, prb_count, tuple(slots), new=(j == 0)) for j in range(case.subframes)]
    return common.variant(case, seed=seed, snr_db=snr_db, extended_cp=extended,
                          users={user.path: {"doppler_hz": float(offset), "rate_hz_per_s": float(rate),
                                             "allocations": allocations}})


def run_one(item):
    prb_count, offset, rate, seed, snr_db, extended = item
    case = width_case(prb_count, offset, rate, seed, snr_db, extended)
    user = next(u for u in case.users if u.tracked)
    result, engine, _ = common.run_case(case)
    per = 12 if extended else 14
    first = lock_time.first_locked_symbol(result, user.path, per)
    error = common.loop_frequency_hz(engine, user.path) - common.true_frequency_hz(case, user.path,
                                                                                   case.subframes - 1)
    wrong = abs(error) > lock_time.BRANCH_TOLERANCE_HZ
    time = first / per if first is not None and not wrong else np.inf
    return prb_count, offset, rate, seed, snr_db, time, error, wrong


def bands(counts):
    edges = [(1, 2), (3, 5), (6, 12), (13, 25), (26, 50), (51, 75), (76, 100)]
    return [(low, high) for low, high in edges if any(low <= c <= high for c in counts)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prbs", default="1-100", help="PRB counts, as a range a-b or a comma list")
    parser.add_argument("--snr", default="20,10", help="comma list of SNR values in dB")
    parser.add_argument("--seed", type=int, default=3000)
    parser.add_argument("--extended", action="store_true", help="every run in extended CP")
    parser.add_argument("--workers", type=int)
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()
    if "-" in args.prbs:
        low, high = (int(x) for x in args.prbs.split("-"))
        counts = list(range(low, high + 1))
    else:
        counts = [int(x) for x in args.prbs.split(",")]
    snrs = [float(x) for x in args.snr.split(",")]

    items = [(c, f, r, args.seed + c, snr, args.extended)
             for c, snr, f, r in itertools.product(counts, snrs, OFFSETS_HZ, RATES_HZ_PER_S)]
    results = common.parallel_map(run_one, items, args.workers)

    rows = []
    for (low, high), snr in itertools.product(bands(counts), snrs):
        chosen = [x for x in results if low <= x[0] <= high and x[4] == snr]
        times = [x[5] for x in chosen]
        missed = [x for x in chosen if x[5] > lock_time.BAR_SUBFRAMES]
        worst = max(chosen, key=lambda x: x[5])
        rows.append((f"{low} to {high}", f"{snr:.0f}", len(chosen), common.fmt(float(np.median(times)), 1),
                     common.fmt(float(np.max(times)), 1), f"{worst[0]} PRBs, {worst[1]} Hz, {worst[2]} Hz/s",
                     sum(x[7] for x in chosen), len(missed), "met" if not missed else "missed"))
    summary = common.table(["PRBs", "SNR (dB)", "runs", "median (subframes)", "worst (subframes)", "worst run",
                            "wrong branch", "runs over 10", f"bar {lock_time.BAR_SUBFRAMES}"], rows)
    per_width = []
    for c in counts:
        chosen = [x for x in results if x[0] == c]
        per_width.append((c, common.fmt(float(np.max([x[5] for x in chosen])), 1), sum(x[7] for x in chosen)))
    width_table = common.table(["PRBs", "worst (subframes)", "wrong branch"], per_width)
    print(summary)
    misses = sorted((x for x in results if x[5] > lock_time.BAR_SUBFRAMES), key=lambda x: x[:5])
    listing = common.table(["PRBs", "offset (Hz)", "rate (Hz/s)", "seed", "SNR (dB)", "lock (subframes)",
                            "final error (Hz)"],
                           [(x[0], x[1], x[2], x[3], f"{x[4]:.0f}", common.fmt(x[5], 1), f"{x[6]:.0f}")
                            for x in misses])
    if misses:
        print(listing)
    if args.no_record:
        return

    mode = "extended" if args.extended else "normal"
    per = 12 if args.extended else 14
    method = (f"Each run takes the case ``{BASE_CASE}`` (one tracked user, 12 subframes, timing error "
              f"0.26 µs, flat channel) in {mode} cyclic prefix and gives its user an allocation of one width "
              f"from {counts[0]} to {counts[-1]} PRBs in the middle of the band. From 3 PRBs its DMRS is the "
              f"Zadoff-Chu sequence of a random group, base sequence number (from 6 PRBs) and cyclic shift, and "
              f"for 1 and 2 PRBs a random QPSK phase code, drawn afresh for each slot and run. Every width runs "
              f"the offsets {', '.join(str(f) for f in OFFSETS_HZ)} Hz and the rates "
              f"{', '.join(str(r) for r in RATES_HZ_PER_S)} Hz/s at each SNR, one seed each. Lock time is "
              f"counted as in the lock-time record, from subframe 0, symbol 0 to the first header from which the "
              f"lock flag stays set, in subframes of {per} symbols, and a run whose final frequency is more than "
              f"{lock_time.BRANCH_TOLERANCE_HZ} Hz off counts as a wrong branch and as a miss.")
    text = f"""
{textwrap.fill(method, 76)}

{summary}

{"Runs over the bar:" + chr(10) + chr(10) + listing if misses else "No run missed the bar."}

These figures cover one draw of the sequence per width, offset, rate and
SNR, 30 runs per width, so they say that every width locks, not that every
sequence of every width does. The 3-PRB case, the lone 10-PRB user and the
worst reference of the plain discriminator are run with eight seeds in the
lock-time record, and 1 and 2 PRBs with 360 code pairs per width and three
timing errors in the record of 1- and 2-PRB allocations.

Worst lock time of each width over its runs:

{width_table}
"""
    name = "lock_widths_extended" if args.extended else "lock_widths"
    title = "Lock time of every allocation width" + (", extended CP" if args.extended else "")
    common.write_record(name, title, text)


if __name__ == "__main__":
    main()
