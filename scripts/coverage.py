#!/usr/bin/env python3
"""Line coverage of the RTL under the top-level testbench's short cases."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import run_case  # noqa: E402

WORK = os.path.join(ROOT, "build", "release", "coverage")


def short_cases(makefile):
    """The SHORT and EXTENDED lists of the testbench's makefile, which its short target runs."""
    with open(makefile) as handle:
        text = handle.read().replace("\\\n", " ")
    cases = []
    for name in ("SHORT", "EXTENDED"):
        match = re.search(rf"^{name}\s*:?=(.*)$", text, re.M)
        if not match or not match.group(1).split():
            raise SystemExit(f"coverage: no {name} list in {os.path.relpath(makefile, ROOT)}")
        cases += match.group(1).split()
    return cases


def pointless_kind(name, text, sources, counts):
    """Why a file has no line points: a package, a module of continuous
    assignments and instances that a covered file instantiates, or a module
    that was never elaborated."""
    modules = [m.group(1) for m in (re.match(r"\s*module\s+(\w+)", line) for line in text) if m]
    if not modules:
        return "package"
    code = "\n".join(line.split("//")[0] for line in text)
    if re.search(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b", code):
        return "missing"
    for module in modules:
        users = [s for s in sources if os.path.relpath(s, ROOT) != name and counts.get(s)
                 and re.search(rf"^\s*{module}\b", open(s).read(), re.M)]
        if not users:
            return "missing"
    return "wiring"


def build(listing, jobs):
    sources, options = run_case.design_sources(listing)
    sources = [run_case.TESTBENCH] + sources + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    folder = os.path.join(WORK, "obj")
    binary = os.path.join(folder, "dfc_top_tb")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--coverage-line", "-j", str(jobs), "--Mdir", folder, "--top-module", "dfc_top_tb",
               "-o", "dfc_top_tb"]
    # the same probes as run_case's own build, since cases read the trace, the
    # loss, bank and interrupt probes
    command += [f"+define+{k}={v}" for k, v in run_case.design_probes().items()] + options
    command += [os.path.relpath(p, ROOT) for p in sources]

    value = run_case.digest(sources, " ".join(command))
    stamp = os.path.join(WORK, "build.stamp")
    if run_case.up_to_date(stamp, value, [binary]):
        print(f"coverage: {os.path.relpath(binary, ROOT)} up to date", flush=True)
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(WORK, exist_ok=True)
    log = os.path.join(WORK, "build.log")
    start = time.monotonic()
    if run_case.run(command, log) != 0 or not os.path.exists(binary):
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-30:]))
        raise SystemExit(f"coverage: the Verilator build failed, see {os.path.relpath(log, ROOT)}")
    print(f"coverage: built in {time.monotonic() - start:.0f} s", flush=True)
    run_case.write_stamp(stamp, value)
    return binary


def run_one(case, binary, data, timeout):
    """One case through run_case.py, on the coverage build and with its logs kept here."""
    run_case.BUILD = WORK
    run_case.build = lambda simulator, dut, listing: binary
    return run_case.main([case, "--timeout", str(timeout), "--plusarg", f"verilator+coverage+file+{data}"])


def launch(name, binary, timeout):
    data = os.path.join(WORK, "data", f"{name}.dat")
    log = os.path.join(WORK, "logs", f"{name}.log")
    if os.path.exists(data):
        os.remove(data)
    command = [sys.executable, os.path.abspath(__file__), "--run-case", os.path.join(ROOT, "tests", "cases", f"{name}.yaml"),
               "--binary", binary, "--data", data, "--timeout", str(timeout)]
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    passed = code == 0 and os.path.exists(data)
    print(f"coverage: {name} {'passes' if passed else 'FAILS'} in {time.monotonic() - start:.0f} s"
          f"{'' if passed else ', see ' + os.path.relpath(log, ROOT)}", flush=True)
    return name, passed, data


