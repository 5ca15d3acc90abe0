#!/usr/bin/env python3
"""Check the place-and-route run of the pin test design."""

import json
import re
import sys
from pathlib import Path

TERMINATED_INPUTS = 6
DERIVED = ["radio_eclk", "radio_sclk", "local_eclk", "local_clk", "loop_clk"]
PLL_SITES = {"clock_generation.radio_pll": "X1/Y4/EHXPLL_UL", "clock_generation.local_pll": "X124/Y94/EHXPLL_LR"}


def main(log_path, routed_path, config_path):
    faults = []
    try:
        log = Path(log_path).read_text()
        routed = json.loads(Path(routed_path).read_text())
        config = Path(config_path).read_text()
    except (OSError, ValueError) as error:
        print(f"check_pnr: {error}")
        return 1

    for line in log.splitlines():
        if "Warning" in line or "ignoring unsupported" in line or "ERROR" in line:
            faults.append(f"log: {line.strip()}")
    if "Input frequency of PLL 'clock_generation.radio_pll' is constrained to 122.9 MHz" not in log:
        faults.append("radio PLL input frequency not constrained")
    if "Input frequency of PLL 'clock_generation.local_pll' is constrained to 30.7 MHz" not in log:
        faults.append("local PLL input frequency not constrained")
    for net in DERIVED:
        if not re.search(rf"Derived frequency constraint of [\d.]+ MHz for net {re.escape(net)}$", log, re.M):
            faults.append(f"no derived frequency constraint for {net}")
    final = log.rsplit("Info: Routing complete", 1)[-1]
    results = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL)", final)
    if not results:
        faults.append("no timing results after routing")
    for clock, megahertz, verdict in results:
        if verdict != "PASS":
            faults.append(f"{clock} fails at {megahertz} MHz")

    module = next(iter(routed["modules"].values()))
    for cell, site in PLL_SITES.items():
        placed = module["cells"].get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL")
        if placed != site:
            faults.append(f"{cell} placed at {placed}, expected {site}")
    route = module["netnames"].get("radio_clk$TRELLIS_IO_IN", {}).get("attributes", {}).get("ROUTING", "")
    wires = route.split(";")[::3]
    if not route or "X1/Y4/CLKI_PLL" not in wires:
        faults.append("radio_clk does not reach the radio PLL")
    fabric = [wire for wire in wires if re.search(r"/[HV]0[0-9]", wire)]
    if fabric:
        faults.append(f"radio_clk routed through fabric: {' '.join(fabric[:4])}")

    terminated = len(re.findall(r"^enum: PIO[AC]\.DIFFRESISTOR 100$", config, re.M))
    if terminated != TERMINATED_INPUTS:
        faults.append(f"{terminated} terminated LVDS inputs in the bitstream, expected {TERMINATED_INPUTS}")

    for fault in faults:
        print(f"check_pnr: {fault}")
    if faults:
        print(f"check_pnr: FAIL, {len(faults)} faults")
        return 1
    print(f"check_pnr: pass, {len(results)} clocks met, radio_clk on the dedicated PLL input, "
          f"{terminated} terminated inputs")
    return 0


def reference_route(routed_path):
    module = next(iter(json.loads(Path(routed_path).read_text())["modules"].values()))
    route = module["netnames"]["ref_clk$TRELLIS_IO_IN"]["attributes"]["ROUTING"].split(";")[::3]
    site = module["cells"]["clock_generation.local_pll"]["attributes"]["NEXTPNR_BEL"]
    segments = sum(1 for wire in route if re.search(r"/[HV]06", wire))
    print(f"ref_clk to {site}: {len(route)} wires, {segments} six-tile segments")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--reference-route":
        sys.exit(reference_route(sys.argv[2]))
    if len(sys.argv) != 4:
        print("usage: check_pnr.py NEXTPNR_LOG ROUTED_JSON TEXTCFG")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
