"""SNR loss with and without the inter-carrier cleanup, at the known offsets."""

import argparse
import itertools

import numpy as np

from . import common
from .. import pipeline, scenario, snr
from ..fixed import cleanup

FULL_CELLS = ("perf_full_same", "perf_full_zero", "perf_full_opposite")
SINGLE_CASES = ("cleanup_opposite_4prb", "cleanup_adjacent", "cleanup_five_1prb")

# the two misses again, with the allocations that are not adjacent to the worst user silenced
SILENCED = {"cleanup_five_1prb, traffic silenced": ("cleanup_five_1prb", None, ("traffic",)),
            "perf_full_opposite at 2 kHz, far neighbours silenced": (
                "perf_full_opposite", 2000, ("neighbour_a", "neighbour_d", "neighbour_e"))}
OFFSETS_HZ = (-2000, -1000, 0, 1000, 2000)
RATES_HZ_PER_S = (-5000, 0, 5000)
SUBFRAMES = 10
BAR_DB = 0.5


def identity(tag, allocation, bins_real, bins_imag, entries, untracked_offset_hz):
    return bins_real, bins_imag


def neighbour_doppler(name, offset, rate):
    if name.endswith("same"):
        return offset, rate
    if name.endswith("zero"):
        return 0.0, 0.0
    return -offset, -rate


def full_cell(name, offset, rate):
    """A full-cell case on the host schedule, with UNTRACKED_OFFSET at the neighbours' mid-run offset."""
    case = common.load(name)
    changes = {}
    for user in case.users:
        f, r = (offset, rate) if user.tracked else neighbour_doppler(name, offset, rate)
        changes[user.name] = {"doppler_hz": float(f), "rate_hz_per_s": float(r)}
    f, r = neighbour_doppler(name, offset, rate)
    register = int(round(f + r * SUBFRAMES * 1e-3 / 2))
    return common.variant(case, users=changes, schedule="host", subframes=SUBFRAMES,
                          untracked_offset_hz=register)


def tracked_snrs(generated, cleaned):
    """SNR of every tracked user with the receive window and cleanup, or with neither."""
    grid = pipeline.run(generated, cleanup=None if cleaned else identity, receive_window=cleaned).grid()
    return {s.user.name: snr.user_snr(grid, s) for s in generated.users if s.user.tracked}


def build(name, offset, rate):
    if name in SILENCED:
        source, offset, users = SILENCED[name]
        case = build(source, offset, 0)
        return common.variant(case, users={user: {"power_db": -200.0} for user in users})
    if name == "perf_lone":
        return common.variant(full_cell(name, offset, rate), untracked_offset_hz=0)
    if name in FULL_CELLS:
        return full_cell(name, offset, rate)
    return common.load(name)


def run_one(item):
    name, offset, rate, *mode = item
    case = build(name, offset, rate)
    if mode and mode[0]:
        case = common.variant(case, extended_cp=True)
    quiet = common.variant(case, untracked_offset_hz=0)
    reference = tracked_snrs(scenario.generate(quiet, doppler=False), True)
    generated = scenario.generate(case)
    without = tracked_snrs(generated, False)
    cleaned = tracked_snrs(generated, True)
    return name, offset, rate, case.untracked_offset_hz, reference, without, cleaned


