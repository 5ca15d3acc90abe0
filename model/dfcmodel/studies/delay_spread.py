"""SNR loss after lock on linear multipath channels, against the prefix margin of the receive window."""

import argparse
import itertools
import json
import math

from . import common, snr_loss
from .. import pipeline, scenario
from ..fixed import loop, window
from ..fixed.receiver import CP, EXTENDED_CP

SAMPLE_RATE_MHZ = 30.72
MARGIN = int(CP[1]) - window.LENGTH
EXTENDED_MARGIN = int(EXTENDED_CP[0]) - window.LENGTH

# two taps, the first at the frame and the second at the largest excess delay,
# either as strong as the first or 6 dB below it
LARGEST_DELAYS = (0, 40, 64, 80, 96, 120)
SECOND_TAP_DB = (0.0, -6.0)

# in extended CP the same steps against its free prefix of 448 samples: half of it, the free prefix, 16 and 32
# samples into the folded tail, the whole prefix and beyond
EXTENDED_LARGEST_DELAYS = (0, 224, 448, 464, 480, 512, 544)

# EVA and ETU of the E-UTRA base station radio specification, annex B.2, with fixed tap powers on the sample grid
PROFILES_NS = {
    "EVA": ((0, 30, 150, 310, 370, 710, 1090, 1730, 2510),
            (0.0, -1.5, -1.4, -3.6, -0.6, -9.1, -7.0, -12.0, -16.9)),
    "ETU": ((0, 50, 120, 200, 230, 500, 1600, 2300, 5000),
            (-1.0, -1.0, -1.0, 0.0, 0.0, 0.0, -3.0, -5.0, -7.0)),
}

# the radio's frame marker against the channel's first tap, in samples
TIMINGS = (-15, 0, 15)

# the full cell runs the weaker second tap only, at its users' own timing
SCENES = {"perf_lone": TIMINGS, "perf_full_opposite": (0,)}
OFFSETS_HZ = snr_loss.OFFSETS_HZ
RATES_HZ_PER_S = snr_loss.RATES_HZ_PER_S
WINDOW = snr_loss.WINDOW
BAR_DB = snr_loss.BAR_DB


def profile(name):
    """Tap delays in samples and powers in dB of a named profile ("EVA", or "-6 dB, 96" for two taps)."""
    if name in PROFILES_NS:
        delays, powers = PROFILES_NS[name]
        return [round(d * SAMPLE_RATE_MHZ / 1000) for d in delays], list(powers)
    power, largest = name.split(" dB, ")
    return ([0, int(largest)], [0.0, float(power)]) if int(largest) else ([0], [0.0])


def scene(name, channel, timing, offset, rate, doppler, cyclic=False, extended=False):
    """The scenario with every user on the channel, moved by timing samples against the frame.

    Each user keeps its own timing error on the sample grid, so the full cell
    spreads its users from -12 to +15 samples around the frame.
    """
    case = snr_loss.scene(name, offset, rate, doppler, extended)
    delays, powers = profile(channel)
    changes = {}
    for user in case.users:
        own = 0 if name == "perf_lone" else round(user.timing_us * SAMPLE_RATE_MHZ)
        changes[user.name] = {"timing_us": (own + timing) / SAMPLE_RATE_MHZ,
                              "channel": {"type": "linear", "delays": delays, "powers_db": powers,
                                          "cyclic": cyclic}}
    return common.variant(case, users=changes)


def run_one(item):
    name, channel, timing, offset, rate, doppler, mode, *prefix = item
    case = scene(name, channel, timing, offset, rate, doppler, cyclic=mode == "cyclic",
                 extended=bool(prefix and prefix[0]))
    generated = scenario.generate(case, doppler=doppler)
    engine = loop.LoopEngine(case)
    plain = mode == "plain"
    result = pipeline.run(generated, loop=engine, cleanup=snr_loss.bypass if plain else None,
                          receive_window=not plain)
    snrs = common.user_snrs(result, generated, WINDOW)
    locked = {}
    for user in case.users:
        if user.tracked:
            # the run without Doppler can take a wrong branch too, and is then no reference
            true = common.true_frequency_hz(case, user.path, case.subframes - 1) if doppler else 0.0
            on_branch = abs(common.loop_frequency_hz(engine, user.path) - true) < 200
            flags = common.lock_flags(result, user.path)
            locked[user.name] = all(flags.get(j) for j in WINDOW) and on_branch
    return item, snrs, locked


