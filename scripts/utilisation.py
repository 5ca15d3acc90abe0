#!/usr/bin/env python3
"""Utilisation by unit and submodule of a flat synthesized netlist.

Cell names keep their instance path (g_path[0].u_fft.pair[1].twiddle...), so
cells are counted by the leading parts of that path. Yosys names a LUT after
the net it drives, which puts a few glue LUTs in the unit of their load.
"""

import argparse
import collections
import json
import re
import sys

KINDS = {
    "LUT4": "lut",
    "CCU2C": "carry",
    "TRELLIS_DPR16X4": "lutram",
    "TRELLIS_FF": "ff",
    "DP16KD": "bram",
    "MULT18X18D": "mult",
}
COLUMNS = ("lut", "carry", "lutram", "ff", "bram", "mult")
HEADINGS = ("LUT4 logic", "LUT4 carry", "LUT4 RAM", "flip-flops", "DP16KD", "MULT18X18D")


def split_path(name):
    # dots inside brackets or escaped names do not split
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_key(name, depth):
    if name.startswith("$"):
        return "(top)"
    parts = split_path(name)[:-1]
    if not parts:
        return "(top)"
    return ".".join(parts[:depth])


# --units: the units of the specification; g_path[i] holds path group i
UNIT_NAMES = {"u_nco": "NCO", "u_fft": "FFT", "u_cleanup": "cleanup", "u_estimator": "estimator"}
WHOLE_UNITS = {"u_rx": "receiver", "u_loop": "loop engine", "u_link": "mapper and link", "u_regs": "registers"}


def spec_unit(name):
    """Unit of the specification that a cell belongs to, or the register copies and top level."""
    if name.startswith("$"):
        return "copies and top level"
    parts = split_path(name)[:-1]
    if parts and parts[0] in WHOLE_UNITS:
        return WHOLE_UNITS[parts[0]]
    match = re.fullmatch(r"g_path\[(\d+)\]", parts[0]) if parts else None
    if match and len(parts) > 1 and parts[1] in UNIT_NAMES:
        return f"{UNIT_NAMES[parts[1]]} {match.group(1)}"
    return "copies and top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON")
    parser.add_argument("--top", default="dfc_top")
    parser.add_argument("--depth", type=int, default=2, help="path parts that name a group")
    parser.add_argument("--under", help="only cells under this instance path")
    parser.add_argument("--units", action="store_true",
                        help="group by the specification's units; register copies and glue in one row")
    args = parser.parse_args()

    netlist = json.load(open(args.netlist))
    if args.top not in netlist["modules"]:
        print(f"utilisation: module {args.top} not in {args.netlist}")
        return 1
    cells = netlist["modules"][args.top]["cells"]

    counts = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for name, cell in cells.items():
        if args.under and not name.startswith(args.under + "."):
            continue
        kind = KINDS.get(cell["type"])
        if kind is None:
            unknown[cell["type"]] += 1
            continue
        # a CCU2C holds two LUT4s and a DPR16X4 takes two LUT4s of its slice
        weight = 2 if kind in ("carry", "lutram") else 1
        counts[spec_unit(name) if args.units else unit_key(name, args.depth)][kind] += weight

    total = collections.Counter()
    print("| group | " + " | ".join(HEADINGS) + " | LUT4 total |")
    print("|---" * (len(COLUMNS) + 2) + "|")
    for group in sorted(counts, key=lambda g: -(counts[g]["lut"] + counts[g]["carry"] + counts[g]["lutram"])):
        row = counts[group]
        total.update(row)
        luts = row["lut"] + row["carry"] + row["lutram"]
        print(f"| {group} | " + " | ".join(f"{row[c]:,}" for c in COLUMNS) + f" | {luts:,} |")
    luts = total["lut"] + total["carry"] + total["lutram"]
    print("| total | " + " | ".join(f"{total[c]:,}" for c in COLUMNS) + f" | {luts:,} |")
    if unknown:
        print("other cells: " + ", ".join(f"{t} {n}" for t, n in sorted(unknown.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
