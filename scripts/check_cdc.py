#!/usr/bin/env python3
"""Structural clock-crossing check on the synthesized netlist.

Every input of a clocked element is traced back through combinational cells
to the clocked elements that drive it. A path whose source and sink are in
different clock domains is a crossing, and it must land on a rule of the
crossing list (flow/crossings.yaml): the first flop of a synchronizer with no
logic in front of it, a register that captures a held word, a reset
synchronizer, or a dual-clock RAM. Anything else fails, and so does any cell
or clock net that the script does not know.
"""

import argparse
import fnmatch
import json
import sys
from collections import defaultdict

import yaml

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "TRELLIS_SLICE", "DELAYG"}
CLOCK_GENERATORS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "ECLKBRIDGECS", "DCSC"}

# clock pin of each clocked cell type, by port name prefix
CLOCKED = {
    "TRELLIS_FF": {"": "CLK"},
    "DP16KD": {"A": "CLKA", "B": "CLKB"},
    "TRELLIS_DPR16X4": {"": "WCK"},
    "IDDRX2F": {"": "SCLK"},
    "ODDRX2F": {"": "SCLK"},
}


def port_side(cell, port):
    """Clock side of a port. A DP16KD read 36 bits wide is the pseudo-dual-port
    mode, which writes on A with DIA and DIB and reads on B, both DOA and DOB
    carrying its read word on the B clock."""
    if cell["type"] == "DP16KD":
        if int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36:
            if port.startswith(("DOA", "DOB")):
                return "B"
            if port.startswith(("DIA", "DIB")):
                return "A"
        if port.startswith(("DOA", "DIA", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA", "CLKA")):
            return "A"
        return "B"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rules", default="flow/crossings.yaml")
    parser.add_argument("--report", help="write the crossing list here")
    args = parser.parse_args()

    rules = yaml.safe_load(open(args.rules))
    design = json.load(open(args.netlist))
    tops = [name for name, module in design["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2 if set(str(module.get("attributes", {}).get("top", "0"))) <= {"0", "1"} else 10)]
    if len(tops) != 1:
        print(f"check_cdc: expected one top module, found {tops}")
        return 1
    module = design["modules"][tops[0]]

    net_names = defaultdict(list)
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int):
                net_names[bit].append(name)

    def domain_of(bit):
        for name in net_names.get(bit, []):
            for domain, patterns in rules["domains"].items():
                if any(fnmatch.fnmatch(name, p) for p in patterns):
                    return domain
        return None

    drivers = {}
    problems = []
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)

    for port_name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("<port>", port_name)

    def clock_domain(cell_name, port):
        cell = module["cells"][cell_name]
        clocks = CLOCKED[cell["type"]]
        clock_port = clocks.get(port_side(cell, port), clocks.get(""))
        bits = cell["connections"].get(clock_port, [])
        if not bits or not isinstance(bits[0], int):
            return "constant"
        domain = domain_of(bits[0])
        if domain is None:
            problems.append(f"clock net of {cell_name} ({', '.join(net_names.get(bits[0], ['?']))}) is in no domain")
            return "unknown"
        return domain

    memo = {}

    def sources(bit, seen):
        """Clocked sources of a net bit, with whether logic lies in between."""
        if not isinstance(bit, int) or bit in seen:
            return []
        if bit in memo:
            return memo[bit]
        seen.add(bit)
        memo[bit] = found_sources(bit, seen)
        return memo[bit]

    def found_sources(bit, seen):
        if bit not in drivers:
            problems.append(f"net {net_names.get(bit, [bit])[0]} has no driver")
            return []
        cell_name, port = drivers[bit]
        if cell_name == "<port>":
            return [("pad", f"port {port}", False)]
        cell = module["cells"][cell_name]
        kind = cell["type"]
        if kind in CLOCKED:
            return [(clock_domain(cell_name, port), cell_name, False)]
        if kind in CLOCK_GENERATORS:
            return []
        if kind in COMBINATIONAL or kind == "MULT18X18D" or kind == "ALU54B":
            found = set()
            for in_port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(in_port) == "input":
                    for in_bit in bits:
                        for domain, name, _ in sources(in_bit, seen):
                            found.add((domain, name, True))
            return sorted(found)
        problems.append(f"unknown cell type {kind} ({cell_name})")
        return []

    crossings = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in CLOCKED:
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input" or port.startswith(("CLK", "WCK", "SCLK", "ECLK")):
                continue
            sink_domain = clock_domain(cell_name, port)
            for bit in bits:
                for source_domain, source_name, through_logic in sources(bit, set()):
                    if source_domain in (sink_domain, "constant"):
                        continue
                    crossings.append((source_domain, sink_domain, source_name, cell_name, port, through_logic))

    for cell_name, cell in module["cells"].items():
        if cell["type"] == "DP16KD":
            side_a, side_b = clock_domain(cell_name, "CLKA"), clock_domain(cell_name, "CLKB")
            if side_a != side_b and "constant" not in (side_a, side_b):
                crossings.append((side_a, side_b, cell_name, cell_name, "RAM", False))

    unmatched = []
    used = defaultdict(int)
    for crossing in crossings:
        source_domain, sink_domain, source_name, sink_name, port, through_logic = crossing
        for rule in rules["crossings"]:
            if rule.get("from", "*") not in ("*", source_domain) or rule.get("to", "*") not in ("*", sink_domain):
                continue
            if rule["kind"] == "ram" and port != "RAM":
                continue
            if rule["kind"] == "synchronizer" and (through_logic or port not in ("DI", "M")):
                continue
            if rule["kind"] == "reset" and port not in ("LSR", "RST"):
                continue
            if not any(fnmatch.fnmatch(sink_name, p) for p in rule.get("sink", ["*"])):
                continue
            if not any(fnmatch.fnmatch(source_name, p) for p in rule.get("source", ["*"])):
                continue
            used[rule["name"]] += 1
            break
        else:
            unmatched.append(crossing)

    lines = [f"{len(crossings)} crossing bits"]
    for rule in rules["crossings"]:
        lines.append(f"{rule['name']:40s} {rule.get('from', '*'):>6s} -> {rule.get('to', '*'):6s} {used[rule['name']]:6d}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for crossing in unmatched[:int(__import__("os").environ.get("CDC_LIST", "40"))]:
        source_domain, sink_domain, source_name, sink_name, port, through_logic = crossing
        print(f"UNLISTED {source_domain} -> {sink_domain}: {source_name} -> {sink_name}.{port}"
              f"{' through logic' if through_logic else ''}")
    if len(unmatched) > 40:
        print(f"... and {len(unmatched) - 40} more")
    for problem in sorted(set(problems))[:40]:
        print(f"ERROR {problem}")
    if not crossings and not rules.get("allow_none"):
        print("check_cdc: no crossing found, which cannot be right for this design")
        return 1
    return 1 if unmatched or problems else 0


if __name__ == "__main__":
    sys.exit(main())
