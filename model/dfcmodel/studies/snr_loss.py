"""SNR loss after lock against the same scene without Doppler, per scenario, offset and rate."""

import argparse
import itertools

from . import common
from .. import pipeline, scenario
from ..fixed import loop

SCENARIOS = ("perf_lone", "perf_full_same", "perf_full_zero", "perf_full_opposite")
OFFSETS_HZ = (-2000, -1000, 0, 1000, 2000)
RATES_HZ_PER_S = (-5000, 0, 5000)
WINDOW = range(10, 20)
BAR_DB = 0.5


def neighbour_doppler(name, offset, rate):
    if name.endswith("same"):
        return offset, rate
    if name.endswith("zero"):
        return 0.0, 0.0
    return -offset, -rate


def register_hz(case, offset, rate):
    """UNTRACKED_OFFSET for a scene, the untracked users' offset at the middle of the window."""
    if all(user.tracked for user in case.users):
        return 0
    f, r = neighbour_doppler(case.name, offset, rate)
    middle = (WINDOW.start + WINDOW.stop) / 2 * 1e-3
    return int(round(f + r * middle))


def scene(name, offset, rate, doppler=True, extended=False):
    case = common.load(name)
    if extended:
        case = common.variant(case, extended_cp=True)
    changes = {}
    for user in case.users:
        if user.tracked:
            changes[user.name] = {"doppler_hz": float(offset), "rate_hz_per_s": float(rate)}
        else:
            f, r = neighbour_doppler(name, offset, rate)
            changes[user.name] = {"doppler_hz": float(f), "rate_hz_per_s": float(r)}

    # without Doppler every user sits at 0 Hz, and the host would say so
    register = register_hz(case, offset, rate) if doppler else 0
    return common.variant(case, users=changes, untracked_offset_hz=register)


def bypass(tag, allocation, bins_real, bins_imag, entries, untracked_offset_hz):
    return bins_real, bins_imag


def run_one(item):
    name, offset, rate, doppler, cleaned, *mode = item
    extended = bool(mode and mode[0])
    case = scene(name, offset, rate, doppler, extended)
    generated = scenario.generate(case, doppler=doppler)
    engine = loop.LoopEngine(case)
    result = pipeline.run(generated, loop=engine, cleanup=None if cleaned else bypass, receive_window=cleaned)
    snrs = common.user_snrs(result, generated, WINDOW)
    locked = {}
    for user in case.users:
        if user.tracked:
            flags = common.lock_flags(result, user.path)
            on_branch = True
            if doppler:
                error = common.loop_frequency_hz(engine, user.path) - common.true_frequency_hz(
                    case, user.path, case.subframes - 1)
                on_branch = abs(error) < 200
            locked[user.name] = all(flags.get(j) for j in WINDOW) and on_branch
    return (name, offset, rate, doppler, cleaned), case.untracked_offset_hz, snrs, locked


