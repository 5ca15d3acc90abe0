#!/usr/bin/env python3
"""Clock-by-clock stimulus and expected stream bus output of the NCO unit testbench."""

import argparse
import os
import random
import sys

import numpy as np

from dfcmodel.fixed import nco, window

UNITS = 3
PATHS = 6
SYMBOLS = 14
UNCORRECTED_PATH = 5
PREFIX_FIRST = nco.BODY - window.LENGTH
SHORT_BODY = 399
# idle clocks after a body: a CP of 144 samples less the prefix tail and the read spacing
CP_GAP = 576 - 4 * window.LENGTH - 4
MUTATIONS = ("flip_output", "same_clock_write_used", "write_reloads_symbol", "fold_without_prefix",
             "clear_ignored", "clear_at_take_up_used", "write_with_clear_kept", "clear_changes_symbol",
             "mode_at_take_up", "tag_without_mode", "mode_held")


def pack_entry(start_phase, frequency, rate):
    return ((rate & 0xFFFF) << 72) | ((frequency & (1 << 40) - 1) << 32) | (start_phase & 0xFFFFFFFF)


def unpack_entry(word):
    return word & 0xFFFFFFFF, (word >> 32) & ((1 << 40) - 1), (word >> 72) & 0xFFFF


class Scenario:
    """Builds the per-clock stimulus lines."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        # The mode bit's noise has its own generator, so that the other fields
        # and the gaps come out as they did before the mode was driven.
        self.noise = random.Random(f"prefix mode {seed}")
        self.extended = 0
        self.clocks = []
        self.pending_writes = []

    def random_entry(self):
        rng = self.rng
        start_phase = rng.getrandbits(32)
        frequency = rng.choice([
            rng.getrandbits(40),
            rng.randint(-(1 << 35), 1 << 35),
            rng.choice([-(1 << 39), (1 << 39) - 1, 0, -1]),
        ])
        rate = rng.choice([
            rng.getrandbits(16),
            rng.randint(-1491, 1491),
            rng.choice([-32768, 32767, 0, -1]),
        ])
        return pack_entry(start_phase, frequency, rate)

    def random_sample(self):
        rng = self.rng
        parts = []
        for _ in range(4):
            if rng.random() < 0.03:
                parts.append(rng.choice([-32768, 32767, 0, -1]))
            else:
                parts.append(rng.randint(-32768, 32767))
        word = 0
        for part in parts:
            word = (word << 16) | (part & 0xFFFF)
        return word

    def random_gap(self):
        roll = self.rng.random()
        if roll < 0.7:
            return 4
        if roll < 0.97:
            return 4 + self.rng.randint(1, 8)
        return 4 + self.rng.randint(40, 300)

    def write(self, path, symbol, data=None):
        self.pending_writes.append((path, symbol, self.random_entry() if data is None else data))

    def mode_noise(self):
        return self.noise.randint(0, 1)

    def clock(self, rst=0, sample=None, write=None, clear=0):
        if sample is not None:
            sample.setdefault("extended", self.extended)
        if write is None and self.pending_writes:
            write = self.pending_writes.pop(0)
        self.clocks.append({"rst": rst, "sample": sample, "write": write, "clear": clear})

    def idle(self, count):
        for _ in range(count):
            self.clock()

    def flush_writes(self):
        while self.pending_writes:
            self.clock()

    def prefix_start(self, symbol, clear=0, write=None):
        """Prefix sample -64 alone, the take-up, with a clear or a write on its clock."""
        self.clock(sample={"prefix": 1, "index": PREFIX_FIRST, "symbol": symbol, "subframe": self.rng.randint(0, 9),
                           "slot": self.rng.randint(0, 3), "stale": self.rng.randint(0, 1),
                           "extended": self.mode_noise(), "data": self.random_sample()}, clear=clear, write=write)

    def prefix(self, symbol, first=0, last=63, gap=None, hooks=None):
        """Prefix samples -64 + first to -64 + last, sent as n = 1984 + i with the prefix bit."""
        hooks = hooks or {}
        for i in range(first, last + 1):
            if i in hooks:
                hooks[i]()
            fields = {"prefix": 1, "index": PREFIX_FIRST + i, "symbol": symbol, "subframe": self.rng.randint(0, 9),
                      "slot": self.rng.randint(0, 3), "stale": self.rng.randint(0, 1),
                      "extended": self.mode_noise(), "data": self.random_sample()}
            # only the start carries the symbol that the NCO reads
            if i != 0:
                fields["symbol"] = self.rng.randint(0, 13)
            self.clock(sample=fields)
            spacing = self.random_gap() if gap is None else gap
            self.idle(spacing - 1)

    def body(self, symbol, subframe, slot, stale, first=0, last=2047, gap=None,
             hooks=None, tag_noise=True, prefix=None):
        """Samples first..last of one body, after the whole prefix when first is 0;
        hooks maps an index to a callable run before it."""
        hooks = hooks or {}
        if prefix is None:
            prefix = first == 0
        if prefix:
            self.prefix(symbol, gap=gap)
        for index in range(first, last + 1):
            if index in hooks:
                hooks[index]()
            fields = {"prefix": 0, "index": index, "symbol": symbol, "subframe": subframe, "slot": slot,
                      "stale": stale, "data": self.random_sample()}
            # The tag is taken at body sample 0 only, so the other samples carry noise.
            if tag_noise and index != 0:
                fields.update(symbol=self.rng.randint(0, 13), subframe=self.rng.randint(0, 9),
                              slot=self.rng.randint(0, 3), stale=self.rng.randint(0, 1),
                              extended=self.mode_noise())
            self.clock(sample=fields)
            spacing = self.random_gap() if gap is None else gap
            self.idle(spacing - 1)


def build_scenario(seed):
    scenario = Scenario(seed)
    rng = scenario.rng

    # reset, with a write and a sample that must be refused
    for cycle in range(6):
        sample = {"prefix": 0, "index": 0, "symbol": 2, "subframe": 0, "slot": 0, "stale": 0,
                  "data": scenario.random_sample()} if cycle == 2 else None
        write = (0, 2, scenario.random_entry()) if cycle == 3 else None
        scenario.clock(rst=1, sample=sample, write=write)

    # every entry, first write in the first clock after reset
    for path in range(PATHS):
        for symbol in range(SYMBOLS):
            scenario.write(path, symbol)
    scenario.write(6, 3)
    scenario.write(7, 4)

    # samples before the first take-up use the zero state
    scenario.prefix(11, first=40)
    scenario.body(12, 9, 1, 0, first=2000, last=2047)
    scenario.flush_writes()
    scenario.idle(20)

    # full symbols at the minimum spacing and with random gaps
    scenario.body(13, 9, 1, 0, gap=4)
    scenario.idle(CP_GAP)
    scenario.body(0, 0, 2, 1)
    scenario.idle(CP_GAP + 64)

    # schedule writes during the prefix and the body, including the entry in
    # progress, which keeps the entry taken up at the prefix start
    def overwrite_current():
        for path in range(PATHS):
            scenario.write(path, 1)
            scenario.write(path, 5)
    scenario.prefix(1, hooks={10: overwrite_current})
    scenario.body(1, 0, 2, 1, hooks={300: overwrite_current}, prefix=False)

    # a body cut short, and the next prefix start at the minimum spacing
    scenario.body(2, 0, 2, 1, last=1234, gap=4)
    scenario.body(3, 0, 3, 0, hooks={5: lambda: [scenario.write(p, 3) for p in range(PATHS)]})
    scenario.idle(CP_GAP)

    # a write on the clock of the take-up counts for the next use only
    same_clock = {path: scenario.random_entry() for path in range(PATHS)}
    one_before = {path: scenario.random_entry() for path in range(PATHS)}
    scenario.idle(100)
    for path in range(PATHS):
        scenario.clock(write=(path, 4, one_before[path]))
    scenario.clock(sample={"prefix": 1, "index": PREFIX_FIRST, "symbol": 4, "subframe": 0, "slot": 3, "stale": 0,
                           "data": scenario.random_sample()}, write=(0, 4, same_clock[0]))
    scenario.idle(3)
    scenario.prefix(4, first=1)
    scenario.body(4, 0, 3, 0, last=600, prefix=False)
    for path in range(2):
        scenario.clock(write=(1 + 2 * path, 6, one_before[1 + 2 * path]))
    scenario.clock(sample={"prefix": 1, "index": PREFIX_FIRST, "symbol": 6, "subframe": 0, "slot": 3, "stale": 0,
                           "data": scenario.random_sample()}, write=(1, 6, same_clock[1]))
    scenario.idle(3)
    for path in (2, 4):
        scenario.write(path, 6, same_clock[path])
    scenario.prefix(6, first=1)
    scenario.body(6, 0, 3, 0, prefix=False)
    scenario.idle(CP_GAP)

    # symbol 4 again, now with the entry written on the clock of its first take-up
    scenario.body(4, 1, 0, 0, last=900)
    scenario.idle(CP_GAP)

    # a body without a prefix takes its entry at body sample 0 and is not
    # folded, and so is a write on that clock
    scenario.clock(sample={"prefix": 0, "index": 0, "symbol": 9, "subframe": 1, "slot": 1, "stale": 0,
                           "data": scenario.random_sample()}, write=(2, 9, same_clock[2]))
    scenario.idle(3)
    scenario.body(9, 1, 1, 0, first=1)
    scenario.idle(CP_GAP)

    # an incomplete prefix, a write to its entry, then its body: unfolded, with the new entry
    scenario.prefix(10, last=39)
    for path in range(PATHS):
        scenario.write(path, 10)
    scenario.flush_writes()
    scenario.body(10, 1, 1, 0, prefix=False)
    scenario.idle(CP_GAP)

    # a prefix cut by a radio loss, then a whole symbol after relock
    scenario.prefix(11, last=29)
    scenario.idle(3000)
    scenario.body(0, 2, 2, 0)
    scenario.idle(CP_GAP)

    # a prefix that misses one sample, and a prefix of another symbol
    scenario.prefix(1, last=30)
    scenario.prefix(1, first=32)
    scenario.body(1, 2, 2, 0, prefix=False)
    scenario.idle(CP_GAP)
    scenario.prefix(3)
    scenario.body(2, 2, 2, 0, prefix=False)
    scenario.idle(CP_GAP)

    # a reset in mid-traffic, a sample in the first clock after it, then the rest of the body
    scenario.body(5, 1, 0, 0, last=999)
    scenario.clock(rst=1, write=(0, 7, scenario.random_entry()))
    scenario.clock(sample={"prefix": 0, "index": 1000, "symbol": 5, "subframe": 1, "slot": 0, "stale": 0,
                           "data": scenario.random_sample()})
    scenario.idle(3)
    scenario.body(5, 1, 0, 0, first=1001, last=1400)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.clock(write=(2, 7, scenario.random_entry()))
    scenario.idle(3)
    scenario.body(5, 1, 0, 0, first=1401, last=2047)
    scenario.idle(CP_GAP)

    # a reset in the middle of a prefix: the body is not folded with the stale store
    scenario.prefix(7, last=19)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.prefix(7, first=20)
    scenario.body(7, 2, 1, 1, prefix=False)
    scenario.idle(CP_GAP)

    # a few more symbols with writes between them
    for symbol, subframe in ((8, 2), (9, 2), (13, 2)):
        for path in range(PATHS):
            scenario.write(path, (symbol + 1) % SYMBOLS)
        scenario.write(rng.randint(0, 5), 14)
        scenario.write(rng.randint(0, 5), 15)
        scenario.body(symbol, subframe, rng.randint(0, 3), rng.randint(0, 1))
        scenario.flush_writes()
        scenario.idle(CP_GAP)

    clear_cases(scenario)
    scenario.flush_writes()
    scenario.idle(40)
    return scenario.clocks


def clear_cases(scenario):
    """The loop's clear (sched_clear) before, at and after take-ups, with writes and in a reset.

    Only the symbol whose clear comes while it runs needs its whole body for
    the fold, so the others stop after SHORT_BODY samples.
    """
    rng = scenario.rng
    short = SHORT_BODY

    def write_all(symbol):
        for path in range(PATHS):
            scenario.write(path, symbol)
        scenario.flush_writes()
        scenario.idle(20)

    def rest_of(symbol, subframe):
        """The prefix after its start, and the start of the body."""
        scenario.idle(3)
        scenario.prefix(symbol, first=1)
        scenario.body(symbol, subframe, rng.randint(0, 3), rng.randint(0, 1), last=short, prefix=False)
        scenario.idle(CP_GAP)

    # one clock before the take-up: zero entries
    write_all(8)
    scenario.clock(clear=1)
    scenario.prefix_start(8)
    rest_of(8, 3)

    # on the clock of the take-up: the old entries, and zero at the next take-up
    write_all(9)
    scenario.prefix_start(9, clear=1)
    rest_of(9, 3)
    scenario.prefix_start(9)
    rest_of(9, 4)

    # one clock after the take-up: the symbol in progress keeps its entries
    write_all(10)
    scenario.prefix_start(10)
    scenario.clock(clear=1)
    scenario.idle(2)
    scenario.prefix(10, first=1)
    scenario.body(10, 4, 1, 0, prefix=False)
    scenario.idle(CP_GAP)
    scenario.body(10, 5, 2, 0, last=short)
    scenario.idle(CP_GAP)

    # writes one clock before, on and after the clock of a clear: only the one
    # after it counts, and an entry not written since reads zero
    entries = {path: scenario.random_entry() for path in range(PATHS)}
    scenario.idle(20)
    scenario.clock(write=(0, 11, entries[0]))
    scenario.clock(write=(1, 11, entries[1]), clear=1)
    scenario.clock(write=(2, 11, entries[2]))
    scenario.clock(write=(3, 11, entries[3]))
    scenario.idle(20)
    scenario.body(11, 5, 2, 1, last=short)
    scenario.idle(CP_GAP)

    # a clear of four clocks, as a loop reset request gives: a take-up on its
    # second clock reads zero, a write after it counts again
    write_all(12)
    scenario.clock(clear=1)
    scenario.prefix_start(12, clear=1)
    scenario.clock(clear=1)
    scenario.clock(clear=1)
    scenario.idle(1)
    scenario.prefix(12, first=1)
    scenario.body(12, 5, 3, 0, last=short, prefix=False)
    scenario.idle(CP_GAP)
    write_all(12)
    scenario.body(12, 6, 3, 0, last=short)
    scenario.idle(CP_GAP)

    # body sample 0 without a prefix takes up its entry, and a clear on that clock comes after it
    write_all(13)
    scenario.clock(sample={"prefix": 0, "index": 0, "symbol": 13, "subframe": 6, "slot": 0, "stale": 0,
                           "data": scenario.random_sample()}, clear=1)
    scenario.idle(3)
    scenario.body(13, 6, 0, 0, first=1, last=short)
    scenario.idle(CP_GAP)

    # a clear during a reset, as the local reset gives, with a write that the reset drops
    write_all(0)
    scenario.clock(rst=1, clear=1, write=(4, 0, scenario.random_entry()))
    scenario.clock(rst=1)
    scenario.clock(write=(3, 0, entries[3]))
    scenario.idle(20)
    scenario.body(0, 7, 0, 0, last=short)
    scenario.idle(CP_GAP)


def fold_one(y, p, i):
    """One body tail sample 1984 + i folded with prefix sample -64 + i, by the model's fold."""
    body = np.zeros(nco.BODY, dtype=np.int64)
    prefix = np.zeros(window.LENGTH, dtype=np.int64)
    body[PREFIX_FIRST + i] = y
    prefix[i] = p
    return int(window.fold(body, prefix)[PREFIX_FIRST + i])


