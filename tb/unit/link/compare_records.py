#!/usr/bin/env python3
"""Check that testbench records of the link output hold the same symbols, whatever their start clocks."""

import sys

SLOT_CLOCKS = 6408


def read(path):
    symbols = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != 3 * SLOT_CLOCKS:
                raise SystemExit(f"{path}:{number}: not a start clock and {SLOT_CLOCKS} groups")
            try:
                start = int(fields[0])
                int(fields[1], 16)
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed line")
            symbols.append((start, fields[1]))
    if not symbols:
        raise SystemExit(f"{path}: no symbols recorded")
    return symbols


def main(paths):
    if len(paths) < 2:
        raise SystemExit("usage: compare_records.py RECORD RECORD...")
    first = read(paths[0])
    headers = [int(groups[:8], 16) for _, groups in first]
    valid = [header >> 15 & 1 for header in headers]
    if 0 not in valid or 1 not in valid[valid.index(0):]:
        raise SystemExit(f"{paths[0]}: no valid symbol after an invalid one, so no relock was recorded")
    failed = False
    for path in paths[1:]:
        other = read(path)
        if len(other) != len(first):
            print(f"{path}: {len(other)} symbols, {paths[0]} has {len(first)}")
            failed = True
            continue
        moved = sorted({start - base for (start, _), (base, _) in zip(other, first)})
        differing = [index for index, ((_, groups), (_, base)) in enumerate(zip(other, first)) if groups != base]
        if differing:
            print(f"{path}: symbols {differing[:10]} differ from {paths[0]}")
            failed = True
        else:
            print(f"{path}: the same {len(other)} symbols as {paths[0]}, start clocks moved by {moved}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
