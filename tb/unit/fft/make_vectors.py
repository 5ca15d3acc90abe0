#!/usr/bin/env python3
"""Stimulus and expected bins for the FFT unit testbench."""

import argparse
import os
import sys

import numpy as np

from dfcmodel.fixed import fft, nco
from dfcmodel.fixed.tables import twiddles

N = fft.N
USED = 1200
NCO_LATENCY = 17
BIN_DEADLINE = 8960
BODY_CLOCKS = 4 * N
LIMIT = 131071

CASES = ("realistic", "fullscale", "tones", "wrap", "restart", "short", "midreset")
MUTATIONS = ("flip_bin", "wrong_ok", "wrong_bank", "tight_deadline")


# twiddle table properties that the RTL relies on

def check_twiddles():
    real, imag = twiddles()

    # The RTL keeps the first quadrant and applies (-j)^q exactly, and it
    # feeds w_r + w_i and w_i - w_r to 18-bit multipliers.
    shifted = (np.arange(N) + N // 4) % N
    if not (np.array_equal(real[shifted], imag) and np.array_equal(imag[shifted], -real)):
        raise SystemExit("twiddle table is not symmetric under a quarter turn")
    if max(np.abs(real + imag).max(), np.abs(imag - real).max()) > LIMIT:
        raise SystemExit("twiddle sums do not fit 18 bits")


# stage coverage of values beyond 18 bits

class Coverage:
    def __init__(self):
        self.counts = {}
        self._butterfly = fft._butterfly
        self._halving = fft._halving

    def __enter__(self):
        def butterfly(a, b, stage):
            top, bottom = self._butterfly(a, b, stage)
            self.add(stage, top, bottom)
            return top, bottom

        def halving(a, b):
            top, bottom = self._halving(a, b)
            self.add("halving", top, bottom)
            return top, bottom

        fft._butterfly = butterfly
        fft._halving = halving
        return self

    def __exit__(self, *args):
        fft._butterfly = self._butterfly
        fft._halving = self._halving

    def add(self, key, *values):
        wide = sum(int(np.sum((v > LIMIT) | (v < -LIMIT - 1))) for v in values)
        self.counts[key] = self.counts.get(key, 0) + wide

    def per_stage(self):
        stages = {s: self.counts.get(s, 0) for s in range(1, 11)}
        stages[11] = self.counts.get("halving", 0) - sum(stages[s] for s in (1, 3, 5, 7, 8, 9, 10))
        return stages


# symbol sources, four streams of 18-bit samples

def derotated(rng, x_real, x_imag):
    index = rng.integers(0, 4096, size=x_real.shape)
    return nco.derotate(x_real, x_imag, index)


def gaussian_frame(rng, rms=4096.0):
    x = np.clip(np.round(rng.normal(0.0, rms, size=(2, 4, N))), -32768, 32767).astype(np.int64)
    return derotated(rng, x[0], x[1])


def uniform_frame(rng):
    x = rng.integers(-32768, 32768, size=(2, 4, N))
    return derotated(rng, x[0], x[1])


def tone_frame(rng, bins, amplitude=32767):
    n = np.arange(N)
    phase = 2 * np.pi * np.outer(bins, n) / N + rng.uniform(0, 2 * np.pi, size=(4, 1))
    x_real = np.clip(np.round(amplitude * np.cos(phase)), -32768, 32767).astype(np.int64)
    x_imag = np.clip(np.round(amplitude * np.sin(phase)), -32768, 32767).astype(np.int64)
    return nco.derotate(x_real, x_imag, np.zeros((4, N), dtype=np.int64))


def square_frame(rng, periods, high=65536, low=-65536):
    # square waves of power-of-two period put opposite full-scale values into
    # one butterfly, which drives a halving difference to +131072
    n = np.arange(N)
    real = np.empty((4, N), dtype=np.int64)
    imag = np.empty((4, N), dtype=np.int64)
    for stream, period in enumerate(periods):
        shift = rng.integers(0, period)
        wave = np.where(((n + shift) % period) < period // 2, high, low)
        real[stream] = wave
        imag[stream] = high + low - wave if stream % 2 else wave
    return real, imag


# stimulus items

class Symbol:
    def __init__(self, frame, indices=None, gaps=None, cp=576, timed=False):
        self.real, self.imag = frame
        self.indices = list(range(N)) if indices is None else list(indices)
        self.gaps = [0] * len(self.indices) if gaps is None else list(gaps)
        self.gaps[-1] += 4 * cp
        self.timed = timed


def cadence(rng, symbols, long_cp_every=7, skips=True):
    """Samples every four clocks, CP gaps of 640 or 576 clocks, and one FIFO slot skipped now and then."""
    items = []
    for number, frame in enumerate(symbols):
        cp = 160 if (number + 1) % long_cp_every == 0 else 144
        gaps = [0] * N
        if skips:
            gaps[int(rng.integers(0, N - 1))] = 4
        items.append(Symbol(frame, gaps=gaps, cp=cp, timed=True))
    return items


def random_gaps(rng, count, long_every=300):
    gaps = rng.integers(0, 12, size=count) * (rng.random(count) < 0.3)
    gaps[rng.random(count) < 1.0 / long_every] = 2000
    return gaps


def build_case(name, rng):
    if name == "realistic":
        return cadence(rng, [gaussian_frame(rng) for _ in range(9)])
    if name == "fullscale":
        return [Symbol(uniform_frame(rng), gaps=random_gaps(rng, N)) for _ in range(6)]
    if name == "tones":
        bin_sets = ([0, 1, 599, 1448], [2047, 1447, 600, 1024], [3, 333, 1500, 2000],
                    [599, 17, 1700, 5])
        return cadence(rng, [tone_frame(rng, bins) for bins in bin_sets] + [gaussian_frame(rng)])
    if name == "wrap":
        period_sets = ([512, 1024, 128, 2048], [32, 8, 64, 16], [4, 2, 256, 32], [8, 128, 2, 512])
        frames = [square_frame(rng, periods) for periods in period_sets]
        # the extreme pair reaches stage 1 only from a full 18-bit input, beyond the NCO's range
        frames.append(square_frame(rng, [2048, 1024, 4, 64], high=LIMIT, low=-LIMIT - 1))
        return cadence(rng, frames + [gaussian_frame(rng)])
    if name == "restart":
        frames = [uniform_frame(rng) for _ in range(17)]
        missing = [n for n in range(N) if n != 1000]
        return [
            Symbol(frames[0], gaps=random_gaps(rng, N)),
            Symbol(frames[1], gaps=random_gaps(rng, N)),
            Symbol(frames[2], indices=range(700)),        # mark never leaves stage 1
            Symbol(frames[3], gaps=random_gaps(rng, N)),
            Symbol(frames[4]),
            Symbol(frames[5], indices=range(1500)),       # mark reaches the output
            Symbol(frames[6]),
            ("gap", 50000),
            Symbol(frames[7]),
            Symbol(frames[8], indices=range(N - 1)),      # last sample lost
            Symbol(frames[9]),
            Symbol(frames[10], indices=missing),          # sample lost without a restart
            Symbol(frames[11]),
            Symbol(frames[12]),
            Symbol(frames[13], indices=range(N // 2)),
            ("reset", 20),
            Symbol(frames[14]),
            Symbol(frames[15]),
            Symbol(frames[16]),
        ]
    if name == "short":
        return cadence(rng, [uniform_frame(rng) for _ in range(3)], skips=False)
    if name == "midreset":
        # one-clock resets right behind a sample, with every pipeline stage full
        frames = [uniform_frame(rng) for _ in range(8)]
        return [
            Symbol(frames[0]),
            Symbol(frames[1]),
            Symbol(frames[2], indices=range(1300), cp=0),   # bins of frames[1] on the bus
            ("reset", 1),
            Symbol(frames[3]),
            Symbol(frames[4], gaps=random_gaps(rng, N)),
            Symbol(frames[5], indices=range(1500), cp=0),   # bins of frames[4] on the bus
            ("reset", 1),
            Symbol(frames[6]),
            Symbol(frames[7]),
        ]
    raise SystemExit(f"unknown case {name}")


# expected results

def expectations(items):
    """Bank, tag and ok flag of every symbol in order, by the unit's reporting rule."""
    results = []
    bank = 0
    sequence = 0
    symbols = []
    for position, item in enumerate(items):
        if isinstance(item, tuple):
            if item[0] == "reset":
                bank = 0
            continue
        intact = item.indices == list(range(N))
        # a plain gap holds the pipeline, a reset empties it
        following = next((i for i in items[position + 1:] if not (isinstance(i, tuple) and i[0] == "gap")), None)
        pushed = isinstance(following, Symbol) and following.indices[:N - 1] == list(range(N - 1))
        adjacent = position + 1 < len(items) and items[position + 1] is following
        results.append({"tag": sequence & 0x7FF, "bank": bank, "ok": intact and pushed,
                        "timed": item.timed and intact and pushed and adjacent and following.timed})
        symbols.append(item)
        bank ^= 1
        sequence += 1
    return symbols, results


def write_case(name, items, directory, mutation=None):
    os.makedirs(directory, exist_ok=True)
    symbols, results = expectations(items)

    tags = iter(r["tag"] for r in results)
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for item in items:
            if isinstance(item, tuple):
                handle.write(f"{'R' if item[0] == 'reset' else 'G'} {item[1]}\n")
                continue
            tag = next(tags)
            for index, gap in zip(item.indices, item.gaps):
                parts = " ".join(f"{int(item.real[s, index])} {int(item.imag[s, index])}" for s in range(4))
                handle.write(f"D {index} {tag} {parts} {int(gap)}\n")
        handle.write("E\n")

    coverage_total = {}
    wide_bins = 0
    expected = []
    with Coverage() as coverage:
        for symbol, result in zip(symbols, results):
            if not result["ok"]:
                expected.append(None)
                continue
            real, imag = fft.fft2048(symbol.real, symbol.imag)
            order = (np.arange(USED) - 600) % N
            expected.append((real[:, order].reshape(-1), imag[:, order].reshape(-1)))
            for part in (real[:, order], imag[:, order]):
                wide_bins += int(np.sum((part > LIMIT) | (part < -LIMIT - 1)))
        coverage_total = coverage.per_stage()

    deadline = BIN_DEADLINE
    if mutation == "tight_deadline":
        deadline = BIN_DEADLINE - 60
    checked = [i for i, r in enumerate(results) if r["ok"]]
    if mutation == "flip_bin":
        target = expected[checked[len(checked) // 2]]
        target[0][2345] ^= 1
    if mutation == "wrong_ok":
        bad = [i for i, r in enumerate(results) if not r["ok"]]
        results[bad[0]]["ok"] = True
        expected[bad[0]] = expected[checked[0]]
    if mutation == "wrong_bank":
        results[checked[-1]]["bank"] ^= 1

    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        handle.write(f"DEADLINE {deadline}\nNCO_LATENCY {NCO_LATENCY}\nSYMBOLS {len(results)}\n")
        for result, bins in zip(results, expected):
            handle.write(f"S {result['tag']} {result['bank']} {int(result['ok'])} {int(result['timed'])}\n")
            if result["ok"]:
                for re, im in zip(*bins):
                    handle.write(f"{int(re)} {int(im)}\n")

    stages = " ".join(f"{s}:{coverage_total[s]}" for s in range(1, 12))
    print(f"{name}: {len(results)} symbols, {len(checked)} checked, "
          f"{wide_bins} expected bins beyond 18 bits, stage outputs beyond 18 bits {stages}")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-tables", action="store_true",
                        help="fail unless the twiddle table has the symmetry and range the RTL assumes")
    parser.add_argument("--case", choices=CASES)
    parser.add_argument("--mutation", choices=MUTATIONS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    if args.check_tables:
        check_twiddles()
    if args.case:
        if not args.out:
            parser.error("--case needs --out")
        rng = np.random.default_rng([args.seed, CASES.index(args.case)])
        write_case(args.case, build_case(args.case, rng), args.out, args.mutation)
    return 0


if __name__ == "__main__":
    sys.exit(main())