def read_info(path):
    """Line counts per source file from an lcov file."""
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.normpath(os.path.join(ROOT, text[3:]))
                lines.setdefault(current, {})
            elif text.startswith("DA:") and current:
                line, count = text[3:].split(",")[:2]
                lines[current][int(line)] = lines[current].get(int(line), 0) + int(count)
            elif text == "end_of_record":
                current = None
            elif text and not re.match(r"^(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", text):
                raise SystemExit(f"coverage: cannot read line {number} of {path}: {text}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threshold", type=float, default=90.0, help="percent of RTL lines that must be hit")
    parser.add_argument("--jobs", type=int, default=4, help="cases run at once, and C++ build jobs")
    parser.add_argument("--cases", nargs="+", help="case names, the SHORT list of tb/top/Makefile unless given")
    parser.add_argument("--rtl-list", default=os.path.join(ROOT, "flow", "rtl_files.f"))
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for one case")
    parser.add_argument("--run-case", help=argparse.SUPPRESS)
    parser.add_argument("--binary", help=argparse.SUPPRESS)
    parser.add_argument("--data", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.run_case:
        return run_one(args.run_case, args.binary, args.data, args.timeout)

    cases = args.cases or short_cases(os.path.join(ROOT, "tb", "top", "Makefile"))
    for folder in ("data", "logs"):
        os.makedirs(os.path.join(WORK, folder), exist_ok=True)
    listing = os.path.abspath(args.rtl_list)
    binary = build(listing, args.jobs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: launch(name, binary, args.timeout), cases))
    passed = [data for _, ok, data in results if ok]
    failed = [name for name, ok, _ in results if not ok]
    if not passed:
        print("coverage: no case passed, so there is no coverage to report")
        return 1

    # merge the passing cases only
    merged = os.path.join(WORK, "merged.dat")
    info = os.path.join(WORK, "merged.info")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    if (subprocess.call(["verilator_coverage", "--write", merged] + passed, cwd=ROOT) != 0 or
            subprocess.call(["verilator_coverage", "--write-info", info, merged], cwd=ROOT) != 0 or
            not os.path.exists(info)):
        print("coverage: verilator_coverage failed")
        return 1
    counts = read_info(info)

    sources, _ = run_case.design_sources(listing)
    rows, missing, packages, wiring = [], [], [], []
    unhit_path = os.path.join(WORK, "unhit.txt")
    with open(unhit_path, "w") as unhit:
        for source in sources:
            name = os.path.relpath(source, ROOT)
            with open(source) as handle:
                text = handle.read().splitlines()
            if source not in counts or not counts[source]:
                kind = pointless_kind(name, text, sources, counts)
                {"missing": missing, "package": packages, "wiring": wiring}[kind].append(name)
                continue
            lines = counts[source]
            misses = sorted(line for line, count in lines.items() if count == 0)
            rows.append((name, len(lines), len(lines) - len(misses)))
            for line in misses:
                unhit.write(f"{name}:{line}: {text[line - 1].strip() if line <= len(text) else ''}\n")

    total = sum(r[1] for r in rows)
    hit = sum(r[2] for r in rows)
    percent = 100.0 * hit / total if total else 0.0
    print(f"\n{'file':32s} {'lines':>6s} {'hit':>6s} {'percent':>8s}")
    for name, lines, lines_hit in rows:
        print(f"{name:32s} {lines:6d} {lines_hit:6d} {100.0 * lines_hit / lines:7.1f}%")
    for name in packages:
        print(f"{name:32s} {'-':>6s} {'-':>6s}  no module, nothing to cover")
    for name in wiring:
        print(f"{name:32s} {'-':>6s} {'-':>6s}  assignments and instances only, no line points")
    for name in missing:
        print(f"{name:32s} {'-':>6s} {'-':>6s}  no coverage points, never elaborated under the testbench")
    print(f"{'total':32s} {total:6d} {hit:6d} {percent:7.1f}%")
    print(f"cases: {len(passed)} of {len(cases)} passed and merged"
          f"{', failed: ' + ' '.join(failed) if failed else ''}")
    print(f"unhit lines: {os.path.relpath(unhit_path, ROOT)}")

    lowest = sorted(rows, key=lambda r: r[2] / r[1])[:3]
    problems = []
    if percent < args.threshold:
        problems.append(f"{percent:.1f}% of RTL lines hit, below {args.threshold:.1f}%; lowest: " +
                        ", ".join(f"{n} {100.0 * h / l:.1f}%" for n, l, h in lowest))
    if missing:
        problems.append(f"{len(missing)} RTL files never elaborated: {' '.join(missing)}")
    if failed:
        problems.append(f"{len(failed)} cases failed and were left out: {' '.join(failed)}")
    for problem in problems:
        print(f"coverage: FAIL: {problem}")
    if not problems:
        print(f"coverage: PASS, {percent:.1f}% of {total} RTL lines hit, threshold {args.threshold:.1f}%")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