def worst(reference, values):
    losses = {user: reference[user] - value for user, value in values.items()}
    user = max(losses, key=losses.get)
    return user, losses[user]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--workers", type=int)
    parser.add_argument("--extended", action="store_true",
                        help="every scene in extended CP, record cleanup_snr_extended")
    args = parser.parse_args()
    mode = (True,) if args.extended else ()

    items = [(name, None, None) + mode for name in SINGLE_CASES + tuple(SILENCED)]
    items += [(name, f, r) + mode for name, f, r in itertools.product(("perf_lone",) + FULL_CELLS, OFFSETS_HZ,
                                                                      RATES_HZ_PER_S)]
    results = common.parallel_map(run_one, items, args.workers)

    single, grid_rows = [], []
    summary = {}
    for name, offset, rate, register, reference, without, cleaned in results:
        user_off, loss_off = worst(reference, without)
        user_on, loss_on = worst(reference, cleaned)
        verdict = "met" if loss_on <= BAR_DB else "missed"
        if offset is None:
            single.append((name, register, user_on, common.fmt(reference[user_on]), common.fmt(loss_off),
                           common.fmt(loss_on), verdict))
            continue
        grid_rows.append((name, offset, rate, register, user_off, common.fmt(loss_off), user_on,
                          common.fmt(loss_on), verdict))
        entry = summary.setdefault(name, [0, 0, -np.inf, None, -np.inf])
        entry[0] += verdict == "met"
        entry[1] += 1
        entry[4] = max(entry[4], loss_off)
        if loss_on > entry[2]:
            entry[2], entry[3] = loss_on, (user_on, offset, rate)

    single_table = common.table(["case", "UNTRACKED_OFFSET (Hz)", "worst user", "SNR without Doppler (dB)",
                                 "loss without cleanup (dB)", "loss with cleanup (dB)", "bar 0.5 dB"], single)
    summary_table = common.table(
        ["scenario", "rows met", "worst loss without cleanup (dB)", "worst loss with cleanup (dB)", "worst case"],
        [(name, f"{met} of {count}", common.fmt(off), common.fmt(on), f"{user}, {f} Hz, {r} Hz/s")
         for name, (met, count, on, (user, f, r), off) in summary.items()])
    grid_table = common.table(["scenario", "offset (Hz)", "rate (Hz/s)", "UNTRACKED_OFFSET (Hz)",
                               "worst user without", "loss without (dB)", "worst user with", "loss with (dB)",
                               "bar 0.5 dB"], grid_rows)
    print(single_table)
    print()
    print(summary_table)
    if args.no_record:
        return
    if args.extended:
        text = f"""
The runs of *SNR loss with and without the cleanup* again, with every
subframe in extended cyclic prefix (case key ``extended_cp``): 12 symbols of
512 + 2,048 samples, the receive window folding CP samples 448 to 511, and
the cleanup's tables, weights and window the same as in normal CP. Each row
runs a scene with Doppler through the fixed-point chain twice, once with
neither the receive window nor the cleanup and once with both, and compares
every tracked user's SNR with the same scene without Doppler. The NCO
entries are the host schedule's entries for the true offsets and rates at
the extended body starts, an ideal loop, so the cleanup is judged alone. The
SNR is the specification's measure over all {SUBFRAMES} subframes at 20 dB
per RE, with its two gains per slot over symbols 0 to 5 and 6 to 11, and
each row lists its worst tracked user. UNTRACKED_OFFSET is set as in the
normal-CP record.

Single cases, among them the five adjacent 1-PRB users at alternating
±2 kHz (``cleanup_five_1prb``):

{single_table}

Full cells and the lone user, worst row of each over the 15 offset and rate
pairs:

{summary_table}

The cleanup does the same arithmetic on the same bins in both modes, and the
channels of these scenes are cyclic within the prefix, so the fold passes
every user unchanged. What differs from the normal-CP record is the draw of
data and noise (10 data symbols per subframe instead of 12) and the symbol
timing of the Doppler ramp, so the figures agree with the normal-CP record in
their bar, not digit for digit.

Every row:

{grid_table}
"""
        common.write_record("cleanup_snr_extended", "SNR loss with and without the cleanup, extended CP", text)
        return

    text = f"""
Each row runs a scene with Doppler through the fixed-point chain twice, once
with neither the receive window nor the cleanup and once with both, and
compares every tracked user's SNR with the same scene without Doppler (same
data, channel and noise draws, UNTRACKED_OFFSET 0, window and cleanup on,
where the cleanup does nothing and the window passes the users unchanged). The
NCO entries are the host schedule's entries for the true offsets and rates,
an ideal loop, so the cleanup is judged alone. The SNR is the
specification's measure over all {SUBFRAMES} subframes at 20 dB per RE, and
each row lists its worst tracked user. UNTRACKED_OFFSET is set to the
untracked neighbours' offset at the middle of the run. The lone user has no
neighbours and runs with UNTRACKED_OFFSET 0, so its edges are cleaned
against empty PRBs at the full relative offset, which shows what an unused
untracked region costs.

Single cases:

{single_table}

The two rows marked silenced repeat the two scenes that missed with the
plain window, with the untracked allocations that are not adjacent to the
worst user turned down by 200 dB and everything else unchanged. With the
plain window they gained 0.18 and 0.32 dB from it. With the receive window
the allocations beyond the adjacent run hardly reach the user or the taps,
so silencing them gains little (run record *Parts of the SNR loss left by
the cleanup*).

Full cells and the lone user, worst row of each over the 15 offset and rate
pairs:

{summary_table}

Every row:

{grid_table}
"""
    common.write_record("cleanup_snr", "SNR loss with and without the cleanup", text)


if __name__ == "__main__":
    main()
