"""Parts of the SNR loss that the present cleanup leaves, for the rows that miss the bar."""

import argparse

import numpy as np

from . import capture, common, snr_loss
from .. import scenario, snr
from ..fixed import cleanup, loop

# rows: (label, case, offset, rate, worst user)
ROWS = [("perf_full_opposite", "perf_full_opposite", f, r, "narrow") for f in (-2000, 2000)
        for r in (-5000, 0, 5000)]
ROWS.append(("cleanup_five_1prb", "cleanup_five_1prb", None, None, "fourth"))
BAR_DB = 0.5


def scene(name, offset, rate, doppler=True):
    if offset is None:
        case = common.load(name)
        return case if doppler else common.variant(case, untracked_offset_hz=0)
    return snr_loss.scene(name, offset, rate, doppler)


def window(case):
    return snr_loss.WINDOW if case.subframes == 20 else range(case.subframes)


def edge_subset(side):
    """The cleanup with only the lower or upper edges of every user."""
    def method(symbol):
        original = cleanup.edges
        cleanup.edges = lambda *args: [e for e in original(*args) if e.side == side]
        try:
            return capture.present(symbol)
        finally:
            cleanup.edges = original
    return method


def identity(symbol):
    return symbol.real, symbol.imag


METHODS = {"raw": identity, "both": capture.present, "lower": edge_subset(cleanup.LOWER),
           "upper": edge_subset(cleanup.UPPER)}


def energy(values, mask):
    return float(np.sum(np.abs(values[:, mask]) ** 2))


def run_part(item):
    """Error energy of one component at the worst user's data REs, per cleanup method."""
    label, name, offset, rate, user, part = item
    case = scene(name, offset, rate)
    subframes = window(case)
    host = common.variant(case, schedule="host")
    signal = next(s for s in scenario.generate(case, doppler=False).users if s.user.name == user)
    mask = signal.data_mask[list(subframes)]

    if part == "noise":
        silent = {u.name: {"power_db": -200.0} for u in case.users}
        generated = scenario.generate(common.variant(host, users=silent))
    else:
        silent = {u.name: {"power_db": -200.0} for u in case.users if u.name != part}
        generated = scenario.generate(common.variant(host, users=silent, snr_db=None))
    symbols, _ = capture.capture(generated, subframes=subframes)

    result = {}
    for key, method in METHODS.items():
        values = capture.grid(symbols, method, case.subframes, rounding=False)[:, list(subframes)]
        if part == user:
            reference = signal.received[:, list(subframes)]
            power, error = snr.slot_terms(values, reference, mask)
            result[key] = float(np.sum(error))
            result["signal"] = float(np.sum(power))
        else:
            result[key] = energy(values, mask)
    return item, result


def run_total(item):
    """SNR of the worst user with the present cleanup, loop or host schedule, with and without Doppler."""
    label, name, offset, rate, user, schedule, doppler = item
    case = scene(name, offset, rate, doppler)
    subframes = window(case)
    if schedule == "host":
        case = common.variant(case, schedule="host")
    generated = scenario.generate(case, doppler=doppler)
    engine = loop.LoopEngine(case) if case.schedule == "loop" else None
    symbols, _ = capture.capture(generated, engine, subframes)
    signal = next(s for s in generated.users if s.user.name == user)
    return item, snr.user_snr(capture.grid(symbols, capture.present, case.subframes), signal, subframes)


def adjacent(case, user):
    """Names of the users whose allocation touches the run just below and just above the user."""
    target = next(u for u in case.users if u.name == user).allocations[0]
    allocation = scenario.register_allocation(case, 0)
    owner = cleanup.owners([t["tracked"] for t in allocation], [t["first_prb"] for t in allocation],
                           [t["prb_count"] for t in allocation])
    low, high = target.first_prb, target.first_prb + target.prb_count - 1
    result = {}
    for side, start, step in (("lower", low - 1, -1), ("upper", high + 1, 1)):
        run = set()
        prb = start
        while 0 <= prb < cleanup.PRBS and owner[prb] == owner[start]:
            run.add(prb)
            prb += step
        result[side] = [u.name for u in case.users if u.name != user and any(
            a is not None and set(range(a.first_prb, a.first_prb + a.prb_count)) & run for a in u.allocations)]
    return result


