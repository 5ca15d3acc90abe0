#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs has changed.

The build folder outlives the checkout, so file dates say nothing: a fresh
checkout is newer than every cached result. We keep a digest of the inputs
and of the command next to the outputs instead.
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256(command.encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="digest file of this stage")
    parser.add_argument("--inputs", nargs="+", required=True, help="input files or globs")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("--run", dest="command", required=True, help="shell command of the stage")
    parser.add_argument("--clear", nargs="*", default=[],
                        help="files removed before the command runs, so a failed run leaves none of them")
    parser.add_argument("--check", action="store_true",
                        help="only say whether the outputs were made from the current inputs")
    args = parser.parse_args()

    paths = []
    for pattern in args.inputs:
        found = glob.glob(pattern, recursive=True)
        if not found:
            print(f"stage: input not found: {pattern}")
            return 1
        paths.extend(p for p in found if os.path.isfile(p))
    current = digest(paths, args.command)

    outputs_present = all(os.path.exists(p) for p in args.outputs)
    if outputs_present and os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage: {args.stamp} up to date")
                return 0

    if args.check:
        if not outputs_present:
            print(f"stage: {args.stamp}: outputs missing")
        elif not os.path.exists(args.stamp):
            print(f"stage: {args.stamp}: no stamp, so the outputs come from a failed or stopped run")
        else:
            print(f"stage: {args.stamp}: stale, the outputs were made from other inputs")
        return 1

    for path in [args.stamp] + args.clear:
        if os.path.exists(path):
            os.remove(path)
    code = subprocess.call(args.command, shell=True)
    if code != 0:
        return code
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stage: command left no {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
