"""Full-length checks on the top-level testbench's trace: link rates, whole bodies, DMRS updates and lock."""

import json
import os

RADIO_CLOCK_HZ = 122.88e6
RADIO_BITS_PER_CLOCK = 16
BODY = 2048
PREFIX = 64
SUBFRAME_SYMBOLS = 14
EXTENDED_SYMBOLS = 12
RE_BITS = 2400 * 32
FIFO_DEPTH = 512
LOCAL_NS = 1000.0 / 122.88

# The radio clock may wander by 100 ppm, and the measures are good to a few ppm.
RATE_TOLERANCE = 150e-6

# symbol periods of 8,768 and 8,832 clocks, 10,240 in extended CP, stretched by the drift
PERIODS = (8768, 8832, 10240)
PERIOD_SLACK = 4

FIRST_USE = 3
DMRS = {False: (3, 10), True: (2, 8)}

CHECKS = ("radio", "bodies", "baseband", "dmrs", "lock")


class Trace:
    def __init__(self, path):
        self.markers, self.stops, self.headers = [], [], []
        self.bodies, self.partial, self.body_starts, self.events, self.writes = [], [], [], [], []
        self.final = None
        with open(path) as handle:
            for line in handle:
                field = line.split()
                if not field:
                    continue
                kind, rest = field[0], field[1:]
                if kind == "M":
                    self.markers.append((float(rest[0]), int(rest[1]), int(rest[2]), float(rest[3]), int(rest[4]),
                                         int(rest[5]), int(rest[6]) if len(rest) > 6 else None))
                elif kind == "X":
                    self.stops.append((float(rest[0]), int(rest[1]), int(rest[2])))
                elif kind == "H":
                    self.headers.append((float(rest[0]), int(rest[1], 16), int(rest[2]), int(rest[3])))
                elif kind == "S":
                    self.bodies.append(tuple(int(v) for v in rest))
                elif kind == "P":
                    self.partial.append(tuple(int(v) for v in rest))
                elif kind == "B":
                    self.body_starts.append(tuple(int(v) for v in rest))
                elif kind == "E":
                    self.events.append(tuple(int(v) for v in rest))
                elif kind == "W":
                    self.writes.append((int(rest[0]), int(rest[1]), int(rest[2]), int(rest[3], 16)))
                elif kind == "F":
                    self.final = {"level_max": int(rest[0]), "taken": int(rest[1]), "writes": int(rest[2]),
                                  "overflows": int(rest[3]), "edges": int(rest[4]), "open": int(rest[5])}


def symbols_per_subframe(extended):
    return EXTENDED_SYMBOLS if extended else SUBFRAME_SYMBOLS


class Modes:
    """Prefix mode by subframe number, taken in time order from the headers of expect.txt.

    A case can hold a subframe number more than once, so the items of a trace
    are looked up in their own order, each from where the one before was found.
    """

    def __init__(self, vectors):
        self.sequence = []
        path = os.path.join(vectors, "expect.txt")
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    if line.startswith("H "):
                        word = int(line.split()[1], 16)
                        entry = (word >> 20 & 0xF, bool(word >> 7 & 1))
                        if not self.sequence or self.sequence[-1] != entry:
                            self.sequence.append(entry)

    def walker(self):
        position = [0]

        def mode_of(subframe):
            for index in range(position[0], len(self.sequence)):
                if self.sequence[index][0] == subframe:
                    position[0] = index
                    return self.sequence[index][1]
            return self.sequence[-1][1] if self.sequence else False
        return mode_of


