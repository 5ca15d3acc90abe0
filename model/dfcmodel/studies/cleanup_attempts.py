"""SNR tables of the present cleanup and of other cleanup methods, on the same captured bins."""

import argparse
import itertools

import numpy as np

from . import capture, cleanup_joint, common, receive_window, snr_loss
from .. import scenario, snr
from ..fixed import loop

FULL_CELLS = ("perf_lone", "perf_full_same", "perf_full_zero", "perf_full_opposite")
SINGLE_CASES = ("cleanup_opposite_4prb", "cleanup_adjacent", "cleanup_five_1prb")
OFFSETS_HZ = snr_loss.OFFSETS_HZ
RATES_HZ_PER_S = snr_loss.RATES_HZ_PER_S
BAR_DB = 0.5

for _length in (32, 64, 96):
    cleanup_joint.KERNELS[f"window{_length}"] = receive_window.kernel(_length)

# method name: (receive window length, factory of the method)
METHODS = {
    "present": (None, lambda: capture.present),
    "joint": (0, lambda: cleanup_joint.joint()),
    "joint96": (0, lambda: cleanup_joint.joint(96, 288)),
    "joint48": (0, lambda: cleanup_joint.joint(48, 240)),
    "edges": (0, lambda: cleanup_joint.edges_lmmse()),
    "window64, present": (64, lambda: capture.present),
    "window64, edges": (64, lambda: cleanup_joint.edges_lmmse("window64")),
    "window32, edges": (32, lambda: cleanup_joint.edges_lmmse("window32")),
    "window96, edges": (96, lambda: cleanup_joint.edges_lmmse("window96")),
    "factored": (0, lambda: cleanup_joint.factored()),
    "window64, factored": (64, lambda: cleanup_joint.factored("window64", 64)),
    "window96, factored": (96, lambda: cleanup_joint.factored("window96", 96)),
    "rephased": (0, lambda: cleanup_joint.factored(rephase=True)),
    "window64, rephased": (64, lambda: cleanup_joint.factored("window64", 64, True)),
    "window96, rephased": (96, lambda: cleanup_joint.factored("window96", 96, True)),
}


def scene(name, offset, rate, doppler):
    if name in SINGLE_CASES:
        case = common.load(name)
        return case if doppler else common.variant(case, untracked_offset_hz=0)
    return snr_loss.scene(name, offset, rate, doppler)


def window(case):
    return snr_loss.WINDOW if case.subframes == 20 else range(case.subframes)


def run_one(item):
    """SNR of every tracked user under each method, on one capture of the scene."""
    name, offset, rate, doppler, methods = item
    case = scene(name, offset, rate, doppler)
    subframes = window(case)
    generated = scenario.generate(case, doppler=doppler)
    values = {}
    for length in sorted({METHODS[m][0] for m in methods}, key=lambda value: -1 if value is None else value):
        locked = True
        engine = loop.LoopEngine(case) if case.schedule == "loop" else None
        with receive_window.windowed(generated, length):
            symbols, result = capture.capture(generated, engine, subframes)
        if engine is not None:
            for user in case.users:
                if user.tracked:
                    flags = common.lock_flags(result, user.path)
                    locked &= all(flags.get(j) for j in subframes)
                    if doppler:
                        error = common.loop_frequency_hz(engine, user.path) - common.true_frequency_hz(
                            case, user.path, case.subframes - 1)
                        locked &= abs(error) < 200
        for method in methods:
            if METHODS[method][0] == length:
                grid = capture.grid(symbols, METHODS[method][1](), case.subframes,
                                    rounding=METHODS[method][1]() is capture.present)
                values[method] = ({s.user.name: snr.user_snr(grid, s, subframes)
                                   for s in generated.users if s.user.tracked}, locked)
    return (name, offset, rate, doppler), case.untracked_offset_hz, values


def worst(reference, values):
    losses = {user: reference[user] - value for user, value in values.items()}
    user = max(losses, key=losses.get)
    return user, losses[user]


def tables(methods, workers):
    items = [(name, 0, 0, False, methods) for name in FULL_CELLS]
    items += [(name, None, None, doppler, methods) for name in SINGLE_CASES for doppler in (True, False)]
    items += [(name, f, r, True, methods) for name, f, r in itertools.product(FULL_CELLS, OFFSETS_HZ, RATES_HZ_PER_S)]
    results = {key: rest for key, *rest in common.parallel_map(run_one, items, workers)}

    rows, summary = [], {}
    scenes = [(name, None, None) for name in SINGLE_CASES]
    scenes += list(itertools.product(FULL_CELLS, OFFSETS_HZ, RATES_HZ_PER_S))
    for name, offset, rate in scenes:
        register, values = results[name, offset, rate, True]
        reference = results[(name, None, None, False) if offset is None else (name, 0, 0, False)][1]
        row = [name, "" if offset is None else offset, "" if rate is None else rate, register]
        for method in methods:
            snrs, locked = values[method]
            locked &= reference[method][1]
            user, loss = worst(reference[method][0], snrs)
            verdict = "met" if loss <= BAR_DB and locked else "missed"
            row += [user, common.fmt(loss), "yes" if locked else "no", verdict]
            entry = summary.setdefault((name, method), [0, 0, None])
            entry[0] += verdict == "met"
            entry[1] += 1
            if entry[2] is None or loss > entry[2][0]:
                entry[2] = (loss, user, offset, rate)
        rows.append(row)
    return rows, summary


def summary_table(summary, methods):
    rows = []
    for name in SINGLE_CASES + FULL_CELLS:
        row = [name]
        for method in methods:
            met, count, (loss, user, offset, rate) = summary[name, method]
            where = user if offset is None else f"{user}, {offset} Hz, {rate} Hz/s"
            row += [f"{met} of {count}", common.fmt(loss), where]
        rows.append(row)
    header = ["scene"]
    for method in methods:
        header += [f"rows met, {method}", f"worst loss, {method} (dB)", f"worst case, {method}"]
    return common.table(header, rows)


def every_table(rows, methods):
    header = ["scene", "offset (Hz)", "rate (Hz/s)", "UNTRACKED_OFFSET (Hz)"]
    for method in methods:
        header += [f"user, {method}", f"loss, {method} (dB)", f"locked, {method}", f"bar, {method}"]
    return common.table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--methods", default="present;joint")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--record", choices=("snr_attempt2", "snr_attempt3"))
    args = parser.parse_args()
    methods = tuple(args.methods.split(";"))
    rows, summary = tables(methods, args.workers)
    short = summary_table(summary, methods)
    full = every_table(rows, methods)
    print(short)
    print()
    print(full)
    if args.record:
        common.write_record(args.record, RECORDS[args.record][0],
                            RECORDS[args.record][1].format(summary=short, every=full))


RECORDS = {
    "snr_attempt2": ("Second cleanup attempt: joint estimate over a window", "{summary}\n\nEvery row:\n\n{every}"),
    "snr_attempt3": ("Third cleanup attempt", "{summary}\n\nEvery row:\n\n{every}"),
}


if __name__ == "__main__":
    main()