def worst_loss(reference, snrs):
    losses = {user: reference[user] - value for user, value in snrs.items()}
    user = max(losses, key=losses.get)
    return user, losses[user]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--workers", type=int)
    parser.add_argument("--extended", action="store_true", help="every scene in extended CP, record snr_loss_extended")
    args = parser.parse_args()
    names = args.scenarios.split(",")
    mode = (True,) if args.extended else ()

    # every scene with the cleanup and with it bypassed
    items = [(name, 0, 0, False, cleaned) + mode for name in names for cleaned in (True, False)]
    items += [(name, f, r, True, cleaned) + mode for name, f, r in itertools.product(names, OFFSETS_HZ,
                                                                                    RATES_HZ_PER_S)
              for cleaned in (True, False)]
    results = {key: (register, snrs, locked) for key, register, snrs, locked in common.parallel_map(run_one, items, args.workers)}

    # rows, judged on the run with the cleanup
    rows = []
    tally = {name: {"met": 0, "met_bypassed": 0, "worst": None, "worst_bypassed": 0.0} for name in names}
    for name, offset, rate in itertools.product(names, OFFSETS_HZ, RATES_HZ_PER_S):
        register, snrs, locked = results[name, offset, rate, True, True]
        _, bypassed, locked_bypassed = results[name, offset, rate, True, False]
        reference = results[name, 0, 0, False, True][1]
        reference_bypassed = results[name, 0, 0, False, False][1]
        user, loss = worst_loss(reference, snrs)
        _, loss_bypassed = worst_loss(reference_bypassed, bypassed)
        all_locked = all(locked.values())
        verdict = "met" if loss <= BAR_DB and all_locked else "missed"
        rows.append((name, offset, rate, register, f"{reference[user]:.2f}", f"{snrs[user]:.2f}", f"{loss:.2f}",
                     user, f"{loss_bypassed:.2f}", "yes" if all_locked else "no", verdict))

        entry = tally[name]
        entry["met"] += verdict == "met"
        entry["met_bypassed"] += loss_bypassed <= BAR_DB and all(locked_bypassed.values())
        entry["worst_bypassed"] = max(entry["worst_bypassed"], loss_bypassed)
        if entry["worst"] is None or loss > entry["worst"][0]:
            entry["worst"] = (loss, user, offset, rate)

    count = len(OFFSETS_HZ) * len(RATES_HZ_PER_S)
    summary = common.table(
        ["scenario", "rows met, bypassed", "rows met, with cleanup", "worst loss, bypassed (dB)",
         "worst loss, with cleanup (dB)", "worst case with cleanup"],
        [(name, f"{e['met_bypassed']} of {count}", f"{e['met']} of {count}", f"{e['worst_bypassed']:.2f}",
          f"{e['worst'][0]:.2f}", f"{e['worst'][1]}, {e['worst'][2]} Hz, {e['worst'][3]} Hz/s")
         for name, e in tally.items()])
    every = common.table(["scenario", "offset (Hz)", "rate (Hz/s)", "UNTRACKED_OFFSET (Hz)",
                          "SNR without Doppler (dB)", "SNR with Doppler (dB)", "worst loss (dB)", "user",
                          "worst loss, bypassed (dB)", "all locked", "bar 0.5 dB"], rows)
    missed = [row for row in rows if row[-1] == "missed"]
    print(summary)
    print()
    print(every)
    if args.no_record:
        return
    if args.extended:
        write_extended(summary, every, missed, rows)
        return

    listing = "\n".join(f"- ``{row[0]}`` at {row[1]} Hz and {row[2]} Hz/s: {row[6]} dB ({row[7]})"
                        for row in missed) or "- none"
    text = f"""
Each row runs the scene with Doppler through the fixed-point receiver, NCO,
FFT, estimator, loop engine, inter-carrier cleanup and mapper, and compares
every tracked user's SNR with the same scene without Doppler (same data,
channel and noise draws). The SNR is the specification's measure, one
least-squares gain per slot and antenna over the user's data REs, taken on
the mapper's output over subframes {WINDOW.start} to {WINDOW.stop - 1} of a
20-subframe run at 20 dB per RE. Each row lists its worst tracked user.
"All locked" means every tracked user held its lock flag through the window
and ended within 200 Hz of its true offset.

UNTRACKED_OFFSET is written in the setup and held for the whole run. We set
it to the untracked users' offset at the middle of the window (15 ms), which
is what the host would write for traffic on the same train, so with a rate
of 5 kHz/s the register is off by at most 25 Hz inside the window. The run
without Doppler writes 0, because every user of that scene is at 0 Hz.
``perf_lone`` has no untracked users and also writes 0, so its edges are
cleaned against empty PRBs.

Every scene was also run with the receive window and the cleanup bypassed,
with and without Doppler, through study hooks of the pipeline. That column
repeats the figures of this record from before the cleanup was in the chain.

{summary}

Rows that miss the 0.5 dB bar:

{listing}

The cleanup here is the one of *Inter-carrier cleanup*: the receive window
that folds the last 64 prefix samples onto the end of the body on every
tracked path, and the per-edge estimate with its taps and leakage turned by
the window's linear phase. The window makes the leakage of a shifted
neighbour fall off as 1/d³, so the taps of an edge no longer carry the other
neighbour's leakage through a narrow user or that of runs further off, which
were the causes of the misses of the plain window (run record *Parts of the
SNR loss left by the cleanup*). The loop's part of the loss stays within a
few hundredths of a dB, as the same scenes on the host schedule show (run
record *SNR loss with and without the cleanup*).

With the cleanup bypassed the figures are those of the chain with neither
the window nor the cleanup. The figures come from the model alone, with one
seed per scenario and the register held for the whole run.

Every row:

{every}
"""
    common.write_record("snr_loss", "SNR loss after lock", text)


def write_extended(summary, every, missed, rows):
    """The record of the same runs in extended CP."""
    listing = "\n".join(f"- ``{row[0]}`` at {row[1]} Hz and {row[2]} Hz/s: {row[6]} dB ({row[7]}, all locked: "
                        f"{row[9]})" for row in missed) or "- none"
    text = f"""
The runs of *SNR loss after lock* again, with every subframe in extended
cyclic prefix (case key ``extended_cp``): 12 symbols of 512 + 2,048 samples
per subframe, DMRS in symbols 2 and 8, the receive window folding CP samples
448 to 511, six schedule entries per DMRS round and the extended link delay.
Each row runs the scene with Doppler through the fixed-point receiver, NCO,
FFT, estimator, loop engine, inter-carrier cleanup and mapper, and compares
every tracked user's SNR with the same scene without Doppler (same data,
channel and noise draws). The SNR is the specification's measure, one
least-squares gain per slot (symbols 0 to 5 and 6 to 11) and antenna over
the user's data REs, over subframes {WINDOW.start} to {WINDOW.stop - 1} of a
20-subframe run at 20 dB per RE. Each row lists its worst tracked user. "All
locked" means every tracked user held its lock flag through the window and
ended within 200 Hz of its true offset. UNTRACKED_OFFSET is set as in the
normal-CP record, and the bypassed column has neither the receive window nor
the cleanup.

{summary}

Rows that miss the 0.5 dB bar:

{listing}

An extended subframe carries 10 data symbols instead of 12, so each SNR
figure rests on fewer REs than in normal CP, and its DMRS are the same
15,360 samples apart, so the loop sees the same interval. The noise, data
and channel draws differ from the normal-CP record because the symbols do,
so the two records agree in their bar and not figure for figure.

Every row:

{every}
"""
    common.write_record("snr_loss_extended", "SNR loss after lock, extended CP", text)


if __name__ == "__main__":
    main()
