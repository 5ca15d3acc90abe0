#!/usr/bin/env python3
"""Run named check commands in order and print one summary line."""

import subprocess
import sys
import time


def main(argv):
    if len(argv) < 2 or len(argv) % 2 == 0:
        print("usage: run_checks.py NAME COMMAND [NAME COMMAND ...]")
        return 2
    results = []
    for name, command in zip(argv[1::2], argv[2::2]):
        start = time.monotonic()
        print(f"=== {name}: {command}", flush=True)
        code = subprocess.call(command, shell=True)
        seconds = time.monotonic() - start
        results.append((name, code, seconds))
        print(f"=== {name}: {'pass' if code == 0 else f'FAIL (exit {code})'} in {seconds:.0f} s", flush=True)

    print()
    for name, code, seconds in results:
        print(f"{name:24s} {'pass' if code == 0 else 'FAIL':5s} {seconds:7.0f} s")
    failed = sum(1 for _, code, _ in results if code != 0)
    print(f"checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
