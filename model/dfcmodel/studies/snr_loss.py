"""SNR loss after lock against the same scene without Doppler, per scenario, offset and rate."""

import argparse
import itertools

from . import common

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


def scene(name, offset, rate):
    case = common.load(name)
    changes = {}
    for user in case.users:
        if user.tracked:
            changes[user.name] = {"doppler_hz": float(offset), "rate_hz_per_s": float(rate)}
        else:
            f, r = neighbour_doppler(name, offset, rate)
            changes[user.name] = {"doppler_hz": float(f), "rate_hz_per_s": float(r)}
    return common.variant(case, users=changes)


def run_one(item):
    name, offset, rate, doppler = item
    case = scene(name, offset, rate)
    result, engine, generated = common.run_case(case, doppler=doppler)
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
    return name, offset, rate, doppler, snrs, locked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()
    names = args.scenarios.split(",")

    items = [(name, 0, 0, False) for name in names]
    items += [(name, f, r, True) for name, f, r in itertools.product(names, OFFSETS_HZ, RATES_HZ_PER_S)]
    results = common.parallel_map(run_one, items)
    reference = {x[0]: x[4] for x in results if not x[3]}

    rows = []
    for name, offset, rate, doppler, snrs, locked in results:
        if not doppler:
            continue
        losses = {user: reference[name][user] - value for user, value in snrs.items()}
        worst_user = max(losses, key=losses.get)
        worst = losses[worst_user]
        all_locked = all(locked.values())
        verdict = "met" if worst <= BAR_DB and all_locked else "missed"
        rows.append((name, offset, rate, f"{reference[name][worst_user]:.2f}", f"{snrs[worst_user]:.2f}",
                     f"{worst:.2f}", worst_user, "yes" if all_locked else "no", verdict))
    verdicts = {}
    for row in rows:
        verdicts.setdefault(row[0], []).append(row)
    lines = []
    for name in names:
        chosen = verdicts.get(name, [])
        missed = [r for r in chosen if r[-1] == "missed"]
        worst = max(chosen, key=lambda r: float(r[5]))
        lines.append(f"- ``{name}``: {len(chosen) - len(missed)} of {len(chosen)} rows meet the bar, worst loss "
                     f"{worst[5]} dB ({worst[6]}, {worst[1]} Hz, {worst[2]} Hz/s).")
    outcome = "\n".join(lines)
    summary = common.table(["scenario", "offset (Hz)", "rate (Hz/s)", "SNR without Doppler (dB)",
                            "SNR with Doppler (dB)", "worst loss (dB)", "user", "all locked", "bar 0.5 dB"],
                           rows)
    print(summary)
    if args.no_record:
        return

    text = f"""
Each row runs the scene with Doppler and compares every tracked user's SNR
with the same scene without Doppler (same data, channel and noise draws). The
SNR is the specification's measure, one least-squares gain per slot and
antenna over the user's data REs, taken on the mapper's output over
subframes {WINDOW.start} to {WINDOW.stop - 1} of a 20-subframe run at 20 dB
per RE. The worst tracked user of each row is listed. Both runs go through
the fixed-point receiver, NCO, FFT, estimator, loop engine and mapper. The
inter-carrier cleanup is not in the chain yet (identity), so the neighbour
scenarios show the leakage between users that the cleanup is meant to
remove. "All locked" means every tracked user held its lock flag through the
window and ended within 200 Hz of its true offset.

{outcome}

The lone user and the full cell with same-Doppler neighbours show what the
loop itself leaves behind. With neighbours at 0 Hz or at the opposite offset
the tracked users' edge REs collect the neighbours' leakage, which is
largest for the 3-PRB user that has a neighbour on each side and grows with
the offset between them. That loss is the inter-carrier cleanup's to remove,
and these rows stay missed until the cleanup is in the chain.

{summary}
"""
    common.write_record("snr_loss", "SNR loss after lock", text)


if __name__ == "__main__":
    main()