def reference(clocks, mutation=None):
    """Expected stream bus output of every unit, from the model's NCO and receive window."""
    schedule = nco.ScheduleTable()
    written = set()
    state = [None] * PATHS
    run = {"on": False, "next": 0, "symbol": None, "words": {}}
    window_on = False
    store = {(path, antenna): [None] * window.LENGTH for path in range(PATHS) for antenna in range(2)}
    folded = 0
    tag = 0
    held_mode = None
    expected = [[] for _ in range(UNITS)]

    # The written bits have no reset, so every entry is written once before it is read.
    def entry_word(path, symbol):
        key = (path, symbol)
        if key not in written:
            raise SystemExit(f"scenario reads entry {key} before writing it")
        return schedule.read(path, symbol)

    for cycle, line in enumerate(clocks):
        write = line["write"]
        clear = line["clear"] and mutation != "clear_ignored"
        if line["rst"]:
            state = [None] * PATHS
            run = {"on": False, "next": 0, "symbol": None, "words": {}}
            window_on = False
            tag = 0
            held_mode = None
            schedule.clock(write, clear, rst=True)
            continue
        sample = line["sample"]
        if write and write[0] < UNCORRECTED_PATH:
            written.add(write[:2])
        if write and mutation == "same_clock_write_used":
            schedule.clock(write)
            write = None
        if clear and mutation == "clear_at_take_up_used":
            schedule.clock(clear=True)
            clear = False

        if sample:
            index, prefix = sample["index"], sample["prefix"]
            n = index - nco.BODY if prefix else index
            if prefix and index == PREFIX_FIRST:
                run = {"on": True, "next": 1, "symbol": sample["symbol"], "extended": sample["extended"],
                       "words": {}}
                for path in range(UNCORRECTED_PATH):
                    word = entry_word(path, sample["symbol"])
                    run["words"][path] = word
                    entry = np.array(unpack_entry(word), dtype=np.int64)
                    state[path] = {"phase": np.concatenate([window.prefix_indices(entry),
                                                            nco.phase_indices(*unpack_entry(word))]),
                                   "first": -window.LENGTH, "position": 0}
            elif prefix:
                if run["on"] and run["next"] != window.LENGTH and index % window.LENGTH == run["next"]:
                    run["next"] += 1
                else:
                    run["on"] = False
            elif index == 0:
                window_on = run["on"] and run["next"] == window.LENGTH and run["symbol"] == sample["symbol"]
                whole = window_on
                extended = sample["extended"]
                if mutation == "mode_at_take_up" and whole:
                    extended = run["extended"]
                if mutation == "mode_held":
                    held_mode = extended if held_mode is None else held_mode
                    extended = held_mode
                if mutation == "tag_without_mode":
                    extended = 0
                tag = (extended << 11) | (sample["stale"] << 10) | (sample["slot"] << 8) \
                    | (sample["subframe"] << 4) | sample["symbol"]
                if mutation == "fold_without_prefix":
                    window_on = all(None not in values for key, values in store.items() if key[0] != UNCORRECTED_PATH)
                for path in range(UNCORRECTED_PATH):
                    word = run["words"][path] if whole else entry_word(path, sample["symbol"])
                    state[path] = {"phase": nco.phase_indices(*unpack_entry(word)), "first": 0, "position": 0}
            if not prefix:
                run["on"] = False

            phases = []
            for path in range(PATHS):
                current = state[path]
                if current is None:
                    phases.append(n & 4095)
                    continue
                position = current["position"]
                if current["first"] + position != n:
                    if not prefix:
                        raise SystemExit(f"cycle {cycle}: n {n} after {position} steps")
                    phases.append(None)
                else:
                    phases.append(int(current["phase"][position]))
                current["position"] += 1

            parts = [(sample["data"] >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
            parts = [part - 0x10000 if part & 0x8000 else part for part in parts]
            for unit in range(UNITS):
                for stream in range(4):
                    path = 2 * unit + stream // 2
                    antenna = stream % 2
                    x_real, x_imag = parts[2 * antenna], parts[2 * antenna + 1]
                    if prefix:
                        if path != UNCORRECTED_PATH and unit == path // 2:
                            value = None
                            if phases[path] is not None:
                                y_real, y_imag = nco.derotate([x_real], [x_imag], [phases[path]])
                                value = (int(y_real[0]), int(y_imag[0]))
                            store[(path, antenna)][index - PREFIX_FIRST] = value
                        continue
                    y_real, y_imag = nco.derotate([x_real], [x_imag], [phases[path]])
                    y_real, y_imag = int(y_real[0]), int(y_imag[0])
                    if window_on and path != UNCORRECTED_PATH and index >= PREFIX_FIRST:
                        i = index - PREFIX_FIRST
                        stored = store[(path, antenna)][i]
                        if stored is None:
                            raise SystemExit(f"cycle {cycle}: fold with a prefix sample of unknown phase")
                        y_real = fold_one(y_real, stored[0], i)
                        y_imag = fold_one(y_imag, stored[1], i)
                        folded += 1
                    expected[unit].append((cycle, stream, index, tag, y_real, y_imag))

        if mutation == "write_with_clear_kept" and clear:
            schedule.clock(clear=True)
            clear = False
        if mutation == "clear_changes_symbol" and clear:
            run["words"] = {path: 0 for path in run["words"]}
            for path in range(UNCORRECTED_PATH):
                current = state[path]
                if current is not None:
                    zero = nco.phase_indices(0, 0, 0)
                    if current["first"] < 0:
                        zero = np.concatenate([window.prefix_indices(np.zeros(3, dtype=np.int64)), zero])
                    current["phase"] = np.concatenate([current["phase"][:current["position"]],
                                                       zero[current["position"]:]])
        schedule.clock(write, clear)
        if write and write[0] < UNCORRECTED_PATH:
            if mutation == "write_reloads_symbol" and sample is None:
                for path in range(PATHS):
                    current = state[path]
                    if path == write[0] and current is not None and current["first"] == 0 \
                            and write[1] == tag & 15:
                        fresh = nco.phase_indices(*unpack_entry(write[2]))
                        current["phase"] = np.concatenate([current["phase"][:current["position"]],
                                                           fresh[current["position"]:]])
    if not folded:
        raise SystemExit("no body sample was folded")
    return expected, folded


def write_stimulus(path, clocks):
    with open(path, "w") as handle:
        for line in clocks:
            sample = line["sample"] or {"prefix": 0, "index": 0, "symbol": 0, "subframe": 0, "slot": 0,
                                        "stale": 0, "extended": 0, "data": 0}
            write = line["write"]
            handle.write(f"{line['rst']:x} {int(line['sample'] is not None):x} {sample['prefix']:x} {sample['index']:x} "
                         f"{sample['symbol']:x} {sample['subframe']:x} {sample['slot']:x} "
                         f"{sample['stale']:x} {sample['extended']:x} {sample['data']:016x} ")
            if write:
                handle.write(f"1 {write[0]:x} {write[1]:x} {write[2]:022x} ")
            else:
                handle.write(f"0 0 0 {0:022x} ")
            handle.write(f"{line['clear']:x}\n")


def write_expected(path, entries):
    with open(path, "w") as handle:
        for cycle, stream, index, tag, y_real, y_imag in entries:
            handle.write(f"{cycle} {stream} {index} {tag:x} {y_real} {y_imag}\n")


def close_two_samples(clocks):
    """Drop one idle clock between two body samples four clocks apart, half-way through."""
    for i in range(len(clocks) // 2, len(clocks) - 4):
        line = clocks[i]
        if (line["sample"] and not line["rst"] and not line["sample"]["prefix"]
                and all(clocks[i + k]["sample"] is None for k in (1, 2, 3))
                and clocks[i + 4]["sample"] is not None):
            del clocks[i + 3]
            return
    raise SystemExit("close_two_samples: no two body samples four clocks apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--mutation", choices=MUTATIONS)
    parser.add_argument("--close-samples", action="store_true",
                        help="bring one body sample to three clocks after the one before it, "
                             "which the unit's spacing check must report")
    args = parser.parse_args()

    clocks = build_scenario(args.seed)
    if args.close_samples:
        close_two_samples(clocks)
    expected, folded = reference(clocks, None if args.mutation == "flip_output" else args.mutation)
    if args.mutation == "flip_output":
        cycle, stream, index, tag, y_real, y_imag = expected[1][5000]
        expected[1][5000] = (cycle, stream, index, tag, y_real ^ 1, y_imag)

    os.makedirs(args.out, exist_ok=True)
    write_stimulus(os.path.join(args.out, "stimulus.txt"), clocks)
    for unit in range(UNITS):
        write_expected(os.path.join(args.out, f"expect_unit{unit}.txt"), expected[unit])
    samples = sum(1 for line in clocks if line["sample"] and not line["rst"])
    clears = sum(1 for line in clocks if line["clear"])
    print(f"{args.out}: {len(clocks)} clocks, {samples} samples, {clears} clocks of sched_clear, "
          f"{sum(len(e) for e in expected)} expected outputs, {folded} of them folded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