def readings(channel, extended=False):
    """First discriminator readings (Hz), delays from the phase of P (us) and final loop frequency (Hz).

    The lone user runs on the taps applied cyclically, without Doppler.
    """
    case = scene("perf_lone", channel, 0, 0, 0, False, cyclic=True, extended=extended)
    engine = loop.LoopEngine(case)
    seen = []
    measure = engine._measure

    def record(user, result, measurement):
        slope = loop.timing_slope(result)
        reading = loop.discriminator_reading(result.numerator, result.denominator, slope, result.timing)
        seen.append((reading, slope))
        return measure(user, result, measurement)

    engine._measure = record
    pipeline.run(scenario.generate(case, doppler=False), loop=engine)
    # the first two readings come before the loop writes the NCO
    hertz = [r / 65536 / (loop.INTERVAL / 30.72e6) for r, _ in seen[:2] if r is not None]
    delays = [-s / 65536 / (2 * math.pi * 15e3) * 1e6 for _, s in seen]
    return hertz, delays, common.loop_frequency_hz(engine, 0)


def conditions(names, extended=False):
    largest = EXTENDED_LARGEST_DELAYS if extended else LARGEST_DELAYS
    for name in names:
        powers = SECOND_TAP_DB if name == "perf_lone" else SECOND_TAP_DB[1:]
        channels = [f"{p:g} dB, {d}" for p in powers for d in largest]
        if name == "perf_lone":
            channels += list(PROFILES_NS)
        for channel, timing in itertools.product(channels, SCENES[name]):
            yield name, channel, timing


