#!/usr/bin/env python3
"""Compare the loop engine testbench's trace with the model's schedule, lock flags and deadlines."""

import argparse
import json
import os
import sys

DMRS = {False: (3, 10), True: (2, 8)}
USER_CLOCKS = 512


class Trace:
    def __init__(self, path):
        self.bodies, self.ends, self.pulses, self.writes = [], [], [], []
        self.toggles, self.starts, self.clears, self.sends, self.lasts = [], [], [], [], []
        self.releases, self.faults, self.readings, self.take_ups, self.placed = [], [], [], [], []
        self.done = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind, values = fields[0], fields[1:]
                if kind == "B":
                    self.bodies.append(tuple(int(v) for v in values))
                elif kind == "E":
                    self.ends.append(tuple(int(v) for v in values))
                elif kind == "P":
                    self.pulses.append(int(values[0]))
                elif kind == "W":
                    self.writes.append((int(values[0]), int(values[1]), int(values[2]), int(values[3], 16)))
                elif kind == "T":
                    self.toggles.append(tuple(int(v) for v in values))
                elif kind == "A":
                    self.starts.append(int(values[0]))
                elif kind == "C":
                    self.clears.append(int(values[0]))
                elif kind == "U":
                    self.sends.append((int(values[0]), int(values[1])))
                elif kind == "X":
                    self.lasts.append(int(values[0]))
                elif kind == "Q":
                    clock, user, valid, reading = (int(v) for v in values)
                    self.readings.append((clock, user, reading if valid else None))
                elif kind == "L":
                    self.releases.append((int(values[0]), int(values[1])))
                elif kind == "Z":
                    self.faults.append(line.strip())
                elif kind == "K":
                    self.take_ups.append((int(values[0]), int(values[1]), int(values[2]),
                                          [int(v, 16) for v in values[3:8]]))
                elif kind == "N":
                    self.placed.append(tuple(int(v) for v in values))
                elif kind in ("R", "H"):
                    pass
                elif kind == "D":
                    self.done = True
                else:
                    raise ValueError(f"trace line {number} not understood: {line.strip()}")


