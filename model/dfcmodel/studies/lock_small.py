"""Lock time of 1- and 2-PRB allocations with random phase codes, over offsets, rates, SNRs and timing errors."""

import argparse
import itertools
import textwrap

import numpy as np

from .. import scenario
from . import common, lock_time

OFFSETS_HZ = lock_time.OFFSETS_HZ
RATES_HZ_PER_S = lock_time.RATES_HZ_PER_S
TIMING_US = (-0.5, 0.0, 0.5)
FIRST_PRB = 60
BASE_CASE = "doppler_lock_3prb"


def small_case(prb_count, offset, rate, timing, seed, snr_db, extended=False):
    """The 3-PRB lock case moved to a 1- or 2-PRB allocation with its own phase codes in each slot."""
    case = common.load(BASE_CASE)
    if extended:
        case = common.variant(case, extended_cp=True)
    user = next(u for u in case.users if u.tracked)
    # every run but the SNR gets its own codes, so the runs try many sequences
    rng = np.random.default_rng([seed, prb_count, offset + 2000, rate + 5000, int(round(timing * 1000)) + 500])
    slots = tuple(scenario.Dmrs(group=0, shift=int(rng.integers(12)),
                                phases=[int(c) for c in rng.integers(0, 4, 12 * prb_count)]) for _ in range(2))
    allocations = [scenario.Allocation(FIRST_PRB, prb_count, slots, new=(j == 0)) for j in range(case.subframes)]
    return common.variant(case, seed=seed, snr_db=snr_db,
                          users={user.path: {"doppler_hz": float(offset), "rate_hz_per_s": float(rate),
                                             "timing_us": float(timing), "allocations": allocations}})


def run_one(item):
    prb_count, offset, rate, timing, seed, snr_db, *mode = item
    extended = bool(mode and mode[0])
    case = small_case(prb_count, offset, rate, timing, seed, snr_db, extended)
    user = next(u for u in case.users if u.tracked)
    result, engine, _ = common.run_case(case)
    per = 12 if extended else 14
    first = lock_time.first_locked_symbol(result, user.path, per)
    error = common.loop_frequency_hz(engine, user.path) - common.true_frequency_hz(case, user.path,
                                                                                   case.subframes - 1)
    wrong = abs(error) > lock_time.BRANCH_TOLERANCE_HZ
    time = first / per if first is not None and not wrong else np.inf
    return prb_count, offset, rate, timing, seed, snr_db, time, error, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prbs", default="1,2")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--snr", default="20,10", help="comma list of SNR values in dB")
    parser.add_argument("--record", default="lock_small", help="name of the run record")
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--extended", action="store_true", help="every run in extended CP")
    args = parser.parse_args()
    counts = [int(x) for x in args.prbs.split(",")]
    snrs = [float(x) for x in args.snr.split(",")]
    mode = (True,) if args.extended else ()

    items = [(c, f, r, t, 2000 + s, snr) + mode for c, snr, t, f, r, s in
             itertools.product(counts, snrs, TIMING_US, OFFSETS_HZ, RATES_HZ_PER_S, range(args.seeds))]
    results = common.parallel_map(run_one, items)

    # one row per allocation, SNR and timing error, over offsets, rates and seeds
    rows = []
    for c, snr, t in itertools.product(counts, snrs, TIMING_US):
        chosen = [x for x in results if x[0] == c and x[5] == snr and x[3] == t]
        times = [x[6] for x in chosen]
        missed = [x for x in chosen if x[6] > lock_time.BAR_SUBFRAMES]
        rows.append((c, f"{snr:.0f}", f"{t:+.1f}", len(chosen), common.fmt(float(np.median(times)), 1),
                     common.fmt(float(np.max(times)), 1), sum(x[8] for x in chosen), len(missed),
                     "met" if not missed else "missed"))
    summary = common.table(["PRBs", "SNR (dB)", "τ (µs)", "runs", "median (subframes)", "worst (subframes)",
                            "wrong branch", "runs over 10", f"bar {lock_time.BAR_SUBFRAMES}"], rows)
    print(summary)
    misses = sorted((x for x in results if x[6] > lock_time.BAR_SUBFRAMES), key=lambda x: x[:6])
    listing = common.table(["PRBs", "offset (Hz)", "rate (Hz/s)", "τ (µs)", "seed", "SNR (dB)", "lock (subframes)",
                            "final error (Hz)"],
                           [(x[0], x[1], x[2], f"{x[3]:+.1f}", x[4], f"{x[5]:.0f}", common.fmt(x[6], 1),
                             f"{x[7]:.0f}") for x in misses])
    if misses:
        print(listing)
    if args.no_record:
        return

    method = (f"Each run takes the case ``{BASE_CASE}`` and gives its user a "
              f"{'- or '.join(str(c) for c in counts)}-PRB allocation at PRB {FIRST_PRB}, with 12 random QPSK "
              f"phase codes per PRB in the descriptor, drawn afresh for each slot and each run (the two SNRs "
              f"share them), and a random cyclic shift, so each allocation width is tried on "
              f"{len(OFFSETS_HZ) * len(RATES_HZ_PER_S) * len(TIMING_US) * args.seeds} code pairs. Lock time "
              f"is counted as in the lock-time record, from subframe 0, symbol 0 to the first header from "
              f"which the lock flag stays set, and a run whose final frequency is more than "
              f"{lock_time.BRANCH_TOLERANCE_HZ} Hz off counts as a wrong branch and as a miss. Each row "
              f"covers the offsets {', '.join(str(f) for f in OFFSETS_HZ)} Hz, the rates "
              f"{', '.join(str(r) for r in RATES_HZ_PER_S)} Hz/s and {args.seeds} seeds (phase codes, noise "
              f"and data). The pipeline runs the fixed-point receiver, NCO, FFT, estimator and loop engine.")
    if args.extended:
        method += (" Every run is in extended cyclic prefix (case key ``extended_cp``): 12 symbols of 512 + "
                   "2,048 samples per subframe, DMRS in symbols 2 and 8, and the lock time in subframes of 12 "
                   "symbols.")
    text = f"""
{textwrap.fill(method, 76)}

{summary}

{"Runs over the bar:" + chr(10) + chr(10) + listing if misses else "No run missed the bar."}
"""
    title = "Lock time of 1- and 2-PRB allocations" + (", extended CP" if args.extended else "")
    common.write_record(args.record, title, text)


if __name__ == "__main__":
    main()
