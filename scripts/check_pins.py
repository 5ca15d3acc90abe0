#!/usr/bin/env python3
"""Check the pin constraints of dfc_top against the pin and bank plan and the device database."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# Plan: port -> (bank, I/O type, direction)
PLAN = {
    "radio_clk": (7, "LVDS", "in"),
    "radio_data": (7, "LVDS", "in"),
    "radio_frame": (7, "LVDS", "in"),
    "bb_clk": (2, "LVDS", "out"),
    "bb_data": (2, "LVDS", "out"),
    "bb_frame": (2, "LVDS", "out"),
    "ref_clk": (8, "LVCMOS33", "in"),
    "reset_n": (8, "LVCMOS33", "in"),
    "spi_sck": (8, "LVCMOS33", "in"),
    "spi_cs_n": (8, "LVCMOS33", "in"),
    "spi_mosi": (8, "LVCMOS33", "in"),
    "spi_miso": (8, "LVCMOS33", "out"),
    "irq_n": (8, "LVCMOS33", "out"),
}
CLOCKS_MHZ = {"radio_clk": 122.88, "ref_clk": 30.72, "spi_sck": 25.0}
RADIO_CLOCK_FUNCTION = "ULC_GPLL0T_IN"
FLASH_FUNCTIONS = {"MCLK", "CCLK", "MOSI", "MISO", "CSSPIN"}
COMPLEMENT = {"A": "B", "C": "D"}


class Faults(list):
    def add(self, message):
        self.append(message)


def expand(name, high, low):
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    """Return the text inside the parentheses that open at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    return None, len(text)


PORT_ENTRY = re.compile(
    r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


def ports_from_rtl(path, faults):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+dfc_top\b", text)
    if not match:
        faults.add(f"{path}: no module dfc_top")
        return None
    position = match.end()
    while position < len(text) and text[position].isspace():
        position += 1
    if text.startswith("#", position):
        position = text.index("(", position)
        _, position = balanced(text, position)
        while position < len(text) and text[position].isspace():
            position += 1
    if not text.startswith("(", position):
        faults.add(f"{path}: cannot find the port list of dfc_top")
        return None
    body, _ = balanced(text, position)
    if body is None:
        faults.add(f"{path}: unbalanced port list of dfc_top")
        return None
    ports = {}
    direction = None
    packed = (None, None)
    for entry in body.split(","):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = PORT_ENTRY.match(entry)
        if not found:
            faults.add(f"{path}: cannot parse port '{entry}'")
            return None
        if found.group(1):
            direction = found.group(1)
            packed = (found.group(2), found.group(3))
        elif found.group(2) is not None:
            packed = (found.group(2), found.group(3))
        if direction is None:
            faults.add(f"{path}: port '{entry}' has no direction")
            return None
        high = int(packed[0]) if packed[0] is not None else None
        low = int(packed[1]) if packed[1] is not None else None
        for bit in expand(found.group(4), high, low):
            ports[bit] = {"input": "in", "output": "out", "inout": "inout"}[direction]
    return ports


TABLE_ROW = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?\s+(in|out|inout)\s+(\S.*?)\s{2,}")


def ports_from_interface(path, faults):
    lines = path.read_text().splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        faults.add(f"{path}: no Ports section")
        return None
    ports = {}
    rules = 0
    for line in lines[start + 1:]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2 or not line.strip() or line.startswith(" "):
            continue
        found = TABLE_ROW.match(line)
        if not found:
            if line.split()[0] == "Port":
                continue
            faults.add(f"{path}: cannot parse port row '{line.strip()}'")
            return None
        high = int(found.group(2)) if found.group(2) else None
        low = int(found.group(3)) if found.group(3) else None
        for bit in expand(found.group(1), high, low):
            ports[bit] = found.group(4)
    if not ports:
        faults.add(f"{path}: port table is empty")
        return None
    return ports


STATEMENT_LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
STATEMENT_IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)+)$')
STATEMENT_FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ$', re.I)


def read_lpf(path, faults):
    """Parse the LPF. Every statement must be one that this check understands."""
    sites, buffers, frequencies = {}, {}, {}
    statement, first_line = "", None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        for part in re.split(r"(;)", line):
            if part == ";":
                text = " ".join(statement.split())
                statement = ""
                if not text:
                    continue
                if found := STATEMENT_LOCATE.match(text):
                    if found.group(1) in sites:
                        faults.add(f"line {first_line}: {found.group(1)} located twice")
                    sites[found.group(1)] = found.group(2)
                elif found := STATEMENT_IOBUF.match(text):
                    settings = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", found.group(2)))
                    buffers.setdefault(found.group(1), {}).update(settings)
                elif found := STATEMENT_FREQUENCY.match(text):
                    frequencies[found.group(1)] = float(found.group(2))
                else:
                    faults.add(f"line {first_line}: unparsed LPF statement '{text}'")
            elif part.strip():
                if not statement.strip():
                    first_line = number
                statement += " " + part
    if statement.strip():
        faults.add(f"line {first_line}: statement without ';'")
    return sites, buffers, frequencies