def describe(channel):
    if channel in PROFILES_NS:
        delays, _ = profile(channel)
        return f"{channel}, {delays[-1]}"
    return f"two taps, {channel}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenarios", default=",".join(SCENES))
    parser.add_argument("--no-record", action="store_true")
    parser.add_argument("--workers", type=int)
    parser.add_argument("--results", help="JSON file of the raw results, written after the runs")
    parser.add_argument("--reuse", action="store_true", help="read the raw results instead of running")
    parser.add_argument("--extended", action="store_true",
                        help="every scene in extended CP, with delays against its prefix, record delay_spread_extended")
    args = parser.parse_args()
    names = args.scenarios.split(",")
    prefix = (True,) if args.extended else ()

    items = []
    for name, channel, timing in conditions(names, args.extended):
        items += [(name, channel, timing, 0, 0, False, mode) + prefix for mode in ("cyclic", "linear", "plain")]
        items += [(name, channel, timing, f, r, True, "linear") + prefix
                  for f, r in itertools.product(OFFSETS_HZ, RATES_HZ_PER_S)]
    if args.reuse:
        with open(args.results) as handle:
            raw = json.load(handle)
    else:
        raw = [[list(item), snrs, locked] for item, snrs, locked in common.parallel_map(run_one, items, args.workers)]
        if args.results:
            with open(args.results, "w") as handle:
                json.dump(raw, handle)
    results = {tuple(item)[:7]: (snrs, locked) for item, snrs, locked in raw}
    items = [item[:7] for item in items]
    missing = [item for item in items if item not in results]
    if missing:
        raise SystemExit(f"{len(missing)} runs missing from {args.results}, the first {missing[0]}")

    rows, every, misses = [], [], []
    for name, channel, timing in conditions(names, args.extended):
        cyclic = results[name, channel, timing, 0, 0, False, "cyclic"][0]
        reference, reference_locked = results[name, channel, timing, 0, 0, False, "linear"]
        plain = results[name, channel, timing, 0, 0, False, "plain"][0]
        held = all(all(results[name, channel, timing, 0, 0, False, mode][1].values())
                   for mode in ("cyclic", "linear", "plain"))

        # fold cost of the worst user, against the same taps applied cyclically
        costs = {user: cyclic[user] - reference[user] for user in reference}
        costly = max(costs, key=costs.get)

        # a loss means something only where both runs hold the right branch
        worst, met = None, 0
        for f, r in itertools.product(OFFSETS_HZ, RATES_HZ_PER_S):
            snrs, locked = results[name, channel, timing, f, r, True, "linear"]
            user, loss = snr_loss.worst_loss(reference, snrs)
            row_locked = all(locked.values()) and all(reference_locked.values())
            verdict = "met" if loss <= BAR_DB and row_locked else "missed"
            met += verdict == "met"
            if row_locked and (worst is None or loss > worst[0]):
                worst = (loss, user, f, r)
            every.append((name, describe(channel), timing, f, r, f"{reference[user]:.2f}", f"{snrs[user]:.2f}",
                          f"{loss:.2f}", user, "yes" if row_locked else "no", verdict))
            if verdict == "missed":
                misses.append(every[-1])

        count = len(OFFSETS_HZ) * len(RATES_HZ_PER_S)
        delays, _ = profile(channel)
        user = next(u for u in scene(name, channel, timing, 0, 0, False, extended=args.extended).users
                    if u.name == costly)
        arrival = delays[-1] + round(user.timing_us * SAMPLE_RATE_MHZ)
        rows.append((name, describe(channel), timing, arrival, f"{cyclic[costly]:.2f}", f"{reference[costly]:.2f}",
                     f"{costs[costly]:.2f}", f"{plain[costly]:.2f}", costly, "yes" if held else "no",
                     f"{met} of {count}", f"{worst[0]:.2f}" if worst else "none locked",
                     f"{worst[1]}, {worst[2]} Hz, {worst[3]} Hz/s" if worst else ""))

    summary = common.table(
        ["scenario", "channel, last tap (samples)", "marker timing (samples)", "last arrival (samples)",
         "SNR, cyclic taps (dB)", "SNR (dB)", "fold cost (dB)", "SNR, plain window (dB)", "user",
         "locked without Doppler", "rows met", "worst loss, locked rows (dB)", "worst case"], rows)
    listing = common.table(
        ["scenario", "channel, last tap (samples)", "timing (samples)", "offset (Hz)", "rate (Hz/s)",
         "SNR without Doppler (dB)", "SNR with Doppler (dB)", "loss (dB)", "user", "both locked", "bar 0.5 dB"],
        every)
    # what the branch choice sees on equal echoes
    probes = []
    probe_channels = ("0 dB, 40", "0 dB, 64", "0 dB, 80", "0 dB, 96", "0 dB, 120", "-6 dB, 96")
    if args.extended:
        probe_channels = ("0 dB, 40", "0 dB, 96", "0 dB, 224", "0 dB, 448", "0 dB, 480", "-6 dB, 448")
    for channel in probe_channels:
        hertz, delays, final = readings(channel, args.extended)
        group = profile(channel)[0][-1] / 2 / SAMPLE_RATE_MHZ if channel.startswith("0 dB") else None
        probes.append((describe(channel), " and ".join(f"{h:.0f}" for h in hertz),
                       f"{min(delays):.2f} to {max(delays):.2f}", f"{group:.2f}" if group else "",
                       f"{final:.0f}"))
    probe_table = common.table(["channel, last tap (samples)", "first two readings (Hz)",
                                "delay from the phase of P (us)", "group delay of the pair (us)",
                                "loop frequency at the end (Hz)"], probes)

    print(summary)
    print()
    print(probe_table)
    print()
    print(common.table(["scenario", "channel", "timing", "offset", "rate", "without", "with", "loss", "user",
                        "locked", "bar"], misses) if misses else "no row misses the bar")
    if args.no_record:
        return
    if args.extended:
        write_extended(summary, probe_table, listing, misses)
        return

    missed = "\n".join(f"- ``{row[0]}``, {row[1]}, timing {row[2]}, {row[3]} Hz and {row[4]} Hz/s: "
                       f"{row[7]} dB ({row[8]}, both locked: {row[9]})" for row in misses) or "- none"
    text = f"""
Each condition runs a scene through the fixed-point receiver, NCO with the
receive window, FFT, estimator, loop engine, inter-carrier cleanup and
mapper on a linear channel. That is a tapped delay line on the continuous
sample stream, so the end of each symbol runs into the prefix and body of
the next one. Every user of the scene gets the same taps with its own random
phases. The two-tap channels have one tap at the frame and one at the
largest excess delay, either as strong as the first (0 dB) or 6 dB below it.
A largest delay of 0 is a single tap, the same in both. EVA and ETU are the
profiles of the E-UTRA base station radio transmission and reception
specification, annex B.2, with their delays rounded to whole
samples and fixed tap powers (no fading).

The marker timing moves every user against the radio's frame marker, in
whole samples (15 samples is 0.49 µs). In ``perf_full_opposite`` every user
also keeps its own timing error on the sample grid, -12 to +15 samples. The
last arrival is the largest tap delay plus the timing of the user in the
row. The previous symbol reaches the folded prefix samples once the last
arrival passes {MARGIN} samples, and reaches the body past {int(CP[1])}.

Three runs without Doppler come with every condition: the taps applied
cyclically (the same user with a clean prefix), the linear channel with the
receive window and the cleanup (the reference of the bar), and the linear
channel with neither (the plain FFT window). The fold cost is the SNR of the
first run less that of the second, for the user that loses most. The 15
offset and rate pairs of *SNR loss after lock* are then run on the linear
channel, and each row's loss is taken against the reference of the same
channel. A row meets the bar when its worst tracked user loses at most
{BAR_DB} dB and both runs keep every tracked user locked within 200 Hz of its
true frequency through subframes {WINDOW.start} to {WINDOW.stop - 1}. The SNR is
taken at 20 dB per RE, with one seed per scenario.

{summary}

**Fold.** Up to a last arrival of 96 samples (3.1 µs) the fold costs at most
0.01 dB, and at 105 and 111 samples at most 0.08 dB. The sin² ramp gives the
first prefix samples almost no weight (the first 16 carry 0.8 of one sample
between them), so the margin ends softly. At 120 samples the fold costs
0.26 dB with the second tap 6 dB down and 0.61 dB with equal taps, and at
135 samples 0.88 and 1.94 dB. EVA (77 samples) costs nothing at any timing.
ETU reaches past the prefix (154 samples) and costs the fold 0.37 dB, where
the plain window reads 0.09 dB below the clean fold. A user 15 samples early
costs the fold at most 0.01 dB, because the end of the body, where the next
symbol's prefix now falls, has almost no weight either. The plain window
reads 1.8 to 3.0 dB below the clean fold on the same users, and path 5 keeps
that window, so untracked users that arrive early lose as much.

**Doppler bar.** Wherever the loop holds the right branch, every row up to a
last arrival of 111 samples meets the bar, with a worst loss of 0.09 dB (the
3-PRB user of the full cell). The fold causes one miss. In the full cell with
the second tap at 120 samples, the 3-PRB user (last arrival 123 samples)
loses 0.57 dB at -2 kHz and -5 kHz/s, on top of a fold cost of 0.39 dB. Its
neighbours at the opposite offset also carry the previous symbol in their
folded samples, and we have not split that loss into its parts.

**Branch choice on equal echoes.** With two equal taps 80 or 96 samples
apart the loop settles 2 kHz off even without Doppler, and no row meets the
bar. With 120 samples the run without Doppler holds, but 6 of the 15 rows
with Doppler lock 2 kHz off. The cyclic taps and the plain window give the
same result, so the receive window is not the cause. The echo puts nulls
every 21 to 26 subcarriers, and the discriminator takes the channel's change
across each PRB for leakage. The table below repeats the lone user without
Doppler on the taps applied cyclically. Its first two readings, taken before
the loop writes the NCO, are -3.4 and +2.4 kHz at 80 samples and -2.6 and
+2.1 kHz at 96, against -0.08 and +0.06 kHz at 40 samples. The phase of *P*
gives a delay of at most 0.36 µs there, where the pair's group delay is 1.30
and 1.56 µs, so the timing-slope correction does not take the bias out. The
likely reason is that the channel's sign flips at every null. At 40 and 64
samples the delay from *P* stops at its limit of 0.6 µs.

{probe_table}

**What a change would cost.** More late margin for the fold costs leakage or
early margin. A 48-sample fold would leave 96 samples, but the cleanup's
tables are designed for 64 and its tightest case (five 1-PRB users,
0.39 dB) would get worse by an amount we have not run. Taking the whole
window 16 samples earlier would move 16 samples of margin from early to late
arrivals, and it changes the cleanup's linear phase and tables, the NCO's
take-up and the receiver's prefix indices. Equal echoes need a change of the
discriminator, which would have to take the channel's change within a PRB
out of its self term, for example from the neighbouring PRBs' Ẑ. That
touches the estimator and the loop engine in the model and the RTL and needs
the discriminator sweep and the lock and SNR runs again on selective
channels. None of these was run or costed in resources.

Rows that miss the 0.5 dB bar:

{missed}

Every row with Doppler:

{listing}
"""
    common.write_record("delay_spread", "Delay spread and timing margin of the receive window", text)