def radio(trace, summary, plant, modes):
    """Radio link at full rate in the measured clock, every body and CP tail sample written, no overflow."""
    figures, failures = [], []
    nominal = RADIO_CLOCK_HZ * (0.999 if plant == "radio" else 1.0)
    mode_of = modes.walker()
    rates, written = [], []
    stopped_lines = [line for _, line, _ in trace.stops]
    for first, second in zip(trace.markers, trace.markers[1:]):
        extended = mode_of(first[6]) if first[6] is not None else False
        if any(first[1] <= line < second[1] for line in stopped_lines):
            continue
        per_subframe = symbols_per_subframe(extended) * (PREFIX + BODY) + (1 if plant == "radio" else 0)
        clock = (second[2] - first[2]) / ((second[3] - first[3]) * 1e-9)
        rates.append(clock)
        written.append(second[4] - first[4])
        if abs(clock / nominal - 1) > RATE_TOLERANCE:
            failures.append(f"radio clock {clock / 1e6:.6f} MHz between the markers at lines {first[1]} and "
                            f"{second[1]}, more than {RATE_TOLERANCE * 1e6:.0f} ppm from {nominal / 1e6:.4f} MHz")
        if second[4] - first[4] != per_subframe:
            failures.append(f"{second[4] - first[4]} FIFO writes between the markers at lines {first[1]} and "
                            f"{second[1]}, not {per_subframe}")
    if not rates:
        failures.append("no two subframe markers without a stop between them, so the radio rate was not measured")
    else:
        figures.append(f"radio clock over {len(rates)} subframes: {min(rates) / 1e6:.6f} to {max(rates) / 1e6:.6f} MHz, "
                       f"link {RADIO_BITS_PER_CLOCK * min(rates) / 1e9:.6f} to "
                       f"{RADIO_BITS_PER_CLOCK * max(rates) / 1e9:.6f} Gb/s")
        figures.append(f"FIFO writes per measured subframe: {min(written)} to {max(written)} "
                       f"({', '.join(sorted({str(w) for w in written}))})")
    final = trace.final
    if final is None:
        failures.append("the trace has no final counts")
        return figures, failures
    if final["overflows"]:
        failures.append(f"{final['overflows']} FIFO overflows")
    if final["level_max"] >= FIFO_DEPTH:
        failures.append(f"FIFO level reached {final['level_max']}")
    figures.append(f"FIFO: {final['writes']} writes, {final['overflows']} overflows, largest level "
                   f"{final['level_max']} of {FIFO_DEPTH}")
    return figures, failures


def bodies(trace, summary, plant):
    """Every body that the model takes in reaches the local stream whole and in order."""
    figures, failures = [], []
    expected = [tuple(b) for b in summary["bodies"]]
    if plant == "bodies":
        expected = expected[:40] + expected[41:]
    seen = [(subframe, symbol) for _, subframe, symbol in trace.bodies]
    # the testbench stops once the last listed symbol is out, so later bodies may be missing
    if seen[:len(expected)] != expected[:len(seen)] or len(seen) < len(expected) - 3:
        mismatch = next((i for i, (a, b) in enumerate(zip(seen, expected)) if a != b), min(len(seen), len(expected)))
        failures.append(f"whole bodies differ from the model at body {mismatch}: "
                        f"{seen[mismatch:mismatch + 2]} against {expected[mismatch:mismatch + 2]}")
    allowed = summary["status"]["radio_losses"]
    if len(trace.partial) > allowed:
        failures.append(f"{len(trace.partial)} bodies cut short with {allowed} radio losses: {trace.partial[:3]}")
    if trace.final is None:
        failures.append("the trace has no final counts")
        return figures, failures
    # the body in progress when the run ends counts as well
    whole = BODY * len(seen) + sum(p[3] for p in trace.partial) + trace.final["open"]
    if trace.final["taken"] != whole:
        failures.append(f"{trace.final['taken']} samples on the local stream, but the bodies hold {whole}")
    figures.append(f"bodies: {len(seen)} whole ({BODY * len(seen)} samples), {len(expected)} from the model, "
                   f"{len(trace.partial)} cut short {[p[3] for p in trace.partial]}")
    return figures, failures