def db(value, noise):
    return 10 * np.log10(1 + value / noise)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    parts, totals = [], []
    for label, name, offset, rate, user in ROWS:
        case = scene(name, offset, rate)
        for part in [u.name for u in case.users] + ["noise"]:
            parts.append((label, name, offset, rate, user, part))
        schedules = ("loop", "host") if case.schedule == "loop" else ("host",)
        for schedule in schedules:
            for doppler in (True, False):
                totals.append((label, name, offset, rate, user, schedule, doppler))
    part_results = dict(common.parallel_map(run_part, parts, args.workers))
    total_results = dict(common.parallel_map(run_total, totals, args.workers))

    rows = []
    for label, name, offset, rate, user in ROWS:
        case = scene(name, offset, rate)
        key = (label, name, offset, rate, user)
        near = adjacent(case, user)
        noise = part_results[key + ("noise",)]
        floor = noise["raw"]
        own = part_results[key + (user,)]
        lower = sum(part_results[key + (n,)]["lower"] for n in near["lower"])
        upper = sum(part_results[key + (n,)]["upper"] for n in near["upper"])
        pickup = sum(part_results[key + (n,)]["both"] - part_results[key + (n,)][side]
                     for side in ("lower", "upper") for n in near[side])
        further = sum(part_results[key + (u.name,)]["both"] for u in case.users
                      if u.name != user and u.name not in near["lower"] + near["upper"])
        tap_noise = noise["both"] - noise["raw"]
        total = lower + upper + pickup + further + tap_noise + own["both"]

        def loss(schedule):
            with_doppler = total_results.get(key + (schedule, True))
            without = total_results.get(key + (schedule, False))
            return None if with_doppler is None else without - with_doppler

        host_loss, loop_loss = loss("host"), loss("loop")
        measured = loop_loss if loop_loss is not None else host_loss
        row = (label, "host" if offset is None else f"{offset}", "" if rate is None else f"{rate}", user,
               common.fmt(measured), common.fmt(host_loss),
               "none" if loop_loss is None else common.fmt(loop_loss - host_loss),
               common.fmt(db(lower, floor)), common.fmt(db(upper, floor)), common.fmt(db(pickup, floor)),
               common.fmt(db(further, floor)), common.fmt(db(tap_noise, floor)), common.fmt(db(own["both"], floor)),
               common.fmt(db(total, floor)), common.fmt(db(further + own["both"], floor)))
        rows.append(row)
        print(label, offset, rate, near, {k: round(v / floor, 4) for k, v in
                                          (("lower", lower), ("upper", upper), ("pickup", pickup),
                                           ("further", further), ("tap noise", tap_noise), ("self", own["both"]))})

    header = ["case", "offset (Hz)", "rate (Hz/s)", "user", "loss (dB)", "ideal loop (dB)", "loop part (dB)",
              "lower run, own edge (dB)", "upper run, own edge (dB)", "far run through the user (dB)",
              "further runs (dB)", "tap noise (dB)", "own signal (dB)", "sum of parts (dB)",
              "adjacent runs exact (dB)"]
    text = common.table(header, rows)
    print(text)
    if args.no_record:
        return
    common.write_record("snr_loss_parts", "Parts of the SNR loss left by the cleanup", RECORD.format(table=text))


RECORD = """
Each row splits the loss of the worst user of a row that misses the bar into
its parts. The loss and the ideal-loop loss are the specification's SNR
measure against the same scene without Doppler, once with the loop engine and
once with the host schedule at the true offsets. Their difference is the
loop's part. Every other column comes from runs of the same scene on the host
schedule with one allocation alone and no noise, or with the noise alone,
through the fixed-point chain and the cleanup. The error energy that each of
them leaves on the user's data REs over the window is divided by the noise
energy on the same REs, and a part is shown as 10 log10(1 + ratio), the loss
it would cause alone. The parts are energies of independent sources, so they
add, and the sum of parts agrees with the ideal-loop loss to within about
0.15 dB, the spread of cross terms over one seed.

The columns are the lower and upper run each cleaned by its own edge (near
neighbour), the error that the far edge adds when its taps pick up the other
run's leakage through the user (far neighbour), everything that comes from
allocations beyond the adjacent runs, the noise of the tap bins carried into
the user's REs by the estimate, and the user's own signal after the chain.
The last column is the loss that would stay if both adjacent runs were
removed exactly, with their true data.

{table}
"""


if __name__ == "__main__":
    main()