# what the extended-CP run shows, written after it
EXTENDED_FINDINGS = """
**Fold.** Up to a last arrival of 464 samples (15.1 µs), the 448 free
samples and the first 16 folded ones, the fold costs at most 0.01 dB on
every channel, and 0.02 dB at 465 samples. Past that it grows as the sin²
weights rise: 0.10 to 0.12 dB with the second tap 6 dB down and 0.26 to
0.29 dB with equal taps at 479 and 480 samples, 0.58 to 1.36 dB at 495, and
0.71 to 6.56 dB once the last arrival reaches the end of the prefix (497
samples and more). EVA and ETU (154 samples) lie well inside the free part and
cost nothing at any timing. A user 15 samples early costs the fold at most
0.02 dB wherever its last arrival stays within 465 samples, and the plain
window reads 1.6 to 2.8 dB below the clean fold on the same users, as in
normal CP.

**Doppler bar.** Every row of the lone user meets the bar, up to a last
arrival of 559 samples with a worst loss of 0.08 dB, because the bar
compares with the same linear channel without Doppler and the fold's cost is
in both runs. In the full cell every row meets the bar up to a last arrival
of 495 samples (worst 0.35 dB, the 3-PRB user with the second tap at 480
samples, at -2 kHz and -5 kHz/s). The one miss is the full cell with the
second tap at 512 samples (last arrival 527, past the prefix): 0.52 dB at
+2 kHz and +5 kHz/s on a fold cost of 2.41 dB. At 544 samples the same cell
meets the bar again with 0.28 dB, so past the prefix the loss of one draw
sits close to the bar either way.

**Equal echoes.** Every equal-echo condition of this run, 224 to 544 samples
apart, holds the right branch with and without Doppler. The nulls of such an
echo are 4 to 9 subcarriers apart, so each PRB holds several of them, and
the first readings stay within ±0.94 kHz (905 and -933 Hz at 448 samples).
The equal echo of 96 samples, which the normal-CP record misses, reads -2.5
and +2.0 kHz in extended CP too, and the loop settles 2,004 Hz off without
Doppler (table below). That miss belongs to the discriminator, not to the
prefix, and extended CP keeps it.

**Supported range.** Extended CP supports a last arrival of up to 464 samples
(15.1 µs) and an early timing error of up to 0.5 µs, where the fold costs at
most 0.01 dB and every row meets the bar, apart from the equal echoes of
80 to 96 samples that the discriminator misreads in both modes.
"""


