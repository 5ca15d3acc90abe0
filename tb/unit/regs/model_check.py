#!/usr/bin/env python3
"""Compare the register block's mode cutoff sweep with the bit-exact model.

Each trial of the sweep logs the clock offset of a CONTROL.EXTENDED_CP write
from a cutoff, the bit before and after the write and the NEXT_EXTENDED that
the cutoff left. dfcmodel.fixed.receiver.ModeControl places the same write
at the same offset and gives the mode that the model's cutoff copies.
"""

import argparse
import sys

from dfcmodel.fixed import receiver

CUTOFF_CLOCK = 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of make -C tb/unit/regs run")
    args = parser.parse_args()

    trials = []
    with open(args.log) as handle:
        for number, text in enumerate(handle, 1):
            if not text.startswith("- model cutoff "):
                continue
            try:
                offset, before, written, result = (int(v) for v in text.split()[3:])
            except ValueError:
                raise SystemExit(f"model_check: {args.log}:{number}: cannot read {text.strip()!r}")
            trials.append((offset, before, written, result))
    if not trials:
        raise SystemExit(f"model_check: {args.log} holds no cutoff trials")

    failures = []
    offsets = set()
    for offset, before, written, result in trials:
        control = receiver.ModeControl(placed={0: [(offset, bool(written))]}, initial=bool(before))
        control.place(0, CUTOFF_CLOCK)
        wanted = int(control.before(CUTOFF_CLOCK, "the cutoff"))
        offsets.add(offset)
        if wanted != result:
            failures.append(f"write at offset {offset} of {before} -> {written}: NEXT_EXTENDED {result}, "
                            f"model {wanted}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"model_check: {len(trials)} cutoff trials, offsets {min(offsets)} to {max(offsets)}, "
          f"{len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
