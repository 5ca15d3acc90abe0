"""NCO unit vectors in extended CP: 12 symbols per subframe, 512-sample prefixes of which the last 64 come in.

The NCO does the same arithmetic in both modes and only passes the mode on
in bit 11 of its tag, so what changes is the stream: smp_extended set at
body sample 0, CP gaps of 2,048 - 256 clocks after each body, symbol numbers
0 to 11, and entries 12 and 13 taken up only by the normal-CP symbol ahead
of the first change of mode.
"""

import argparse
import os

from ..fixed import receiver, window
from . import tb_generator, write_mode

SYMBOLS = receiver.EXTENDED_SYMBOLS
# idle stream clocks after a body: the CP of 2,048 clocks less the 256 of the prefix tail and the read spacing
CP_GAP = 4 * int(receiver.EXTENDED_CP[0]) - 4 * window.LENGTH - 4


def build_scenario(tb, seed):
    scenario = tb.Scenario(seed)
    rng = scenario.rng

    # reset, with a write and a sample that must be refused
    for cycle in range(6):
        sample = {"prefix": 0, "index": 0, "symbol": 2, "subframe": 0, "slot": 0, "stale": 0,
                  "data": scenario.random_sample()} if cycle == 2 else None
        write = (0, 2, scenario.random_entry()) if cycle == 3 else None
        scenario.clock(rst=1, sample=sample, write=write)

    # every entry, symbols 12 and 13 included, which an extended subframe never takes up
    for path in range(tb.PATHS):
        for symbol in range(tb.SYMBOLS):
            scenario.write(path, symbol)
    scenario.flush_writes()
    scenario.idle(20)

    # the last symbol of a normal-CP subframe, then a change to extended CP
    scenario.body(13, 9, rng.randint(0, 3), 0)
    scenario.idle(CP_GAP)
    scenario.extended = 1

    # two whole extended subframes at the extended cadence, each entry rewritten
    # ahead of its next use, and entries 12 and 13 rewritten as well
    for subframe in (0, 1):
        slot = rng.randint(0, 3)
        for symbol in range(SYMBOLS):
            for path in range(tb.PATHS):
                scenario.write(path, (symbol + 3) % SYMBOLS)
            scenario.write(rng.randint(0, 5), 12 + symbol % 2)
            scenario.body(symbol, subframe, slot, rng.randint(0, 1), gap=4 if symbol % 3 else None)
            scenario.flush_writes()
            scenario.idle(CP_GAP)

    # writes to the entry in progress, in its prefix and its body, keep the entry taken up
    def overwrite_current():
        for path in range(tb.PATHS):
            scenario.write(path, 11)
    scenario.prefix(11, hooks={10: overwrite_current})
    scenario.body(11, 1, 2, 0, hooks={300: overwrite_current}, prefix=False)
    scenario.flush_writes()
    scenario.idle(CP_GAP)

    # a reset in a body drops the samples in flight, and a sample follows in the first clock after it
    scenario.body(1, 2, 1, 0, last=999)
    scenario.clock(rst=1, write=(0, 2, scenario.random_entry()))
    scenario.clock(sample={"prefix": 0, "index": 1000, "symbol": 1, "subframe": 2, "slot": 1, "stale": 0,
                           "data": scenario.random_sample()})
    scenario.idle(3)
    scenario.body(1, 2, 1, 0, first=1001)
    scenario.idle(CP_GAP)

    # a write on the clock of a take-up counts from the next use only
    same_clock = {path: scenario.random_entry() for path in range(tb.PATHS)}
    for path in range(tb.PATHS):
        scenario.clock(write=(path, 4, scenario.random_entry()))
    scenario.clock(sample={"prefix": 1, "index": tb.PREFIX_FIRST, "symbol": 4, "subframe": 2, "slot": 1,
                           "stale": 0, "data": scenario.random_sample()}, write=(0, 4, same_clock[0]))
    scenario.idle(3)
    scenario.prefix(4, first=1)
    scenario.body(4, 2, 1, 0, prefix=False)
    scenario.idle(CP_GAP)

    # a body without a prefix takes its entry at body sample 0 and is not folded
    scenario.clock(sample={"prefix": 0, "index": 0, "symbol": 5, "subframe": 2, "slot": 1, "stale": 0,
                           "data": scenario.random_sample()})
    scenario.idle(3)
    scenario.body(5, 2, 1, 0, first=1)
    scenario.idle(CP_GAP)

    # an incomplete prefix, then its body: unfolded
    scenario.prefix(6, last=39)
    scenario.body(6, 2, 1, 0, prefix=False)
    scenario.idle(CP_GAP)

    # a reset in the middle of a prefix: the body is not folded with the stale store
    scenario.prefix(7, last=19)
    scenario.clock(rst=1)
    scenario.clock(rst=1)
    scenario.prefix(7, first=20)
    scenario.body(7, 2, 1, 1, prefix=False)
    scenario.idle(CP_GAP)

    # the loop's clear one clock before, on and one clock after a take-up
    def write_all(symbol):
        for path in range(tb.PATHS):
            scenario.write(path, symbol)
        scenario.flush_writes()
        scenario.idle(20)

    write_all(8)
    scenario.clock(clear=1)
    scenario.prefix_start(8)
    scenario.idle(3)
    scenario.prefix(8, first=1)
    scenario.body(8, 2, 2, 0, last=tb.SHORT_BODY, prefix=False)
    scenario.idle(CP_GAP)
    write_all(9)
    scenario.prefix_start(9, clear=1)
    scenario.idle(3)
    scenario.prefix(9, first=1)
    scenario.body(9, 2, 2, 0, last=tb.SHORT_BODY, prefix=False)
    scenario.idle(CP_GAP)
    write_all(10)
    scenario.prefix_start(10)
    scenario.clock(clear=1)
    scenario.idle(2)
    scenario.prefix(10, first=1)
    scenario.body(10, 2, 2, 0, prefix=False)
    scenario.idle(CP_GAP)

    # writes one clock before, on and after a clear: only the one after it counts
    entries = {path: scenario.random_entry() for path in range(tb.PATHS)}
    scenario.idle(20)
    scenario.clock(write=(0, 3, entries[0]))
    scenario.clock(write=(1, 3, entries[1]), clear=1)
    scenario.clock(write=(2, 3, entries[2]))
    scenario.clock(write=(3, 3, entries[3]))
    scenario.idle(20)
    scenario.body(3, 2, 2, 1, last=tb.SHORT_BODY)
    scenario.idle(CP_GAP)

    # symbol 11 and symbol 0 of the next subframe after the clear: 11 reads zero until written
    scenario.body(11, 2, 2, 0, last=tb.SHORT_BODY)
    scenario.idle(CP_GAP)
    write_all(0)
    scenario.body(0, 3, 3, 0)
    scenario.idle(CP_GAP)

    # the last symbol of an extended subframe, then a change to normal CP
    write_all(11)
    write_all(1)
    scenario.body(11, 3, 3, 1)
    scenario.idle(tb.CP_GAP)
    scenario.extended = 0
    scenario.body(0, 4, 0, 0)
    scenario.idle(tb.CP_GAP)
    scenario.body(1, 4, 0, 0, gap=4)
    scenario.flush_writes()
    scenario.idle(40)
    return scenario.clocks


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dfcmodel.unit_vectors nco --extended")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--mutation", help="one of the generator's planted errors, for the testbench's selftest")
    args = parser.parse_args(argv)
    tb = tb_generator("nco")
    if args.mutation is not None and args.mutation not in tb.MUTATIONS:
        parser.error(f"no mutation {args.mutation}, the generator has {', '.join(tb.MUTATIONS)}")
    clocks = build_scenario(tb, args.seed)
    expected, folded = tb.reference(clocks, None if args.mutation == "flip_output" else args.mutation)
    if args.mutation == "flip_output":
        cycle, stream, index, tag, y_real, y_imag = expected[1][5000]
        expected[1][5000] = (cycle, stream, index, tag, y_real ^ 1, y_imag)
    os.makedirs(args.out, exist_ok=True)
    tb.write_stimulus(os.path.join(args.out, "stimulus.txt"), clocks)
    for unit in range(tb.UNITS):
        tb.write_expected(os.path.join(args.out, f"expect_unit{unit}.txt"), expected[unit])
    write_mode(args.out, ["extended 1", f"cp_gap {CP_GAP}", f"symbols {SYMBOLS}"])
    samples = sum(1 for line in clocks if line["sample"] and not line["rst"])
    extended = sum(1 for entries in expected for entry in entries if entry[3] >> 11)
    print(f"{args.out}: extended CP, {len(clocks)} clocks, {samples} samples, "
          f"{sum(len(e) for e in expected)} expected outputs, {folded} of them folded, {extended} in extended CP")
    return 0
