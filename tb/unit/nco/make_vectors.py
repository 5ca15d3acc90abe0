#!/usr/bin/env python3
"""Clock-by-clock stimulus and expected stream bus output of the NCO unit testbench."""

import argparse
import os
import random
import sys

import numpy as np

from dfcmodel.fixed import nco

UNITS = 3
PATHS = 6
SYMBOLS = 14
UNCORRECTED_PATH = 5
MUTATIONS = ("flip_output", "same_clock_write_used", "write_reloads_symbol")


def pack_entry(start_phase, frequency, rate):
    return ((rate & 0xFFFF) << 72) | ((frequency & (1 << 40) - 1) << 32) | (start_phase & 0xFFFFFFFF)


def unpack_entry(word):
    return word & 0xFFFFFFFF, (word >> 32) & ((1 << 40) - 1), (word >> 72) & 0xFFFF


class Scenario:
    """Builds the per-clock stimulus lines."""

    def __init__(self, rng):
        self.rng = rng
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

    def clock(self, rst=0, sample=None, write=None):
        if write is None and self.pending_writes:
            write = self.pending_writes.pop(0)
        self.clocks.append({"rst": rst, "sample": sample, "write": write})

    def idle(self, count):
        for _ in range(count):
            self.clock()

    def flush_writes(self):
        while self.pending_writes:
            self.clock()

    def body(self, symbol, subframe, slot, stale, first=0, last=2047, gap=None,
             hooks=None, tag_noise=True):
        """Samples first..last of one body; hooks maps an index to a callable run before it."""
        hooks = hooks or {}
        for index in range(first, last + 1):
            if index in hooks:
                hooks[index]()
            fields = {"index": index, "symbol": symbol, "subframe": subframe, "slot": slot,
                      "stale": stale, "data": self.random_sample()}
            # The tag is taken at body sample 0 only, so the other samples carry noise.
            if tag_noise and index != 0:
                fields.update(symbol=self.rng.randint(0, 13), subframe=self.rng.randint(0, 9),
                              slot=self.rng.randint(0, 3), stale=self.rng.randint(0, 1))
            self.clock(sample=fields)
            spacing = self.random_gap() if gap is None else gap
            self.idle(spacing - 1)


def build_scenario(seed):
    rng = random.Random(seed)
    scenario = Scenario(rng)

    # reset, with a write and a sample that must be refused
    for cycle in range(6):
        sample = {"index": 0, "symbol": 2, "subframe": 0, "slot": 0, "stale": 0,
                  "data": scenario.random_sample()} if cycle == 2 else None
        write = (0, 2, scenario.random_entry()) if cycle == 3 else None
        scenario.clock(rst=1, sample=sample, write=write)

    # every entry, first write in the first clock after reset
    for path in range(PATHS):
        for symbol in range(SYMBOLS):
            scenario.write(path, symbol)
    scenario.write(6, 3)
    scenario.write(7, 4)

    # samples before the first body sample 0 use the zero state
    scenario.body(12, 9, 1, 0, first=2000, last=2047)
    scenario.flush_writes()
    scenario.idle(20)

    # full bodies at the minimum spacing and with random gaps
    scenario.body(13, 9, 1, 0, gap=4)
    scenario.idle(576 - 4)
    scenario.body(0, 0, 2, 1)
    scenario.idle(640 - 4)

    # schedule writes during a body, including the entry in progress
    def overwrite_current():
        for path in range(PATHS):
            scenario.write(path, 1)
            scenario.write(path, 5)
    scenario.body(1, 0, 2, 1, hooks={300: overwrite_current})

    # a body cut short, and the next body sample 0 at the minimum spacing
    scenario.body(2, 0, 2, 1, last=1234, gap=4)
    scenario.body(3, 0, 3, 0, hooks={5: lambda: [scenario.write(p, 3) for p in range(PATHS)]})
    scenario.idle(576 - 4)

    # a write on the clock of body sample 0 counts for the next use only
    same_clock = {path: scenario.random_entry() for path in range(PATHS)}
    one_before = {path: scenario.random_entry() for path in range(PATHS)}
    scenario.idle(100)
    for path in range(PATHS):
        scenario.clock(write=(path, 4, one_before[path]))
    scenario.clock(sample={"index": 0, "symbol": 4, "subframe": 0, "slot": 3, "stale": 0,
                           "data": scenario.random_sample()}, write=(0, 4, same_clock[0]))
    scenario.idle(3)
    scenario.body(4, 0, 3, 0, first=1, last=600)
    for path in range(2):
        scenario.clock(write=(1 + 2 * path, 6, one_before[1 + 2 * path]))
    scenario.clock(sample={"index": 0, "symbol": 6, "subframe": 0, "slot": 3, "stale": 0,
                           "data": scenario.random_sample()}, write=(1, 6, same_clock[1]))
    scenario.idle(3)
    for path in (2, 4):
        scenario.write(path, 6, same_clock[path])
    scenario.body(6, 0, 3, 0, first=1)
    scenario.idle(576 - 4)

    # symbol 4 again, now with the entry written on the clock of its first load
    scenario.body(4, 1, 0, 0, last=900)
    scenario.idle(576 - 4)

    # a reset in mid-traffic, a sample in the first clock after it, then the rest of the body
    scenario.body(5, 1, 0, 0, last=999)
    scenario.clock(rst=1, write=(0, 7, scenario.random_entry()))
    scenario.clock(sample={"index": 1000, "symbol": 5, "subframe": 1, "slot": 0, "stale": 0,
                           "data": scenario.random_sample()})
    scenario.idle(3)
    scenario.body(5, 1, 0, 0, first=1001, last=1400)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.clock(write=(2, 7, scenario.random_entry()))
    scenario.idle(3)
    scenario.body(5, 1, 0, 0, first=1401, last=2047)
    scenario.idle(576 - 4)

    # a few more bodies with writes between them
    for symbol, subframe in ((7, 1), (8, 1), (13, 1)):
        for path in range(PATHS):
            scenario.write(path, (symbol + 1) % SYMBOLS)
        scenario.write(rng.randint(0, 5), 14)
        scenario.write(rng.randint(0, 5), 15)
        scenario.body(symbol, subframe, rng.randint(0, 3), rng.randint(0, 1))
        scenario.flush_writes()
        scenario.idle(576 - 4)

    scenario.flush_writes()
    scenario.idle(40)
    return scenario.clocks