def plan_of(port):
    return PLAN.get(port.split("[")[0])


def check(ports, sites, buffers, frequencies, iodb, faults):
    pins = iodb["packages"][PACKAGE]
    metadata = {(item["col"], item["row"], item["pio"]): item for item in iodb["pio_metadata"]}

    def pin_info(pin):
        location = pins[pin]
        return location, metadata.get((location["col"], location["row"], location["pio"]), {})

    def pin_at(column, row, pio):
        for name, location in pins.items():
            if (location["col"], location["row"], location["pio"]) == (column, row, pio):
                return name
        return None

    for name in sorted(set(sites) | set(buffers) | set(frequencies)):
        if name not in ports:
            faults.add(f"{name}: constrained but not a port of dfc_top")

    owner = {}
    for port, direction in sorted(ports.items()):
        plan = plan_of(port)
        if plan is None:
            faults.add(f"{port}: not in the pin and bank plan")
            continue
        bank, io_type, planned_direction = plan
        if direction != planned_direction:
            faults.add(f"{port}: direction {direction}, the plan has {planned_direction}")
        settings = buffers.get(port, {})
        if "IO_TYPE" not in settings:
            faults.add(f"{port}: no IO_TYPE")
        elif settings["IO_TYPE"] != io_type:
            faults.add(f"{port}: IO_TYPE {settings['IO_TYPE']}, the plan has {io_type}")
        site = sites.get(port)
        if site is None:
            faults.add(f"{port}: no pin")
            continue
        if site not in pins:
            faults.add(f"{port}: pin {site} is not a user I/O of {PACKAGE}")
            continue
        location, info = pin_info(site)
        used = [site]
        if info.get("bank") != bank:
            faults.add(f"{port}: pin {site} is in bank {info.get('bank')}, the plan has bank {bank}")
        if set(info.get("function", "").split("/")) & FLASH_FUNCTIONS:
            faults.add(f"{port}: pin {site} ({info['function']}) belongs to the configuration flash")
        if io_type == "LVDS":
            if location["pio"] not in COMPLEMENT:
                faults.add(f"{port}: LVDS on pin {site} (PIO {location['pio']}), not the true pin of a pair")
            else:
                complement = pin_at(location["col"], location["row"], COMPLEMENT[location["pio"]])
                if complement is None:
                    faults.add(f"{port}: pin {site} has no complement pin in {PACKAGE}")
                else:
                    used.append(complement)
            if planned_direction == "out" and location["pio"] != "A":
                faults.add(f"{port}: LVDS output on pin {site} (PIO {location['pio']}), "
                           "true LVDS needs the A pin of an A/B pair")
            if planned_direction == "in" and settings.get("DIFFRESISTOR") != "100":
                faults.add(f"{port}: LVDS input without DIFFRESISTOR=100")
        if port == "radio_clk" and info.get("function") != RADIO_CLOCK_FUNCTION:
            faults.add(f"{port}: pin {site} is not the {RADIO_CLOCK_FUNCTION} pin")
        for pin in used:
            if pin in owner:
                faults.add(f"{port}: pin {pin} already used by {owner[pin]}")
            else:
                owner[pin] = port

    for clock, megahertz in CLOCKS_MHZ.items():
        if clock not in ports:
            continue
        if clock not in frequencies:
            faults.add(f"{clock}: no FREQUENCY constraint")
        elif abs(frequencies[clock] - megahertz) > 1e-6:
            faults.add(f"{clock}: FREQUENCY {frequencies[clock]} MHz, the plan has {megahertz} MHz")
    return owner


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints/dfc_top.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl/dfc_top.sv")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--iodb", type=Path, default=IODB)
    arguments = parser.parse_args(argv)

    faults = Faults()
    for path in (arguments.lpf, arguments.iodb):
        if not path.is_file():
            faults.add(f"{path}: missing")
    if arguments.top.is_file():
        source = arguments.top
        ports = ports_from_rtl(arguments.top, faults)
    elif arguments.interface.is_file():
        source = arguments.interface
        ports = ports_from_interface(arguments.interface, faults)
    else:
        source, ports = None, None
        faults.add(f"{arguments.top} and {arguments.interface}: both missing")

    owner = {}
    if not faults and ports is not None:
        try:
            iodb = json.loads(arguments.iodb.read_text())
            iodb["packages"][PACKAGE], iodb["pio_metadata"]
        except (ValueError, KeyError) as error:
            faults.add(f"{arguments.iodb}: unreadable ({error})")
        else:
            sites, buffers, frequencies = read_lpf(arguments.lpf, faults)
            owner = check(ports, sites, buffers, frequencies, iodb, faults)

    for fault in faults:
        print(f"check_pins: {fault}")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} faults")
        return 1
    print(f"check_pins: pass, {len(ports)} port bits on {len(owner)} pins, ports from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
