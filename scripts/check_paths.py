#!/usr/bin/env python3
"""Clock-crossing and I/O paths of the routed design, timed from nextpnr's SDF.

We do our own longest-path pass over the SDF because nextpnr's report gives
only the worst path per clock pair and no path into an unclocked output.
Every path from a clocked start point of one domain to a clocked endpoint of
another must land on a rule of flow/timing.yaml and stay within its bound.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import yaml

# Clock pins by cell type. An arc that leaves one of them is a clock-to-output
# arc, and any other arc is combinational.
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "DCCA": set(),
    "TRELLIS_IO": set(),
    "TRELLIS_ECLKBUF": set(),
    "EHXPLLL": set(),
    "ECLKSYNCB": set(),
    "CLKDIVF": set(),
}

# clock buffers that a clock is traced back through, input pin to output pin
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "CLKDIVF": ("CLKI", "CDIVX"),
}

PAD_SUFFIX = "$tr_io"
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")

DELAY = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + DELAY + " " + DELAY + r"\)$")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + DELAY + " " + DELAY + r"\)$")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + DELAY + " " + DELAY + r"\)$")
HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')


class SdfError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    if not cell or not pin:
        raise SdfError(f"no cell/pin in {text}")
    return cell, pin


def worst(groups):
    """Largest max figure of a rise and a fall triple, in ns."""
    return max(float(groups[2]), float(groups[5])) / 1000.0


def read_sdf(path):
    """Cells with their arcs and checks, and every routed connection.

    Only the constructs that nextpnr writes are accepted, so that a change of
    format stops the check rather than dropping arcs.
    """
    cells = {}
    nets = []
    depth = 0
    cell = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line:
                continue
            if line == ")":
                depth -= 1
                if depth < 0:
                    raise SdfError(f"{where}: unbalanced parenthesis")
                if cell is not None and depth == 1:
                    cell = None
                if depth <= 2:
                    section = None
                continue
            if line == "(DELAYFILE" and depth == 0:
                depth = 1
            elif depth == 0:
                raise SdfError(f"{where}: text outside DELAYFILE: {line}")
            elif HEADER.match(line) or line == "(DIVIDER /)":
                pass
            elif line.startswith("(TIMESCALE"):
                if line != "(TIMESCALE 1ps)":
                    raise SdfError(f"{where}: only a 1 ps time scale is read: {line}")
            elif line == "(CELL" and depth == 1:
                depth = 2
                cell = {"type": None, "name": None, "arcs": [], "checks": []}
            elif line.startswith("(CELLTYPE ") and cell is not None:
                match = re.match(r'\(CELLTYPE "([^"]+)"\)$', line)
                if not match:
                    raise SdfError(f"{where}: unparsed line: {line}")
                cell["type"] = match.group(1)
            elif line.startswith("(INSTANCE") and cell is not None:
                match = re.match(r"\(INSTANCE ?(\S*)\)$", line)
                if not match:
                    raise SdfError(f"{where}: unparsed line: {line}")
                cell["name"] = unescape(match.group(1))
                if cell["name"]:
                    if cell["name"] in cells:
                        raise SdfError(f"{where}: cell {cell['name']} appears twice")
                    cells[cell["name"]] = cell
            elif line in ("(DELAY", "(TIMINGCHECK") and cell is not None and depth == 2:
                depth = 3
                section = line[1:]
            elif line == "(ABSOLUTE" and section == "DELAY" and depth == 3:
                depth = 4
            elif line.startswith("(INTERCONNECT") and depth == 4 and cell is not None:
                match = INTERCONNECT.match(line)
                if not match or cell["name"]:
                    raise SdfError(f"{where}: unparsed line: {line}")
                nets.append((*split_pin(match.group(1)), *split_pin(match.group(2)), worst(match.groups()[2:])))
            elif line.startswith("(IOPATH") and depth == 4 and cell is not None:
                match = IOPATH.match(line)
                if not match or not cell["name"]:
                    raise SdfError(f"{where}: unparsed line: {line}")
                cell["arcs"].append((unescape(match.group(1)), unescape(match.group(2)), worst(match.groups()[2:])))
            elif line.startswith("(SETUPHOLD") and section == "TIMINGCHECK" and cell is not None:
                match = SETUPHOLD.match(line)
                if not match:
                    raise SdfError(f"{where}: unparsed line: {line}")
                setup = max(float(match.group(7)), 0.0) / 1000.0
                cell["checks"].append((unescape(match.group(2)), match.group(3), unescape(match.group(4)), setup))
            else:
                raise SdfError(f"{where}: unparsed line: {line}")
    if depth != 0:
        raise SdfError(f"{path}: file ends inside an open section (depth {depth})")
    if not nets:
        raise SdfError(f"{path}: no INTERCONNECT entry")
    return cells, nets


class Design:
    """Timing graph of pins, with the clocked start points and endpoints."""

    def __init__(self, cells, nets):
        self.cells = cells
        self.problems = []
        self.index = {}
        self.names = []
        self.edges = defaultdict(list)
        self.driver = {}

        for name, cell in cells.items():
            if cell["type"] not in CLOCK_PINS:
                self.problems.append(f"unknown cell type {cell['type']} ({name})")

        for driver_cell, driver_pin, sink_cell, sink_pin, delay in nets:
            for cell_name in (driver_cell, sink_cell):
                if cell_name not in cells:
                    self.problems.append(f"connection names cell {cell_name}, which the SDF does not describe")
            source, sink = self.node(driver_cell, driver_pin), self.node(sink_cell, sink_pin)
            if sink in self.driver:
                self.problems.append(f"pin {sink_cell}/{sink_pin} has two drivers")
            self.driver[sink] = (source, delay)
            self.edges[source].append((sink, delay, 0))

        # cell arcs, with clock-to-output arcs kept apart as start points
        self.starts = defaultdict(list)
        for name, cell in cells.items():
            clocks = CLOCK_PINS.get(cell["type"], set())
            for from_pin, to_pin, delay in cell["arcs"]:
                if from_pin in clocks:
                    self.starts[self.node(name, to_pin)].append((name, from_pin, delay))
                else:
                    self.edges[self.node(name, from_pin)].append((self.node(name, to_pin), delay, 1))
            for pin, _, clock, _ in cell["checks"]:
                if clock not in clocks:
                    self.problems.append(f"check of {name}/{pin} against {clock}, not a clock pin of {cell['type']}")

        self.order = self.topological_order()

    def node(self, cell, pin):
        key = f"{cell}/{pin}"
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append((cell, pin))
        return self.index[key]

    def topological_order(self):
        count = len(self.names)
        incoming = [0] * count
        for source in list(self.edges):
            for sink, _, _ in self.edges[source]:
                incoming[sink] += 1
        ready = [node for node in range(count) if incoming[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for sink, _, _ in self.edges.get(node, ()):
                incoming[sink] -= 1
                if incoming[sink] == 0:
                    ready.append(sink)
        if len(order) != count:
            stuck = [self.pin_name(node) for node in range(count) if incoming[node] > 0]
            self.problems.append(f"combinational loop through {len(stuck)} pins, for example "
                                 + ", ".join(stuck[:4]))
        return order

    def pin_name(self, node):
        cell, pin = self.names[node]
        return f"{cell}/{pin}"


def port_of(cell_name, design):
    if design.cells.get(cell_name, {}).get("type") == "TRELLIS_IO" and cell_name.endswith(PAD_SUFFIX):
        return cell_name[:-len(PAD_SUFFIX)]
    return None


def trace_clock(design, cell, pin, sources):
    """Domain of a clock pin and the routed delay from the named source to it."""
    delay = 0.0
    node = design.index.get(f"{cell}/{pin}")
    for _ in range(32):
        if node is None or node not in design.driver:
            return None, delay, f"clock pin {cell}/{pin} has no driver"
        node, net_delay = design.driver[node]
        delay += net_delay
        driver_cell, driver_pin = design.names[node]
        if driver_cell in CONSTANTS:
            return "constant", delay, None
        port = port_of(driver_cell, design)
        label = f"port {port}" if port is not None and driver_pin == "O" else f"{driver_cell}/{driver_pin}"
        for domain, patterns in sources.items():
            if any(fnmatch.fnmatchcase(label, p) for p in patterns):
                return domain, delay, None
        kind = design.cells[driver_cell]["type"] if driver_cell in design.cells else None
        buffer = CLOCK_BUFFERS.get(kind)
        if buffer is None or driver_pin != buffer[1]:
            return None, delay, f"clock of {cell}/{pin} comes from {label}, which no clock source names"
        arcs = [d for a, b, d in design.cells[driver_cell]["arcs"] if (a, b) == buffer]
        delay += max(arcs, default=0.0)
        node = design.index.get(f"{driver_cell}/{buffer[0]}")
        cell, pin = driver_cell, buffer[0]
    return None, delay, f"clock of {cell}/{pin} passes more than 32 buffers"


def clock_edge(design, cell, clock):
    edges = {edge for _, edge, pin, _ in design.cells[cell]["checks"] if pin == clock}
    return edges.pop() if len(edges) == 1 else None


def driver_of(design, cell, pin):
    driver = design.driver.get(design.index.get(f"{cell}/{pin}"))
    return design.names[driver[0]][0] if driver else ""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def crossing_paths(design, domain_of_clock, port_sources):
    """Longest path from every foreign start point to every clocked endpoint.

    Returns one entry per start cell and endpoint pin: source domain, source
    cell, sink domain, sink cell, sink pin, delay with setup, logic arcs.
    """
    # start labels and their bits
    labels = []
    start_bits = defaultdict(int)
    label_bit = {}
    for node, arcs in design.starts.items():
        for cell, clock, _ in arcs:
            domain = domain_of_clock.get((cell, clock))
            if domain is None:
                continue
            key = ("domain", domain)
            if key not in label_bit:
                label_bit[key] = len(labels)
                labels.append(key)
            start_bits[node] |= 1 << label_bit[key]
    port_nodes = {}
    for port in port_sources:
        node = design.index.get(f"{port}{PAD_SUFFIX}/O")
        if node is None:
            design.problems.append(f"rule names port {port}, which has no input pad in the SDF")
            continue
        key = ("port", port)
        label_bit[key] = len(labels)
        labels.append(key)
        start_bits[node] |= 1 << label_bit[key]
        port_nodes[node] = port

    # which start labels reach each pin
    reach = [0] * len(design.names)
    for node, bits in start_bits.items():
        reach[node] |= bits
    for node in design.order:
        bits = reach[node]
        if bits:
            for sink, _, _ in design.edges.get(node, ()):
                reach[sink] |= bits
    position = {node: rank for rank, node in enumerate(design.order)}
    incoming = defaultdict(list)

    def fan_in(node):
        if node not in incoming:
            found = []
            driver = design.driver.get(node)
            if driver is not None:
                found.append((driver[0], driver[1], 0))
            cell, pin = design.names[node]
            for from_pin, to_pin, delay in design.cells.get(cell, {}).get("arcs", ()):
                if to_pin == pin and from_pin not in CLOCK_PINS.get(design.cells[cell]["type"], ()):
                    found.append((design.index[f"{cell}/{from_pin}"], delay, 1))
            incoming[node] = found
        return incoming[node]

    paths = {}
    for cell_name, cell in design.cells.items():
        # one endpoint per pin and clock, with the larger setup of its two edges
        setups = {}
        for pin, _, clock, setup in cell["checks"]:
            setups[(pin, clock)] = max(setup, setups.get((pin, clock), 0.0))
        for (pin, clock), setup in setups.items():
            sink_domain = domain_of_clock.get((cell_name, clock))
            endpoint = design.index.get(f"{cell_name}/{pin}")
            if sink_domain is None or endpoint is None:
                continue
            own = label_bit.get(("domain", sink_domain))
            foreign = reach[endpoint] & ~(0 if own is None else 1 << own)
            if not foreign:
                continue

            # longest delay and most logic arcs from each pin of the cone to the endpoint
            cone = {endpoint}
            stack = [endpoint]
            while stack:
                node = stack.pop()
                for source, _, _ in fan_in(node):
                    if reach[source] & foreign and source not in cone:
                        cone.add(source)
                        stack.append(source)
            to_end = {endpoint: (0.0, 0)}
            for node in sorted(cone, key=position.__getitem__, reverse=True):
                if node == endpoint:
                    continue
                best = None
                for sink, delay, logic in design.edges.get(node, ()):
                    if sink in to_end:
                        candidate = (to_end[sink][0] + delay, to_end[sink][1] + logic)
                        best = candidate if best is None else (max(best[0], candidate[0]), max(best[1], candidate[1]))
                if best is not None:
                    to_end[node] = best
            for node in cone:
                if node not in to_end:
                    continue
                delay, logic = to_end[node]
                entries = []
                for source_cell, source_clock, arc in design.starts.get(node, ()):
                    source_domain = domain_of_clock.get((source_cell, source_clock))
                    if source_domain is not None and source_domain != sink_domain:
                        entries.append((source_domain, source_cell, arc))
                if node in port_nodes:
                    entries.append(("pad", f"port {port_nodes[node]}", 0.0))
                for source_domain, source_cell, arc in entries:
                    key = (source_cell, cell_name, pin)
                    total = arc + delay + setup
                    old = paths.get(key)
                    if old is None or total > old[5]:
                        paths[key] = (source_domain, source_cell, sink_domain, cell_name, pin, total,
                                      max(logic, old[6] if old else 0))
                    elif logic > old[6]:
                        paths[key] = old[:6] + (logic,)
    return list(paths.values())


def io_path(design, rule, sources):
    """Clock pad to flop, flop clock to output, and flop to output pad."""
    lines, failures = [], []
    name = rule["name"]
    pad = design.index.get(f"{rule['output_port']}{PAD_SUFFIX}/I")
    if pad is None:
        return lines, [f"{name}: output port {rule['output_port']} has no pad input in the SDF"]

    # longest path back from the pad input to each start
    best = {}
    found = {}
    stack = [(pad, 0.0, 0)]
    while stack:
        node, delay, logic = stack.pop()
        if best.get(node, -1.0) >= delay:
            continue
        best[node] = delay
        for cell, clock, arc in design.starts.get(node, ()):
            if (cell, clock) not in found or delay > found[(cell, clock)][1]:
                found[(cell, clock)] = (arc, delay, logic)
        driver = design.driver.get(node)
        if driver is not None:
            stack.append((driver[0], delay + driver[1], logic))
        cell, pin = design.names[node]
        for from_pin, to_pin, arc in design.cells.get(cell, {}).get("arcs", ()):
            if to_pin == pin and from_pin not in CLOCK_PINS.get(design.cells[cell]["type"], ()):
                stack.append((design.index[f"{cell}/{from_pin}"], delay + arc, logic + 1))
    if not found:
        return lines, [f"{name}: no clocked cell drives {rule['output_port']}"]

    clock_domain = None
    for domain, patterns in sources.items():
        if f"port {rule['clock_port']}" in patterns:
            clock_domain = domain
    parts = rule["allotment_ns"]
    for (cell, clock), (arc, route, logic) in sorted(found.items()):
        kind = design.cells[cell]["type"]
        domain, clock_delay, problem = trace_clock(design, cell, clock, sources)
        edge = clock_edge(design, cell, clock)
        if kind != "TRELLIS_FF" or domain is None or domain != clock_domain:
            failures.append(f"{name}: {rule['output_port']} is driven from {cell} ({kind}, clock "
                            f"{problem or domain}), not from a flop clocked by {rule['clock_port']}")
            continue
        if edge != rule["edge"]:
            failures.append(f"{name}: {cell} is clocked on {edge}, the budget launches on {rule['edge']}")
        total = clock_delay + arc + route
        figures = [("clock pad to flop", clock_delay, parts["clock"]),
                   ("clock to output", arc, parts["clock_to_out"]),
                   (f"flop to pad ({logic} logic arcs)", route, parts["output"]),
                   ("total", total, sum(parts.values()))]
        lines.append(f"{name}: {rule['clock_port']} -> {cell} ({edge} {clock}) -> {rule['output_port']}")
        for label, value, bound in figures:
            result = "ok" if value <= bound else "OVER"
            lines.append(f"  {label:32s} {value:8.3f} ns  allotted {bound:6.3f} ns  {result}")
            if value > bound:
                failures.append(f"{name}: {label} {value:.3f} ns > {bound:.3f} ns ({cell})")
    return lines, failures


# A misspelt key would widen a rule or drop its single-net test, so every
# key and kind must be one the check reads.
CROSSING_KEYS = {"name", "kind", "from", "to", "source", "sink", "pins", "driver", "single_net", "max_ns"}
CROSSING_KINDS = {"synchronizer", "held", "reset"}
IO_KEYS = {"name", "clock_port", "output_port", "edge", "allotment_ns"}
ALLOTMENTS = {"clock", "clock_to_out", "output"}


def rule_problems(rules):
    problems = []
    for rule in rules["crossing_paths"]:
        name = rule.get("name", "<no name>") if isinstance(rule, dict) else repr(rule)
        if not isinstance(rule, dict):
            problems.append(f"crossing rule {name} is not a mapping")
            continue
        problems += [f"crossing rule '{name}': unknown key '{key}'" for key in sorted(set(rule) - CROSSING_KEYS)]
        if "name" not in rule:
            problems.append("crossing rule without a name")
        if rule.get("kind") not in CROSSING_KINDS:
            problems.append(f"crossing rule '{name}': kind '{rule.get('kind')}' is not one of "
                            f"{', '.join(sorted(CROSSING_KINDS))}")
        if not isinstance(rule.get("max_ns"), (int, float)):
            problems.append(f"crossing rule '{name}': max_ns missing or not a number")
    for rule in rules["io_paths"]:
        name = rule.get("name", "<no name>") if isinstance(rule, dict) else repr(rule)
        if not isinstance(rule, dict):
            problems.append(f"I/O rule {name} is not a mapping")
            continue
        problems += [f"I/O rule '{name}': unknown key '{key}'" for key in sorted(set(rule) - IO_KEYS)]
        missing = IO_KEYS - set(rule)
        if missing:
            problems.append(f"I/O rule '{name}': missing {', '.join(sorted(missing))}")
        parts = rule.get("allotment_ns")
        if not isinstance(parts, dict) or set(parts) != ALLOTMENTS or \
                not all(isinstance(value, (int, float)) for value in parts.values()):
            problems.append(f"I/O rule '{name}': allotment_ns must give {', '.join(sorted(ALLOTMENTS))} in ns")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="routed SDF written by nextpnr --sdf")
    parser.add_argument("--rules", default="flow/timing.yaml")
    parser.add_argument("--summary", help="write the result tables here")
    args = parser.parse_args()

    try:
        with open(args.rules) as handle:
            rules = yaml.safe_load(handle)
        cells, nets = read_sdf(args.sdf)
    except (OSError, SdfError, yaml.YAMLError) as error:
        print(f"check_paths: {error}")
        return 1
    for section in ("clocks", "crossing_paths", "io_paths"):
        if not rules.get(section):
            print(f"check_paths: {args.rules} has no {section} section")
            return 1

    problems = rule_problems(rules)
    if problems:
        for problem in problems:
            print(f"check_paths: {args.rules}: {problem}")
        return 1

    design = Design(cells, nets)
    sources = {domain: spec.get("sources", []) for domain, spec in rules["clocks"].items()}
    failures = list(design.problems)

    # clock domain of every clock pin that has a check or a clock-to-output arc
    domain_of_clock = {}
    clock_problems = set()
    constant_clocks = 0
    for name, cell in cells.items():
        clocks = {clock for _, _, clock, _ in cell["checks"]}
        clocks |= {a for a, _, _ in cell["arcs"] if a in CLOCK_PINS.get(cell["type"], ())}
        for clock in clocks:
            if f"{name}/{clock}" not in design.index or design.index[f"{name}/{clock}"] not in design.driver:
                continue
            domain, _, problem = trace_clock(design, name, clock, sources)
            if problem:
                clock_problems.add(problem)
            elif domain == "constant":
                constant_clocks += 1
            else:
                domain_of_clock[(name, clock)] = domain
    failures += sorted(clock_problems)[:20]

    crossing_rules = rules["crossing_paths"]
    ports = sorted({source[len("port "):] for rule in crossing_rules
                    for source in rule.get("source", []) if source.startswith("port ")})
    paths = crossing_paths(design, domain_of_clock, ports)
    failures += [p for p in design.problems if p not in failures]

    # each path to the first rule that names it
    by_rule = defaultdict(list)
    unmatched = []
    for path in paths:
        source_domain, source_cell, sink_domain, sink_cell, pin, delay, logic = path
        for rule in crossing_rules:
            if rule.get("from", source_domain) != source_domain or rule.get("to", sink_domain) != sink_domain:
                continue
            if "pins" in rule and pin not in rule["pins"]:
                continue
            if "driver" in rule and not matches(driver_of(design, sink_cell, pin), rule["driver"]):
                continue
            if matches(source_cell, rule.get("source", ["*"])) and matches(sink_cell, rule.get("sink", ["*"])):
                by_rule[rule["name"]].append(path)
                break
        else:
            unmatched.append(path)

    lines = [f"{len(paths)} crossing paths from {len(cells)} cells and {len(nets)} connections, "
             f"{len(domain_of_clock)} clock pins in a domain, {constant_clocks} tied to a constant",
             "",
             f"{'rule':44s} {'from':>5s} {'to':5s} {'paths':>6s} {'worst ns':>9s} {'bound ns':>9s}  worst source -> sink"]
    for rule in crossing_rules:
        found = by_rule.get(rule["name"], [])
        bound = float(rule["max_ns"])
        if not found:
            lines.append(f"{rule['name']:44s} {rule.get('from', '*'):>5s} {rule.get('to', '*'):5s} {0:6d} "
                         f"{'-':>9s} {bound:9.3f}  no path")
            failures.append(f"rule '{rule['name']}' matches no path")
            continue
        top = max(found, key=lambda path: path[5])
        lines.append(f"{rule['name']:44s} {rule.get('from', '*'):>5s} {rule.get('to', '*'):5s} {len(found):6d} "
                     f"{top[5]:9.3f} {bound:9.3f}  {top[1]} -> {top[3]}/{top[4]}")
        for path in found:
            if path[5] > bound:
                failures.append(f"rule '{rule['name']}': {path[5]:.3f} ns > {bound:.3f} ns, "
                                f"{path[1]} -> {path[3]}/{path[4]}")
            if (rule.get("kind") == "synchronizer" or rule.get("single_net")) and path[6] > 0:
                failures.append(f"rule '{rule['name']}': {path[1]} -> {path[3]}/{path[4]} passes "
                                f"{path[6]} logic arcs, but the rule allows a single net only")
    for path in sorted(unmatched, key=lambda path: -path[5]):
        failures.append(f"unlisted crossing {path[0]} -> {path[2]}: {path[1]} -> {path[3]}/{path[4]}, "
                        f"{path[5]:.3f} ns, {path[6]} logic arcs")

    lines.append("")
    for rule in rules["io_paths"]:
        io_lines, io_failures = io_path(design, rule, sources)
        lines += io_lines
        failures += io_failures

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL ... and {len(failures) - 60} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
