"""Lock time from allocation over offsets, rates and seeds."""

import argparse
import itertools
import textwrap

import numpy as np

from . import common

OFFSETS_HZ = (-2000, -1000, 0, 1000, 2000)
RATES_HZ_PER_S = (-5000, 0, 5000)
BAR_SUBFRAMES = 10
BRANCH_TOLERANCE_HZ = 200


def first_locked_symbol(result, path, per_subframe=14):
    """Symbol count from the case start to the first header whose lock flag stays set.

    per_subframe is 14, or 12 for a run in extended CP.
    """
    flags = []
    for item in result.symbols:
        if item.kind == "radio" and item.valid and item.subframe_index is not None:
            flags.append((item.subframe_index * per_subframe + item.symbol, bool(item.lock >> path & 1)))
    first = None
    for index, locked in flags:
        if locked:
            first = index if first is None else first
        else:
            first = None
    return first


def run_one(item):
    name, offset, rate, seed, snr_db, *mode = item
    extended = bool(mode and mode[0])
    case = common.load(name)
    user = next(u for u in case.users if u.tracked)
    case = common.variant(case, seed=seed, snr_db=snr_db,
                          users={user.path: {"doppler_hz": float(offset), "rate_hz_per_s": float(rate)}})
    if extended:
        case = common.variant(case, extended_cp=True)
    result, engine, _ = common.run_case(case)
    first = first_locked_symbol(result, user.path, 12 if extended else 14)
    error = common.loop_frequency_hz(engine, user.path) - common.true_frequency_hz(case, user.path,
                                                                                   case.subframes - 1)
    wrong = abs(error) > BRANCH_TOLERANCE_HZ
    return name, offset, rate, seed, snr_db, first, error, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="doppler_lock_3prb,perf_lone,doppler_lock_worst")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--snr", default="20", help="comma list of SNR values in dB")
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--extended", action="store_true", help="every run in extended CP, record lock_time_extended")
    args = parser.parse_args()
    names = args.cases.split(",")
    snrs = [float(x) for x in args.snr.split(",")]
    mode = (True,) if args.extended else ()
    per = 12 if args.extended else 14

    items = [(name, f, r, 1000 + s, snr) + mode for name, snr, f, r, s in
             itertools.product(names, snrs, OFFSETS_HZ, RATES_HZ_PER_S, range(args.seeds))]
    results = common.parallel_map(run_one, items)

    rows = []
    misses = []
    for name, snr, f, r in itertools.product(names, snrs, OFFSETS_HZ, RATES_HZ_PER_S):
        chosen = [x for x in results if x[0] == name and x[4] == snr and x[1] == f and x[2] == r]
        times = [x[5] / per if x[5] is not None and not x[7] else np.inf for x in chosen]
        worst = max(times)
        met = worst <= BAR_SUBFRAMES
        rows.append((name, f"{snr:.0f}", f, r, common.fmt(float(np.median(times)), 1), common.fmt(worst, 1),
                     sum(x[7] for x in chosen), "met" if met else "missed"))
        misses += [x for x in chosen if x[5] is None or x[7] or x[5] / per > BAR_SUBFRAMES]
    summary = common.table(["case", "SNR (dB)", "offset (Hz)", "rate (Hz/s)", "median (subframes)",
                            "worst (subframes)", "wrong branch", f"bar {BAR_SUBFRAMES}"], rows)
    print(summary)
    grouped = {}
    for x in misses:
        grouped.setdefault((x[0], x[4], x[1], x[2]), []).append(x)
    listing = common.table(["case", "SNR (dB)", "offset (Hz)", "rate (Hz/s)", "seeds missed",
                            "final error (Hz)"],
                           [(name, f"{snr:.0f}", f, r, len(items),
                             f"{min(x[6] for x in items):.0f} to {max(x[6] for x in items):.0f}")
                            for (name, snr, f, r), items in grouped.items()])
    if misses:
        print(listing)
    if args.no_record:
        return

    worst_missed = any(x[0] == "doppler_lock_worst" for x in misses)
    worst_note = ("A final error of about ±2,000 Hz is a lock on the neighbouring branch. The case "
                  "``doppler_lock_worst`` carries the reference with the largest timing bias of the plain "
                  "discriminator (6 PRBs, group 2, v = 1, n_cs 0) at a timing error of -0.5 µs, "
                  + ("and it misses at the offsets where the bias points towards the wrong branch."
                     if worst_missed else
                     "where the plain discriminator locked 2 kHz off at -2 to 0 kHz. With the timing slope "
                     "taken out it locks on the right branch in every run."))
    worst_note = textwrap.fill(worst_note, 76)
    extended = ("\nEvery run is in extended cyclic prefix (case key ``extended_cp``): 12 symbols of 512 + 2,048 "
                "samples per subframe, DMRS in symbols 2 and 8, six schedule entries per DMRS round.\n"
                if args.extended else "")
    text = f"""{textwrap.fill(extended, 76) + chr(10) if extended else ""}
Lock time is counted from the first symbol of the allocation (subframe 0,
symbol 0) to the first link header from which the user's lock flag stays set
to the end of the run, in subframes of {per} symbols. A run whose loop frequency
at the end is more than {BRANCH_TOLERANCE_HZ} Hz from the true one counts as
a wrong branch and as a miss. Each row is {args.seeds} seeds (noise, data and
channel draws). The offset is the value at the start of the run and the rate
moves it from there. The pipeline runs the fixed-point receiver, NCO, FFT,
estimator and loop engine.

{summary}

{"Rows with runs that missed:" + chr(10) + chr(10) + listing if misses else "No run missed the bar."}

{worst_note}
"""
    if args.extended:
        common.write_record("lock_time_extended", "Lock time, extended CP", text)
    else:
        common.write_record("lock_time", "Lock time", text)


if __name__ == "__main__":
    main()
