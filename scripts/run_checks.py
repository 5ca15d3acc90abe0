#!/usr/bin/env python3
"""Run named check commands, several at a time, and print one summary line."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def run(name, command, log_folder):
    start = time.monotonic()
    log_path = os.path.join(log_folder, f"{name}.log")
    with open(log_path, "w") as log:
        code = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    print(f"=== {name}: {'pass' if code == 0 else f'FAIL (exit {code})'} in {seconds:.0f} s", flush=True)
    return name, code, seconds, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("pairs", nargs="+", help="NAME COMMAND pairs")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        print("run_checks: names and commands must come in pairs")
        return 2
    os.makedirs(args.logs, exist_ok=True)
    steps = list(zip(args.pairs[0::2], args.pairs[1::2]))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda step: run(step[0], step[1], args.logs), steps))

    for name, code, seconds, log_path in results:
        if code != 0:
            print(f"\n--- last lines of {log_path}")
            with open(log_path, errors="replace") as log:
                print("".join(log.readlines()[-40:]))

    print()
    for name, code, seconds, _ in results:
        print(f"{name:24s} {'pass' if code == 0 else 'FAIL':5s} {seconds:7.0f} s")
    failed = sum(1 for _, code, _, _ in results if code != 0)
    print(f"checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
