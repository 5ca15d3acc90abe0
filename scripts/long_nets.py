#!/usr/bin/env python3
"""Late local-clock connections and failing paths of a routed nextpnr report, by driver and unit pair.

The delay that nextpnr gives for each endpoint in detailed_net_timings is the
arrival time at that sink, from the launching clock edge through every cell
and net before it, not the routing delay of the last net. A connection is
listed when it arrives after the threshold; the routing delay of each hop is
given only for the failing paths, from critical_paths.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from regions import unit_of  # noqa: E402


class ReportError(Exception):
    pass


# The driver's unit comes from the net name, not the driver cell's. Yosys
# keeps the outermost alias for a net but may name the driving cell after an
# inner one, so the local reset flop is named after a port inside the cleanup.
def driver_group(net):
    return re.sub(r"\[\d+\]", "[*]", net)


def clock_of(event):
    match = re.match(r"(posedge|negedge) (.*)", event or "")
    return match.group(2) if match else None


def load(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    for section in ("fmax", "detailed_net_timings", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: no {section} section (run nextpnr with --report and --detailed-timing-report)")
    return report


def long_connections(report, path, clock, threshold):
    lines = []
    for index, net in enumerate(report["detailed_net_timings"]):
        try:
            source = clock_of(net["event"])
            for end in net["endpoints"]:
                low, high = end["delay"]
                sink = clock_of(end["event"])
                if source is None or sink is None or clock not in source or clock not in sink:
                    continue
                if high > threshold:
                    lines.append({"kind": "net", "delay": float(high), "net": net["net"],
                                  "driver": net["driver"], "sink": end["cell"], "port": end["port"]})
        except (KeyError, TypeError, ValueError) as error:
            raise ReportError(f"{path}: detailed_net_timings entry {index} not parsed ({error!r})")
    return lines


def failing_paths(report, path, clock):
    clocks = [name for name in report["fmax"] if clock in name]
    if len(clocks) != 1:
        raise ReportError(f"{path}: fmax names {len(clocks)} clocks matching {clock}")
    try:
        period = 1000.0 / report["fmax"][clocks[0]]["constraint"]
    except (KeyError, TypeError, ZeroDivisionError) as error:
        raise ReportError(f"{path}: fmax entry of {clocks[0]} not parsed ({error!r})")

    lines = []
    paths = 0
    for index, critical in enumerate(report["critical_paths"]):
        try:
            source, sink = clock_of(critical["from"]), clock_of(critical["to"])
            if source != clocks[0] or sink != clocks[0]:
                continue
            total = sum(float(step["delay"]) for step in critical["path"])
            if total <= period:
                continue
            paths += 1
            for step in critical["path"]:
                if step["type"] == "routing":
                    lines.append({"kind": "path", "delay": float(step["delay"]), "net": step["net"],
                                  "driver": step["from"]["cell"], "sink": step["to"]["cell"],
                                  "port": step["to"]["port"], "total": total})
        except (KeyError, TypeError, ValueError) as error:
            raise ReportError(f"{path}: critical_paths entry {index} not parsed ({error!r})")
    return lines, paths, period


# Setup times that nextpnr-ecp5 gave at the end of its critical paths. Ports
# of other cells (block RAM, distributed RAM writes) are taken as 0, so their
# slack is shown a little high.
SETUP_NS = {"LSR": 0.287}
MULTIPLIER_SETUP_NS = 0.042
MULTIPLIER_PORT = re.compile(r"^(A|B|C)\d+$|^SIGNED[AB]$")


def setup_of(port):
    if port in SETUP_NS:
        return SETUP_NS[port]
    if MULTIPLIER_PORT.match(port):
        return MULTIPLIER_SETUP_NS
    return 0.0


def register_of(cell):
    name = re.sub(r"\[\d+\]", "[*]", cell)
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    return re.sub(r"_\d+$", "", name)


def near_endpoints(report, path, clock, period, margin):
    lines = []
    for index, net in enumerate(report["detailed_net_timings"]):
        try:
            source = clock_of(net["event"])
            for end in net["endpoints"]:
                sink = clock_of(end["event"])
                if source is None or sink is None or clock not in source or clock not in sink:
                    continue
                slack = period - float(end["delay"][1]) - setup_of(end["port"])
                if slack < margin:
                    lines.append({"slack": slack, "net": net["net"], "sink": end["cell"], "port": end["port"]})
        except (KeyError, TypeError, ValueError, IndexError) as error:
            raise ReportError(f"{path}: detailed_net_timings entry {index} not parsed ({error!r})")
    return lines


def table(title, rows, header):
    out = [title, "", "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    out += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return out + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("--clock", default="local_clk")
    parser.add_argument("--threshold", type=float, default=2.0, help="arrival time at the sink in ns")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--groups", type=int, default=25, help="rows of each group table")
    parser.add_argument("--endpoints", type=float, metavar="MARGIN",
                        help="list every endpoint with less slack than MARGIN ns, by unit and register, "
                             "over all the reports, instead of the connection tables")
    args = parser.parse_args()
    if args.endpoints is not None:
        return endpoint_tables(args)

    out = []
    try:
        for path in args.reports:
            report = load(path)
            nets = long_connections(report, path, args.clock, args.threshold)
            hops, paths, period = failing_paths(report, path, args.clock)
            for line in nets + hops:
                line["pair"] = f"{unit_of(line['net'])} -> {unit_of(line['sink'])}"
                line["group"] = driver_group(line["net"])

            out.append(f"## {path}")
            out.append("")
            out.append(f"{len(nets)} {args.clock} connections arriving after {args.threshold} ns, "
                       f"{paths} failing paths ({len(hops)} routing hops) against {period:.3f} ns")
            out.append("")

            by_group = collections.defaultdict(list)
            by_pair = collections.defaultdict(list)
            for line in nets:
                by_group[line["group"]].append(line)
                by_pair[line["pair"]].append(line)

            rows = sorted(by_group.items(), key=lambda item: (-len(item[1]), item[0]))[:args.groups]
            out += table(f"Connections arriving after {args.threshold} ns by driver net ({len(by_group)} groups)",
                         [(f"`{group}`", len(lines), f"{max(line['delay'] for line in lines):.2f}",
                           ", ".join(sorted({line['pair'] for line in lines}))[:120])
                          for group, lines in rows],
                         ["driver net", "connections", "latest arrival ns", "unit pairs"])
            between = collections.defaultdict(list)
            for line in nets:
                if unit_of(line["net"]) != unit_of(line["sink"]):
                    between[line["group"]].append(line)
            rows = sorted(between.items(), key=lambda item: (-len(item[1]), item[0]))[:args.groups]
            out += table(f"Connections arriving after {args.threshold} ns between units by driver net "
                         f"({sum(len(lines) for lines in between.values())} connections, {len(between)} groups)",
                         [(f"`{group}`", len(lines), f"{max(line['delay'] for line in lines):.2f}",
                           len({unit_of(line['sink']) for line in lines}))
                          for group, lines in rows],
                         ["driver net", "connections", "latest arrival ns", "sink units"])
            rows = sorted(by_pair.items(), key=lambda item: (-len(item[1]), item[0]))[:args.groups]
            out += table(f"Connections arriving after {args.threshold} ns by unit pair ({len(by_pair)} pairs)",
                         [(pair, len(lines), f"{max(line['delay'] for line in lines):.2f}",
                           len({line['group'] for line in lines}))
                          for pair, lines in rows],
                         ["driver unit -> sink unit", "connections", "latest arrival ns", "driver nets"])

            worst = sorted(nets + hops, key=lambda line: -line["delay"])[:args.worst]
            out += table(f"Worst {len(worst)} lines",
                         [(f"{line['delay']:.2f}", line["kind"], f"`{line['net']}`",
                           f"`{line['sink']}`.{line['port']}", line["pair"]) for line in worst],
                         ["ns (arrival for a net, routing for a path hop)", "from", "driver net", "sink", "units"])
            if hops:
                out += table("Routing hops of the failing paths",
                             [(f"{line['delay']:.2f}", f"`{line['net']}`", f"`{line['sink']}`.{line['port']}",
                               line["pair"]) for line in hops],
                             ["ns", "net", "sink", "units"])
    except ReportError as error:
        print(f"long_nets: {error}", file=sys.stderr)
        return 1

    print("\n".join(out))
    return 0


def endpoint_tables(args):
    seen = collections.defaultdict(dict)
    try:
        for path in args.reports:
            report = load(path)
            period = failing_paths(report, path, args.clock)[2]
            for line in near_endpoints(report, path, args.clock, period, args.endpoints):
                key = (unit_of(line["sink"]), register_of(line["sink"]), line["port"])
                worst = seen[key].get(path)
                if worst is None or line["slack"] < worst:
                    seen[key][path] = line["slack"]
    except ReportError as error:
        print(f"long_nets: {error}", file=sys.stderr)
        return 1

    out = [f"{args.clock} endpoints with less than {args.endpoints} ns of slack against {period:.3f} ns", ""]
    names = [os.path.basename(os.path.dirname(os.path.abspath(path))) or path for path in args.reports]
    units = collections.defaultdict(list)
    for key, slacks in seen.items():
        units[key[0]].append((key, slacks))
    for unit in sorted(units, key=lambda unit: min(min(s.values()) for _, s in units[unit])):
        rows = sorted(units[unit], key=lambda item: min(item[1].values()))
        out += table(f"### {unit} ({len(rows)} registers and ports)",
                     [(f"`{key[1]}`", key[2]) + tuple(f"{slacks[path]:.2f}" if path in slacks else ""
                                                      for path in args.reports)
                      for key, slacks in rows],
                     ["register", "port"] + [f"slack {name} ns" for name in names])
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
