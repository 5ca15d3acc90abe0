#!/usr/bin/env python3
"""Utilisation by unit and submodule of a flat synthesized netlist.

Cell names keep their instance path (g_path[0].u_fft.pair[1].twiddle...), so
cells are counted by the leading parts of that path. Yosys names a LUT after
a net that it connects to, which puts a few glue LUTs in the unit of their
load, and logic of a unit that hangs off a top-level net (an input driven by
a register copy, say) in the top level. With --units such a logic cell
follows its neighbours, see attach_top_logic.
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


# Logic cells only; register copies are flip-flops and stay in the top level.
LOGIC = ("lut", "carry", "lutram")
TOP = "copies and top level"
FANOUT_LIMIT = 16


def attach_top_logic(cells, units):
    """Move top-level logic cells whose neighbours all lie in one unit into that unit.

    Neighbours are the cells on the cell's nets of at most FANOUT_LIMIT
    loads, and top-level cells do not count. Repeated until nothing moves, so
    a chain of such cells follows the unit at its end.
    """
    net_cells = collections.defaultdict(set)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    net_cells[bit].add(name)
    candidates = [name for name, cell in cells.items()
                  if units[name] == TOP and KINDS.get(cell["type"]) in LOGIC]
    moved = True
    while moved:
        moved = False
        for name in candidates:
            if units[name] != TOP:
                continue
            around = set()
            for bits in cells[name]["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and len(net_cells[bit]) <= FANOUT_LIMIT + 1:
                        around.update(units[other] for other in net_cells[bit] if other != name)
            around.discard(TOP)
            if len(around) == 1:
                units[name] = around.pop()
                moved = True
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON")
    parser.add_argument("--top", default="dfc_top")
    parser.add_argument("--depth", type=int, default=2, help="path parts that name a group")
    parser.add_argument("--under", help="only cells under this instance path")
    parser.add_argument("--units", action="store_true",
                        help="group by the specification's units; register copies and glue in one row")
    parser.add_argument("--write-yaml", metavar="FILE",
                        help="with --units, also write LUT4, flip-flops, DP16KD and MULT18X18D per unit")
    parser.add_argument("--source", default="", help="line naming the netlist's run, for --write-yaml")
    parser.add_argument("--no-attach", action="store_true",
                        help="with --units, count every cell by its name alone, as before the attachment rule")
    args = parser.parse_args()
    if args.write_yaml and not args.units:
        parser.error("--write-yaml needs --units")

    netlist = json.load(open(args.netlist))
    if args.top not in netlist["modules"]:
        print(f"utilisation: module {args.top} not in {args.netlist}")
        return 1
    cells = netlist["modules"][args.top]["cells"]

    units = {name: spec_unit(name) for name in cells} if args.units else {}
    if args.units and not args.no_attach:
        attach_top_logic(cells, units)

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
        counts[units[name] if args.units else unit_key(name, args.depth)][kind] += weight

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

    if args.write_yaml:
        with open(args.write_yaml, "w") as out:
            out.write("# Generated by scripts/utilisation.py --units --write-yaml; do not edit.\n")
            if args.source:
                out.write(f"# {args.source}\n")
            for group in sorted(counts):
                row = counts[group]
                out.write(f"{group}:\n")
                out.write(f"  lut4: {row['lut'] + row['carry'] + row['lutram']}\n")
                out.write(f"  flip_flops: {row['ff']}\n")
                out.write(f"  dp16kd: {row['bram']}\n")
                out.write(f"  mult18x18d: {row['mult']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
