#!/usr/bin/env python3
"""Check that the per-region register copies survive synthesis.

Every copy listed in flow/copies.yaml is a copy_register instance, and each of
its bits must be a TRELLIS_FF of its own in the netlist. The logic that a bit
drives is followed through combinational cells to the clocked cells it
reaches, and every one of them must belong to a unit of the copy's list. A
missing bit, a bit with no load, a load in another unit or a load that cannot
be placed in any unit fails the check. Copies that name the same group must
also share their D and LSR nets, so that they enter and leave reset together.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

import yaml

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
SEARCH_DEPTH = 24
BIT_CELL = re.compile(r"^(?P<instance>.+)\.g_bit\[(?P<bit>\d+)\]\.flop$")


def load_netlist(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top not in modules:
        raise SystemExit(f"check_copies: module {top} not in {path}")
    module = modules[top]
    cells = module["cells"]
    loads = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                raise SystemExit(f"check_copies: cell {name} ({cell['type']}) has no direction for port {port}")
            if directions[port] != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit].append(name)
    return cells, loads


def output_bits(cell):
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    yield bit


def endpoints(cells, loads, bit):
    """Clocked cells reached from a net through combinational cells."""
    found, undecided = set(), set()
    frontier, seen = [bit], {bit}
    for _ in range(SEARCH_DEPTH):
        following = []
        for net in frontier:
            for name in loads.get(net, []):
                if cells[name]["type"] not in COMBINATIONAL:
                    found.add(name)
                    continue
                for out in output_bits(cells[name]):
                    if out not in seen:
                        seen.add(out)
                        following.append(out)
        frontier = following
        if not frontier:
            break
    for net in frontier:
        undecided.update(loads.get(net, []))
    return found, undecided


def unit_of(name, prefixes):
    for prefix in prefixes:
        if name.startswith(prefix):
            return prefix
    return None


def check(netlist, rules, top):
    cells, loads = load_netlist(netlist, top)
    by_instance = defaultdict(dict)
    for name, cell in cells.items():
        match = BIT_CELL.match(name)
        if match:
            by_instance[match["instance"]][int(match["bit"])] = (name, cell)

    failures, lines = [], []
    group_inputs = defaultdict(set)
    for rule in rules:
        instance, width, units = rule["instance"], rule["width"], rule["units"]
        bits = by_instance.get(instance, {})
        if not bits:
            failures.append(f"{instance}: no flip-flop of this copy in the netlist (merged or removed)")
            continue
        missing = [b for b in range(width) if b not in bits]
        extra = [b for b in bits if b >= width]
        if missing:
            failures.append(f"{instance}: bits {missing} of {width} missing")
        if extra:
            failures.append(f"{instance}: bits {extra} beyond the listed width {width}")
        reached = defaultdict(int)
        for bit_index, (name, cell) in sorted(bits.items()):
            if cell["type"] != "TRELLIS_FF":
                failures.append(f"{name}: type {cell['type']}, not TRELLIS_FF")
                continue
            q = cell["connections"].get("Q", [])
            if len(q) != 1 or not isinstance(q[0], int):
                failures.append(f"{name}: Q is not connected to a net")
                continue
            if "group" in rule:
                connections = cell["connections"]
                group_inputs[rule["group"]].add((tuple(connections.get("DI", [])),
                                                 tuple(connections.get("LSR", []))))
            found, undecided = endpoints(cells, loads, q[0])
            if undecided:
                failures.append(f"{name}: logic deeper than {SEARCH_DEPTH} cells, not followed: "
                                f"{sorted(undecided)[:3]}")
            if not found:
                failures.append(f"{name}: drives no clocked cell")
            for load in sorted(found):
                unit = unit_of(load, units)
                if unit is None:
                    failures.append(f"{name}: reaches {load}, outside {units}")
                else:
                    reached[unit] += 1
        lines.append(f"{instance:40s} {len(bits):3d} bits  "
                     + ", ".join(f"{unit} {count}" for unit, count in sorted(reached.items())))
    for group, inputs in sorted(group_inputs.items()):
        if len(inputs) != 1:
            failures.append(f"group {group}: copies differ in their D or LSR nets: {sorted(inputs)}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist, build/synth/dfc_top.json")
    parser.add_argument("--rules", default="flow/copies.yaml")
    parser.add_argument("--top", default="dfc_top")
    parser.add_argument("--report", help="write the per-copy summary to this file")
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = yaml.safe_load(handle)["copies"]
    failures, lines = check(args.netlist, rules, args.top)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    print(f"copies: {len(rules)} listed, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