def reference(clocks, mutation=None):
    """Expected stream bus output of every unit, from the model's NCO."""
    table = {}
    written = set()
    zero = nco.phase_indices(0, 0, 0)
    state = [{"phase": zero, "position": None} for _ in range(PATHS)]
    tag = 0
    expected = [[] for _ in range(UNITS)]

    for cycle, line in enumerate(clocks):
        if line["rst"]:
            state = [{"phase": zero, "position": None} for _ in range(PATHS)]
            tag = 0
            continue
        write = line["write"]
        sample = line["sample"]
        if write and mutation == "same_clock_write_used" and write[0] < UNCORRECTED_PATH:
            table[write[:2]] = write[2]
            written.add(write[:2])

        if sample:
            index = sample["index"]
            if index == 0:
                tag = (sample["stale"] << 10) | (sample["slot"] << 8) | (sample["subframe"] << 4) \
                    | sample["symbol"]
                for path in range(PATHS):
                    key = (path, sample["symbol"])
                    if path == UNCORRECTED_PATH:
                        word = 0
                    elif key in written:
                        word = table[key]
                    else:
                        raise SystemExit(f"scenario reads entry {key} before writing it")
                    state[path] = {"phase": nco.phase_indices(*unpack_entry(word)), "position": 0}
            phases = []
            for path in range(PATHS):
                if state[path]["position"] is None:
                    phases.append(int(zero[index]))
                else:
                    position = state[path]["position"]
                    if position != index:
                        raise SystemExit(f"cycle {cycle}: index {index} after {position} steps")
                    phases.append(int(state[path]["phase"][position]))
                    state[path]["position"] += 1
            parts = [(sample["data"] >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
            parts = [part - 0x10000 if part & 0x8000 else part for part in parts]
            for unit in range(UNITS):
                for stream in range(4):
                    path = 2 * unit + stream // 2
                    x_real, x_imag = parts[2 * (stream % 2)], parts[2 * (stream % 2) + 1]
                    y_real, y_imag = nco.derotate([x_real], [x_imag], [phases[path]])
                    expected[unit].append((cycle, stream, index, tag, int(y_real[0]), int(y_imag[0])))

        if write and mutation != "same_clock_write_used" and write[0] < UNCORRECTED_PATH:
            table[write[:2]] = write[2]
            written.add(write[:2])
            if mutation == "write_reloads_symbol" and sample is None:
                for path in range(PATHS):
                    current = state[path]
                    if path == write[0] and current["position"] is not None and write[1] == tag & 15:
                        fresh = nco.phase_indices(*unpack_entry(write[2]))
                        current["phase"] = np.concatenate([current["phase"][:current["position"]],
                                                           fresh[current["position"]:]])
    return expected


def write_stimulus(path, clocks):
    with open(path, "w") as handle:
        for line in clocks:
            sample = line["sample"] or {"index": 0, "symbol": 0, "subframe": 0, "slot": 0,
                                        "stale": 0, "data": 0}
            write = line["write"]
            handle.write(f"{line['rst']:x} {int(line['sample'] is not None):x} {sample['index']:x} "
                         f"{sample['symbol']:x} {sample['subframe']:x} {sample['slot']:x} "
                         f"{sample['stale']:x} {sample['data']:016x} ")
            if write:
                handle.write(f"1 {write[0]:x} {write[1]:x} {write[2]:022x}\n")
            else:
                handle.write(f"0 0 0 {0:022x}\n")


def write_expected(path, entries):
    with open(path, "w") as handle:
        for cycle, stream, index, tag, y_real, y_imag in entries:
            handle.write(f"{cycle} {stream} {index} {tag:x} {y_real} {y_imag}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--mutation", choices=MUTATIONS)
    args = parser.parse_args()

    clocks = build_scenario(args.seed)
    expected = reference(clocks, None if args.mutation == "flip_output" else args.mutation)
    if args.mutation == "flip_output":
        cycle, stream, index, tag, y_real, y_imag = expected[1][5000]
        expected[1][5000] = (cycle, stream, index, tag, y_real ^ 1, y_imag)

    os.makedirs(args.out, exist_ok=True)
    write_stimulus(os.path.join(args.out, "stimulus.txt"), clocks)
    for unit in range(UNITS):
        write_expected(os.path.join(args.out, f"expect_unit{unit}.txt"), expected[unit])
    samples = sum(1 for line in clocks if line["sample"] and not line["rst"])
    print(f"{args.out}: {len(clocks)} clocks, {samples} samples, "
          f"{sum(len(e) for e in expected)} expected outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