def match_writes(rounds, writes, errors):
    """Assign every write to its round, honouring the rounds that may be cut or dropped."""
    r, k = 0, 0
    last_clock = {}
    delivered = {}
    for clock, path, symbol, data in writes:
        while True:
            if r >= len(rounds):
                errors.append(f"write at clock {clock} (path {path}, symbol {symbol}) after the last round")
                return last_clock, delivered
            record = rounds[r]
            expected = record["writes"]
            mode = record["mode"]
            hit = k < len(expected) and [path, symbol, data] == [expected[k][0], expected[k][1],
                                                                 int(expected[k][2], 16)]
            if mode in ("drop", "skip"):
                r, k = r + 1, 0
                continue
            if mode == "cut" and not hit:
                r, k = r + 1, 0
                continue
            if not hit:
                want = expected[k] if k < len(expected) else None
                errors.append(f"subframe {record['index']} symbol {record['symbol']} write {k}: got path {path} "
                              f"symbol {symbol} {data:022x} at clock {clock}, expected {want}")
                return last_clock, delivered
            k += 1
            last_clock[r] = clock
            delivered[r] = k
            if k == len(expected):
                r, k = r + 1, 0
            break
    for index in range(r, len(rounds)):
        record = rounds[index]
        written = k if index == r else 0
        if record["mode"] in ("normal", "late") and written < len(record["writes"]):
            errors.append(f"subframe {record['index']} symbol {record['symbol']}: {written} of "
                          f"{len(record['writes'])} writes")
    return last_clock, delivered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors")
    args = parser.parse_args()

    expected = json.load(open(os.path.join(args.vectors, "expected.json")))
    trace_path = os.path.join(args.vectors, "trace.txt")
    if not os.path.exists(trace_path):
        print(f"FAIL: no trace in {args.vectors}")
        return 1
    trace = Trace(trace_path)
    errors = []
    if not trace.done:
        errors.append("the trace ends before the testbench finished")
    errors += trace.faults

    # symbols, lock flags and late flags at E(s)
    symbols = expected["symbols"]
    if len(trace.ends) != len(symbols) or len(trace.bodies) != len(symbols):
        errors.append(f"{len(trace.ends)} symbol events for {len(symbols)} symbols")
    lock_checked = 0
    for record, end in zip(symbols, trace.ends):
        clock, subframe, symbol, lock, late = end
        if (subframe, symbol) != (record["subframe"], record["symbol"]):
            errors.append(f"symbol order: got {subframe}/{symbol}, expected {record['subframe']}/{record['symbol']}")
            break
        if lock != record["lock"]:
            errors.append(f"subframe {record['index']} symbol {symbol}: lock flags {lock:05b}, "
                          f"expected {record['lock']:05b}")
        if late != record["late"]:
            errors.append(f"subframe {record['index']} symbol {symbol}: late_schedule {late}, "
                          f"expected {record['late']}")
        lock_checked += 1
    late_bodies = [body[0] + 1 for body, record in zip(trace.bodies, symbols) if record["late"]]
    if trace.pulses != late_bodies:
        errors.append(f"late_schedule_pulse at clocks {trace.pulses}, expected {late_bodies}")

    # the loop entries that the NCO units take up, cleared by every reset
    if len(trace.take_ups) != len(symbols):
        errors.append(f"{len(trace.take_ups)} take-ups for {len(symbols)} symbols")
    entries_checked = 0
    for record, (clock, subframe, symbol, entries) in zip(symbols, trace.take_ups):
        wanted = [int(word, 16) for word in record["entries"]]
        for user in range(5):
            if entries[user] != wanted[user]:
                errors.append(f"subframe {record['index']} symbol {symbol}: user {user} takes up "
                              f"{entries[user]:022x} at clock {clock}, expected {wanted[user]:022x}")
        entries_checked += sum(1 for word in wanted if word)

    # every schedule entry against the model
    rounds = expected["rounds"]
    last_clock, delivered = match_writes(rounds, trace.writes, errors)

    # deadline, the last entry of a normal round at the NCO units before the take-up of s + 3
    dmrs_positions = [i for i, record in enumerate(symbols) if record["symbol"] in DMRS[record.get("extended", False)]]
    if len(dmrs_positions) != len(rounds):
        errors.append(f"{len(dmrs_positions)} DMRS symbols for {len(rounds)} rounds")
    slack, placements = [], []
    # take-up of s + 3 counted from E(s), 17,860 or 22,276 clocks when the stream is not held
    spans_from_end = {False: set(), True: set()}
    for position in dmrs_positions:
        if position + 3 < min(len(trace.bodies), len(trace.ends)):
            spans_from_end[symbols[position].get("extended", False)].add(trace.bodies[position + 3][0]
                                                                          - trace.ends[position][0])
    for r, position in enumerate(dmrs_positions):
        if position + 3 >= len(trace.bodies) or r not in last_clock:
            continue
        body = trace.bodies[position + 3][0]

        # An update placed against its deadline must end exactly where the
        # plan put it, counted from the writes and the take-up themselves.
        if "arrival" in rounds[r]:
            offset = last_clock[r] - (body - 1)
            placements.append((rounds[r]["arrival"], offset, last_clock[r], body))
            if offset != rounds[r]["arrival"]:
                errors.append(f"subframe {rounds[r]['index']} symbol {rounds[r]['symbol']}: last entry {offset:+d} "
                              f"clocks from the deadline, placed at {rounds[r]['arrival']:+d}")
        if rounds[r]["mode"] != "normal":
            continue
        if "arrival" not in rounds[r]:
            slack.append((body - last_clock[r], symbols[position].get("extended", False)))
        if last_clock[r] >= body:
            errors.append(f"subframe {rounds[r]['index']} symbol {rounds[r]['symbol']}: last entry at clock "
                          f"{last_clock[r]}, take-up of s + 3 at {body}")

    wanted_placements = sum(1 for record in rounds if "arrival" in record)
    if len(placements) != wanted_placements or len(trace.placed) != wanted_placements:
        errors.append(f"{len(placements)} updates measured against their deadline and {len(trace.placed)} placed by "
                      f"the testbench, for {wanted_placements} in the plan")

    # cycle budget from the last mailbox toggle to the last buffer write
    budget = expected["budget"]
    groups = [trace.toggles[i:i + 3] for i in range(0, len(trace.toggles), 3)]
    spans = []
    for last in trace.lasts:
        before = [g for g in groups if max(t[1] for t in g) <= last]
        if not before:
            errors.append(f"last entry at loop clock {last} before any mailbox")
            continue
        spans.append(last - max(t[1] for t in before[-1]))
    if not spans:
        errors.append("no round finished")
    elif max(spans) > budget:
        errors.append(f"a round took {max(spans)} loop clocks, more than {budget}")

    # Each user takes at most 512 loop clocks plus two per PRB of its DMRS,
    # counted from the round start or the previous user's send.
    started = [record for record in rounds if record["mode"] in ("normal", "late", "cut")]
    if len(started) != len(trace.starts):
        errors.append(f"{len(trace.starts)} rounds started for {len(started)} expected")
    costs, cost_rounds = [], []
    for clock, user in trace.sends:
        index = max((i for i, s in enumerate(trace.starts) if s <= clock), default=None)
        if index is None or index >= len(started):
            errors.append(f"send at loop clock {clock} outside a round")
            continue
        if user == 0:
            previous = trace.starts[index]
        else:
            previous = max((c for c, u in trace.sends if u == user - 1 and c <= clock), default=None)
        cost = clock - previous
        costs.append((cost, user))
        cost_rounds.append(index)
        allowed = USER_CLOCKS + 2 * started[index]["counts"][user]
        if cost > allowed:
            errors.append(f"user {user} took {cost} loop clocks in subframe {started[index]['index']}, "
                          f"more than {allowed}")
    worst_user = max(costs) if costs else (0, 0)

    # discriminator readings of the measured users, round by round; a cut
    # round may stop early
    reading_count = 0
    for index, start in enumerate(trace.starts[:len(started)]):
        end = trace.starts[index + 1] if index + 1 < len(trace.starts) else None
        got = [[user, reading] for clock, user, reading in trace.readings
               if clock >= start and (end is None or clock < end)]
        want = started[index]["readings"]
        if started[index]["mode"] == "cut":
            want = want[:len(got)]
        if got != want:
            errors.append(f"subframe {started[index]['index']} symbol {started[index]['symbol']}: readings {got}, "
                          f"expected {want}")
        reading_count += sum(1 for _, reading in got if reading is not None)
    if reading_count == 0:
        errors.append("no discriminator reading was checked")

    # every host-mode round is a clear, and a mailbox met the first cycle after a loop reset
    drops = sum(1 for record in rounds if record["mode"] == "drop")
    if len(trace.clears) != drops:
        errors.append(f"{len(trace.clears)} clear rounds for {drops} rounds in host schedule mode")
    first_cycle = sum(1 for _, arrival in trace.releases if arrival)
    if first_cycle == 0 and expected.get("first_cycle", True):
        errors.append("no mailbox arrived in the first loop clock after a reset")

    cut = [delivered.get(r, 0) for r, record in enumerate(rounds) if record["mode"] == "cut"]
    skipped = sum(1 for record in rounds if record["mode"] == "skip")
    print(f"check_trace: {len(trace.writes)} schedule writes, {len(rounds)} rounds ({len(cut)} cut by a reset after {cut} writes, "
          f"{drops} in host mode, {skipped} with a mailbox lost in a reset), {lock_checked} symbols")
    if spans:
        print(f"check_trace: loop clocks from the last mailbox toggle to the last entry: max {max(spans)}, "
              f"min {min(spans)} (budget {budget})")
    for extended in (False, True):
        margins = [margin for margin, mode in slack if mode == extended]
        if margins:
            print(f"check_trace: local clocks from the last NCO write to the take-up of s + 3 in "
                  f"{'extended' if extended else 'normal'} CP: min {min(margins)} over {len(margins)} rounds, "
                  f"rounds placed against the deadline left out")
    for extended in (False, True):
        if spans_from_end[extended]:
            print(f"check_trace: take-up of s + 3 after E(s) in {'extended' if extended else 'normal'} CP: "
                  f"{min(spans_from_end[extended])} local clocks, more where the prefix was held or the "
                  f"stream stopped")
    for arrival, offset, last, body in placements:
        print(f"check_trace: an update placed {arrival:+d} clocks from its deadline reached the NCO units at clock "
              f"{last}, {offset:+d} from the deadline of the take-up at {body}")
    print(f"check_trace: {len(trace.take_ups)} take-ups compared, {entries_checked} of their loop entries not zero")
    print(f"check_trace: {reading_count} discriminator readings matched")
    margin = min((USER_CLOCKS + 2 * started[i]["counts"][u] - c for (c, u), i in zip(costs, cost_rounds)),
                 default=None)
    print(f"check_trace: least margin of one user against its limit: {margin} loop clocks")
    print(f"check_trace: most loop clocks for one user: {worst_user[0]} (user {worst_user[1]}), "
          f"{first_cycle} mailbox arrivals in the first clock after a loop reset")
    if errors:
        for error in errors[:20]:
            print(f"FAIL: {error}")
        print(f"FAIL: {len(errors)} errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
