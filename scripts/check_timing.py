#!/usr/bin/env python3
"""Sign-off checks on a routed nextpnr report: every clock met, hold bound,
and every clock crossing listed and bounded by its routed delay.

nextpnr-ecp5 does no hold analysis, so hold is bounded here from the routed
net delays: the shortest data net out of a flop plus the flop's clock-to-out
must exceed the clock skew in its domain plus the hold time. The report
gives no clock arrival per flop, so the skew is the larger of an assumed
global-network figure and the largest skew that the critical paths show.
"""

import argparse
import fnmatch
import json
import re
import sys

import yaml


def clock_name(event):
    match = re.match(r"(posedge|negedge) (.*)", event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("--rules", default="flow/timing.yaml")
    parser.add_argument("--summary", help="write the result table here")
    args = parser.parse_args()

    rules = yaml.safe_load(open(args.rules))
    report = json.load(open(args.report))
    if "fmax" not in report or "detailed_net_timings" not in report:
        print("check_timing: the report has no fmax or detailed_net_timings section")
        return 1

    def domain(clock):
        for name, spec in rules["clocks"].items():
            if any(fnmatch.fnmatch(clock, p) for p in spec["nets"]):
                return name
        return None

    failures = []
    lines = ["clock        required MHz  achieved MHz  result"]

    # setup, every clock
    seen = set()
    for clock, figures in report["fmax"].items():
        name = domain(clock)
        if name is None:
            failures.append(f"clock {clock} is not in the rules")
            continue
        seen.add(name)
        # nextpnr derives PLL output constraints with the period rounded to
        # picoseconds, so they come out slightly above the nominal figure
        required = max(rules["clocks"][name]["mhz"], figures["constraint"])
        achieved = figures["achieved"]
        if figures["constraint"] < rules["clocks"][name]["mhz"] - 0.01:
            failures.append(f"clock {name} constrained at {figures['constraint']:.2f} MHz, "
                            f"below {rules['clocks'][name]['mhz']} MHz")
        result = "met" if achieved >= required else "FAILED"
        if achieved < required:
            failures.append(f"clock {name}: {achieved:.2f} MHz < {required:.2f} MHz")
        lines.append(f"{name:12s} {required:12.2f}  {achieved:12.2f}  {result}")
    for name, spec in rules["clocks"].items():
        if name not in seen and not spec.get("io_only"):
            failures.append(f"clock {name} is missing from the report")

    # hold bound and crossings from the routed nets
    clock_to_out = rules["assumed"]["clock_to_out_ns"]
    hold = rules["assumed"]["hold_ns"]
    skew_seen = [abs(step["delay"]) for path in report.get("critical_paths", [])
                 for step in path["path"] if step.get("type") == "clk-skew"]
    skew = max([rules["assumed"]["clock_skew_ns"]] + skew_seen)
    hold_worst = {}
    crossings = {}
    assertions = {}
    for net in report["detailed_net_timings"]:
        source = clock_name(net.get("event"))
        if source is None:
            continue
        source_domain = domain(source)
        for end in net["endpoints"]:
            sink = clock_name(end.get("event"))
            if sink is None:
                continue
            sink_domain = domain(sink)
            low, high = end["delay"]
            if source_domain == sink_domain:
                slack = clock_to_out + low - skew - hold
                if sink_domain not in hold_worst or slack < hold_worst[sink_domain][0]:
                    hold_worst[sink_domain] = (slack, net["net"], end["cell"])
            elif any(fnmatch.fnmatch(net["net"], rule["nets"]) and end.get("port") == rule["port"]
                     for rule in rules.get("reset_assertions", [])):
                key = (source_domain, sink_domain)
                if key not in assertions or high > assertions[key][0]:
                    assertions[key] = (high, net["net"], end["cell"])
            else:
                key = (source_domain, sink_domain)
                if key not in crossings or high > crossings[key][0]:
                    crossings[key] = (high, net["net"], end["cell"])

    if not hold_worst:
        failures.append("no flop-to-flop net in the report, so hold cannot be bounded")
    lines.append("")
    lines.append(f"hold bound with clock-to-out {clock_to_out} ns, skew {skew:.3f} ns, hold {hold} ns")
    lines.append("domain       worst hold bound (ns)  net")
    for name, (slack, net, cell) in sorted(hold_worst.items()):
        lines.append(f"{name:12s} {slack:21.3f}  {net} -> {cell}")
        if slack < 0:
            failures.append(f"hold bound negative in {name}: {slack:.3f} ns at {net} -> {cell}")

    lines.append("")
    lines.append("crossing              worst routed delay (ns)  bound (ns)  net")
    allowed = {(c["from"], c["to"]): c for c in rules["crossings"]}
    for (source_domain, sink_domain), (delay, net, cell) in sorted(crossings.items(), key=str):
        rule = allowed.get((source_domain, sink_domain))
        bound = rule["max_ns"] if rule else 0.0
        lines.append(f"{source_domain}->{sink_domain:14s} {delay:23.3f}  {bound:10.3f}  {net} -> {cell}")
        if rule is None:
            failures.append(f"crossing {source_domain} -> {sink_domain} is not in the crossing list ({net} -> {cell})")
        elif delay > bound:
            failures.append(f"crossing {source_domain} -> {sink_domain}: {delay:.3f} ns > {bound} ns ({net} -> {cell})")

    reset_bound = min([rule["max_ns"] for rule in rules.get("reset_assertions", [])], default=0.0)
    for (source_domain, sink_domain), (delay, net, cell) in sorted(assertions.items(), key=str):
        lines.append(f"reset {source_domain}->{sink_domain:8s} {delay:23.3f}  {reset_bound:10.3f}  {net} -> {cell}")
        if delay > reset_bound:
            failures.append(f"reset assertion {source_domain} -> {sink_domain}: {delay:.3f} ns > {reset_bound} ns "
                            f"({net} -> {cell})")

    # skew within a bus whose bits cross together, such as a Gray pointer
    for group in rules.get("skew_groups", []):
        delays = []
        for net in report["detailed_net_timings"]:
            source = domain(clock_name(net.get("event")) or "")
            if source != group["from"]:
                continue
            for end in net["endpoints"]:
                if domain(clock_name(end.get("event")) or "") == group["to"] and \
                        fnmatch.fnmatch(end["cell"], group["sinks"]):
                    delays.append(end["delay"][1])
        if len(delays) != group["bits"]:
            failures.append(f"skew group {group['name']}: found {len(delays)} crossing bits, expected {group['bits']}")
            continue
        spread = max(delays) - min(delays)
        lines.append(f"skew {group['name']}: {spread:.3f} ns over {len(delays)} bits, bound {group['max_ns']} ns")
        if spread > group["max_ns"]:
            failures.append(f"skew group {group['name']}: {spread:.3f} ns > {group['max_ns']} ns")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