def write_extended(summary, probe_table, listing, misses):
    """The record of the same study in extended CP, against its 448 free prefix samples."""
    missed = "\n".join(f"- ``{row[0]}``, {row[1]}, timing {row[2]}, {row[3]} Hz and {row[4]} Hz/s: "
                       f"{row[7]} dB ({row[8]}, both locked: {row[9]})" for row in misses) or "- none"
    text = f"""
The study of *Delay spread and timing margin of the receive window* again,
with every subframe in extended cyclic prefix (case key ``extended_cp``).
The 512-sample prefix keeps the fold of 64 samples (CP samples 448 to 511),
so the previous symbol reaches the folded samples once the last arrival
passes {EXTENDED_MARGIN} samples (14.6 µs), and reaches the body past
{int(EXTENDED_CP[0])}. Each condition runs a scene through the fixed-point
receiver, NCO with the receive window, FFT, estimator, loop engine,
inter-carrier cleanup and mapper on a linear channel, a tapped delay line on
the continuous sample stream. Every user of the scene gets the same taps with
its own random phases. The two-tap channels have one tap at the frame and
one at the largest excess delay, as strong as the first (0 dB) or 6 dB below
it, with the largest delays placed against the extended prefix: half of the
free part ({EXTENDED_LARGEST_DELAYS[1]}), the free part ({EXTENDED_MARGIN}),
16 and 32 samples into the folded tail, the whole prefix (512) and beyond
(544). EVA and ETU are the profiles of the E-UTRA base station radio
transmission and reception specification, annex B.2, on the sample grid with
fixed tap powers. The marker timing moves every user by -15, 0 and 15
samples (±0.49 µs) in ``perf_lone``, and ``perf_full_opposite`` keeps its
users' own timing errors (-12 to +15 samples).

The runs and their measures are those of the normal-CP record: the taps
applied cyclically, the linear channel with the receive window and cleanup
(the reference of the bar) and with neither (the plain window), all without
Doppler, then the 15 offset and rate pairs of *SNR loss after lock* on the
linear channel. The fold cost is the SNR with cyclic taps less that on the
linear channel, for the user that loses most, and a row meets the bar when
its worst tracked user loses at most {BAR_DB} dB against the same channel
without Doppler and both runs keep every tracked user locked within 200 Hz
through subframes {WINDOW.start} to {WINDOW.stop - 1}, at 20 dB SNR per RE
with one seed per scenario.

{summary}
{EXTENDED_FINDINGS}
Branch choice on equal echoes, the lone user without Doppler on the taps
applied cyclically (first two readings before the loop writes the NCO):

{probe_table}

Rows that miss the 0.5 dB bar:

{missed}

Every row with Doppler:

{listing}
"""
    common.write_record("delay_spread_extended", "Delay spread and timing margin of the receive window, extended CP",
                        text)


if __name__ == "__main__":
    main()