def baseband(trace, summary, plant):
    """Link rate over whole subframes of evenly spaced headers in one prefix mode."""
    figures, failures = [], []
    scale = 0.999 if plant == "baseband" else 1.0
    headers = [(t, bool(word >> 7 & 1)) for t, word, _, comparing in trace.headers if comparing]
    times = [t for t, _ in headers]
    segments, begin = [], 0
    for i in range(1, len(times) + 1):
        even = i < len(times) and headers[i][1] == headers[i - 1][1] and \
            any(abs((times[i] - times[i - 1]) / LOCAL_NS - p) <= PERIOD_SLACK for p in PERIODS)
        if not even:
            segments.append((begin, i - 1))
            begin = i
    measured = []
    for first, last in segments:
        extended = headers[first][1]
        symbols = symbols_per_subframe(extended)
        nominal = RE_BITS * symbols * 1000 * scale
        count = (last - first) // symbols * symbols
        if count == 0:
            continue
        rate = count * RE_BITS / ((times[first + count] - times[first]) * 1e-9)
        measured.append((count // symbols, rate, extended))
        if abs(rate / nominal - 1) > RATE_TOLERANCE:
            failures.append(f"baseband link {rate / 1e6:.4f} Mb/s over {count} symbols from header {first}, more "
                            f"than {RATE_TOLERANCE * 1e6:.0f} ppm from {nominal / 1e6:.4f} Mb/s")
    if not measured:
        failures.append("no whole subframe of evenly spaced headers, so the baseband rate was not measured")
    for subframes, rate, extended in measured:
        figures.append(f"baseband link over {subframes} {'extended' if extended else 'normal'} subframes: "
                       f"{rate / 1e6:.4f} Mb/s of REs ({RE_BITS // 32} REs per symbol)")
    return figures, failures


def schedule_rounds(path, plant=None):
    """The model's rounds in order, each with its DMRS, its writes and whether a loop reset may cut it."""
    rounds = []
    with open(path) as handle:
        for number, line in enumerate(handle):
            field = line.split()
            if not field or field[0] != "U":
                continue
            subframe, dmrs_symbol, index, user, symbol = (int(v) for v in field[1:6])
            data = int(field[6], 16) ^ (1 if plant == "dmrs" and number == 100 else 0)
            cut = len(field) > 7 and field[7] == "1"
            if not rounds or (rounds[-1]["index"], rounds[-1]["dmrs"]) != (index, dmrs_symbol):
                rounds.append({"index": index, "subframe": subframe, "dmrs": dmrs_symbol, "cut": cut, "writes": []})
            rounds[-1]["writes"].append((user, symbol, data))
    return rounds


def dmrs(trace, summary, plant, vectors, modes):
    """Every update from DMRS symbol s equal to the model's and first in force at s + 3.

    The writes between the E(s) of one DMRS symbol and the next belong to the
    round of s. A round that a loop reset may cut can stop after any of its
    writes, and every other round must make all of them. An entry is in force
    for a symbol when it was written before the NCO units take it up at
    prefix sample -64 of that symbol (B lines of the trace).
    """
    figures, failures = [], []
    first_use = FIRST_USE - 1 if plant == "dmrs" else FIRST_USE
    rounds = schedule_rounds(os.path.join(vectors, "schedule.txt"), plant)
    if not rounds:
        failures.append("the model wrote no schedule update, so the check cannot run")
        return figures, failures

    # each round to the E(s) of its DMRS symbol, in order
    mode_of = modes.walker()
    events = [e for e in trace.events if e[2] in DMRS[mode_of(e[1])]]
    position = 0
    for number, record in enumerate(rounds):
        while position < len(events) and (events[position][1], events[position][2]) != (record["subframe"],
                                                                                         record["dmrs"]):
            position += 1
        if position == len(events):
            failures.append(f"no symbol event for the DMRS of symbol {record['dmrs']} in subframe index "
                            f"{record['index']} or any round after it")
            rounds = rounds[:number]
            break
        record["event"] = events[position][0]
        record["until"] = events[position + 1][0] if position + 1 < len(events) else None
        position += 1

    # writes of each round, and the ones that belong to none
    mismatches = []
    assigned = 0
    for record in rounds:
        record["found"] = [w for w in trace.writes
                           if w[0] > record["event"] and (record["until"] is None or w[0] < record["until"])]
        assigned += len(record["found"])
    stray = len(trace.writes) - assigned
    if stray:
        first = next(w for w in trace.writes if not any(w in r["found"] for r in rounds))
        failures.append(f"{stray} schedule writes that follow no round of the model, the first at clock {first[0]}")

    starts = trace.body_starts
    checked = entries_checked = 0
    cut_lengths, margins = [], []
    for record in rounds:
        wanted = record["writes"]
        got = [(path, symbol, data) for _, path, symbol, data in record["found"]]
        name = f"DMRS symbol {record['dmrs']} of subframe index {record['index']}"
        if record["cut"]:
            cut_lengths.append(len(got))
            if got != wanted[:len(got)]:
                k = next(i for i, (a, b) in enumerate(zip(got, wanted)) if a != b) if len(got) <= len(wanted) \
                    else len(wanted)
                mismatches.append(f"{name}, cut by a loop reset: write {k} is {_write_text(got, k)}, the model's "
                                  f"is {_write_text(wanted, k)}")
            continue
        if got != wanted:
            k = next((i for i, (a, b) in enumerate(zip(got, wanted)) if a != b), min(len(got), len(wanted)))
            mismatches.append(f"{name}: {len(got)} writes for the model's {len(wanted)}, first difference at "
                              f"write {k}: {_write_text(got, k)} against {_write_text(wanted, k)}")
            continue
        checked += 1

        # in force: the entry that each take-up after E(s) reads, s + 1 first,
        # for as many symbols as the model's round writes (six or seven)
        takes = [b for b in starts if b[0] > record["event"]]
        for user in sorted({w[0] for w in wanted}):
            entries = [(symbol, data) for u, symbol, data in wanted if u == user]
            writes_of_user = [w for w in record["found"] if w[1] == user]
            first_clock, last_clock = writes_of_user[0][0], writes_of_user[-1][0]
            for offset in range(first_use, FIRST_USE + len(entries)):
                if offset > len(takes):
                    break
                body_clock, _, symbol = takes[offset - 1]
                if body_clock - record["event"] > offset * max(PERIODS) + PERIOD_SLACK * offset + 1000:
                    break
                writes = [w for w in trace.writes if w[0] < body_clock and w[1] == user and w[2] == symbol]
                entry = entries[offset - FIRST_USE] if offset >= FIRST_USE else None
                if entry is None or entry[0] != symbol or not writes or writes[-1][3] != entry[1] \
                        or writes[-1][0] < first_clock:
                    failures.append(f"user {user}: the update from {name} is not in force at symbol {symbol} "
                                    f"(take-up at clock {body_clock})")
                    break
                entries_checked += 1
                if offset == FIRST_USE:
                    margins.append(body_clock - last_clock)
    if margins:
        figures.append(f"DMRS updates: {checked} of {len(rounds)} rounds equal to the model's, {entries_checked} "
                       f"entries in force from s + 3 on, last write {min(margins)} to {max(margins)} clocks "
                       f"({min(margins) * LOCAL_NS / 1000:.1f} to {max(margins) * LOCAL_NS / 1000:.1f} us) before "
                       f"prefix sample -64 of s + 3")
        if cut_lengths:
            figures.append(f"rounds that a loop reset may cut: {len(cut_lengths)}, with {cut_lengths} writes "
                           f"made, each a prefix of the model's")
    else:
        failures.append("no update was seen in force, so the check did not run")
    return figures, mismatches + failures


def _write_text(writes, k):
    if k >= len(writes):
        return "none"
    user, symbol, data = writes[k]
    return f"user {user} symbol {symbol} {data:022x}"


def lock(trace, summary, plant, settings):
    """Lock flags of every listed user up within the deadline after allocation and after each relock."""
    figures, failures = [], []
    paths = settings.get("lock_paths", [])
    subframes = 2 if plant == "lock" else int(settings.get("lock_subframes", 10))
    headers = [(word >> 15 & 1, word >> 8 & 0x1F, word >> 20 & 0xF, word >> 16 & 0xF, bool(word >> 7 & 1))
               for _, word, _, comparing in trace.headers if comparing]
    if not paths or not headers:
        failures.append("no users or no headers for the lock check")
        return figures, failures

    # windows from allocation or relock to the next invalid symbol
    windows, begin = [], 0
    for i in range(1, len(headers) + 1):
        if i == len(headers) or (not headers[i][0] and headers[i - 1][0]):
            windows.append((begin, i))
        if i < len(headers) and headers[i][0] and not headers[i - 1][0]:
            begin = i
    for begin, end in windows:
        symbols = symbols_per_subframe(headers[begin][4])
        deadline = subframes * symbols
        limit = min(begin + deadline, end)
        times = []
        for user in paths:
            locked_from = None
            for i in range(begin, end):
                valid, flags = headers[i][:2]
                if valid and flags >> user & 1:
                    if locked_from is None:
                        locked_from = i
                elif valid:
                    locked_from = None
            if locked_from is None or locked_from >= limit:
                failures.append(f"user {user} not locked by header {limit} of the window from header {begin} "
                                f"(subframe {headers[begin][2]} symbol {headers[begin][3]}) to {end}")
            else:
                times.append((user, (locked_from - begin) / symbols))
        if times:
            figures.append(f"lock from header {begin} (subframe {headers[begin][2]} symbol {headers[begin][3]}): "
                           + ", ".join(f"user {u} after {t:.2f}" for u, t in times) + " subframes, held to header "
                           f"{end - 1}, deadline {subframes} subframes of {symbols} symbols")
    return figures, failures


def run(trace_path, vectors, settings, plant=None):
    """(check, figures, failures) for every check, failures empty where it passed."""
    with open(os.path.join(vectors, "summary.json")) as handle:
        summary = json.load(handle)
    trace = Trace(trace_path)
    modes = Modes(vectors)
    results = [("radio",) + radio(trace, summary, plant, modes), ("bodies",) + bodies(trace, summary, plant),
               ("baseband",) + baseband(trace, summary, plant)]
    if "schedule: loop engine" in summary.get("model", []):
        results.append(("dmrs",) + dmrs(trace, summary, plant, vectors, modes))
    else:
        results.append(("dmrs", [], ["the case has no loop schedule, so no DMRS update can be checked"]))
    results.append(("lock",) + lock(trace, summary, plant, settings))
    return results
