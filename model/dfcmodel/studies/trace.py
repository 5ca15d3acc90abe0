"""Per-DMRS trace of one tracked user through a case, and its SNR loss per stretch of subframes."""

import argparse
import textwrap

from .. import snr
from . import common


RECORDS = {
    "doppler_coast": (
        "Coasting at 1.8 kHz and 5 kHz/s", "3-5,7-9,12-14,19-23,21-23",
        "The user is locked by subframe 3, which runs stale after a late commit. It "
        "then has no allocation in subframe 6 (a gap of three DMRS intervals), in "
        "subframes 10 and 11 (five intervals) and in subframes 15 to 18 (nine "
        "intervals, beyond the coast bound of eight). The first two coasts keep lock "
        "and pair across the gap. The third clears lock when the gap passes eight "
        "intervals, and the user reacquires through the discriminator."),
    "doppler_moved": (
        "User moved between subframes", "3-15,4-8,9-15",
        "The user has a timing error of 0.4 µs at 1.8 kHz and 5 kHz/s. The "
        "baseband moves it by 10 PRBs after subframes 4 and 6 (6 PRBs held in both "
        "DMRS), then to PRBs that it did not hold (no pair at subframe 9, symbol 3), "
        "by 2 PRBs, and back to the bottom of the band (no pair at subframe 13). "
        "Pairs are formed over the PRBs held in both DMRS only, so the channel "
        "phase that the timing error gives each PRB cancels, and the frequency "
        "stays within a few hertz through every move."),
}


def trace_rows(case, engine, path):
    user = next(u for u in case.users if u.path == path)
    rows = []
    for tag, measurements, states in engine.history:
        j = tag["subframe_index"]
        alloc = user.allocations[j] if j < case.subframes else None
        measurement = measurements[path]
        frequency, _, locked = states[path]
        if tag["stale"]:
            state = "stale"
        elif alloc is None:
            state = "no PRB"
        else:
            state = f"PRB {alloc.first_prb} to {alloc.first_prb + alloc.prb_count - 1}"
        error = frequency / 2 ** 48 * common.SAMPLE_RATE - common.true_frequency_hz(case, path, j, tag["symbol"])
        rows.append((j, tag["symbol"], state, "yes" if measurement.pair else "", f"{error:.1f}",
                     "yes" if locked else ""))
    return rows


def stretch_losses(case, path, stretches, with_doppler, without):
    rows = []
    signal = next(s for s in with_doppler[2].users if s.user.path == path)
    reference = next(s for s in without[2].users if s.user.path == path)
    for low, high in stretches:
        window = range(low, high + 1)
        a = snr.user_snr(without[0].grid(), reference, window)
        b = snr.user_snr(with_doppler[0].grid(), signal, window)
        rows.append((f"{low} to {high}", f"{a:.2f}", f"{b:.2f}", f"{a - b:.2f}", "met" if a - b <= 0.5 else "missed"))
    return rows


def parse_stretches(text):
    return [tuple(int(x) for x in part.split("-")) for part in text.split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(RECORDS))
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()
    title, stretches, note = RECORDS[args.case]

    case = common.load(args.case)
    path = next(u for u in case.users if u.tracked).path
    with_doppler = common.run_case(case, doppler=True)
    without = common.run_case(case, doppler=False)
    rows = trace_rows(case, with_doppler[1], path)
    trace = common.table(["subframe", "symbol", "allocation", "paired", "frequency error (Hz)", "locked"], rows)
    losses = common.table(["subframes", "SNR without Doppler (dB)", "SNR with Doppler (dB)", "loss (dB)",
                           "bar 0.5 dB"], stretch_losses(case, path, parse_stretches(stretches),
                                                         with_doppler, without))
    print(trace)
    print(losses)
    if args.no_record:
        return
    text = f"""
{textwrap.fill(note, 76)}

Case ``{args.case}``, run with and without Doppler through the fixed-point
receiver, NCO, FFT, estimator, loop engine and mapper, no cleanup. The trace
gives the loop state after each DMRS symbol, with the frequency error against
the true offset at the centre of that symbol.

{losses}

{trace}
"""
    common.write_record(args.case, title, text)


if __name__ == "__main__":
    main()
