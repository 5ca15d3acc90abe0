#!/usr/bin/env python3
"""Edge and random cases of the discriminator division and the CORDIC, with the model's answers."""

import argparse
import os
import random

from dfcmodel.fixed import loop


def division_cases(rng, count):
    cases = [(0, 1), (1, 0), (5, -3), (-(1 << 55), 1), ((1 << 55) - 1, 1), (3, (1 << 57) - 1),
             (1 << 38, 1 << 40), (-(1 << 38), 1 << 40), (1 << 50, 1 << 40), (-1, (1 << 30) - 1),
             (-1, 1 << 30), (-(1 << 55), (1 << 57) - 1), (1 << 20, 3)]
    cases = [(n, d, 0, 0) for n, d in cases]

    # timing slope extremes: sat40 on both sides, the largest ϑ of either
    # sign, and a correction that flips the sign of the numerator
    limit = loop.HALF_SLOPE_SCALE // 2
    cases += [(1 << 38, 1 << 40, (1 << 57) - 1, limit), (1 << 38, 1 << 40, -(1 << 57), -limit),
              (-(1 << 55), 1 << 29, -(1 << 57), limit), ((1 << 55) - 1, 1, (1 << 57) - 1, limit),
              (1000, 1 << 31, 1 << 44, -1), (-1000, 1 << 31, -(1 << 44), -1), (0, 1 << 30, 1, 1),
              (5, 7, (1 << 39) - 1, limit), (5, 7, -(1 << 39), -limit), (5, 7, 1 << 39, 1),
              (1 << 40, (1 << 57) - 1, -(1 << 57), -limit), (-3, 1 << 35, 65536, -1)]
    for _ in range(count):
        top = rng.randint(1, 56)
        bottom = rng.randint(1, 57)
        numerator = rng.randint(-(1 << (top - 1)), (1 << (top - 1)) - 1)
        denominator = rng.randint(-(1 << 10), (1 << bottom) - 1) if rng.random() < 0.1 else \
            rng.randint(1, (1 << bottom) - 1)
        if rng.random() < 0.3:
            # readings near the limit
            denominator = rng.randint(1 << 20, 1 << 40)
            numerator = rng.choice((-1, 1)) * (denominator * rng.randint((1 << 18) - 4, (1 << 18) + 4)
                                               // 491520 + rng.randint(-2, 2))
        timing, slope = 0, 0
        if rng.random() < 0.8:
            bits = rng.randint(1, 58)
            timing = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
            slope = rng.randint(-limit, limit) if rng.random() < 0.7 else rng.randint(-4000, 4000)
            if rng.random() < 0.3:
                # a correction of about the size of the numerator
                shift = max(0, denominator.bit_length() - 30)
                product = max(1, abs(numerator >> shift)) << 16
                slope = rng.choice((-1, 1)) * rng.randint(1, limit)
                timing = rng.choice((-1, 1)) * min((1 << 39) - 1, product // abs(slope)) << shift
                timing = max(-(1 << 57), min((1 << 57) - 1, timing))
        cases.append((numerator, denominator, timing, slope))
    return cases


def angle_cases(rng, count):
    edge = (1 << 43) - 1
    cases = [(1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (edge, 0), (-edge - 1, 0), (0, -edge - 1),
             (-edge - 1, -edge - 1), (1 << 21, 0), ((1 << 22) - 1, 1), (1 << 22, -1), (-(1 << 22), 5),
             ((1 << 13) - 1, 7), (1 << 13, -3)]
    for _ in range(count):
        bits = rng.randint(1, 44)
        x = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        y = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        if x or y:
            cases.append((x, y))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--mutation", choices=("flip_reading", "flip_angle"))
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    for numerator, denominator, timing, slope in division_cases(rng, args.count):
        reading = loop.discriminator_reading(numerator, denominator, slope, timing)
        valid = reading is not None
        lines.append(f"d {numerator & ((1 << 56) - 1):014x} {denominator & ((1 << 58) - 1):015x} "
                     f"{timing & ((1 << 58) - 1):015x} {slope} {int(valid)} {(reading or 0) & ((1 << 19) - 1):05x}")
    for x, y in angle_cases(rng, args.count):
        lines.append(f"c {x & ((1 << 44) - 1):011x} {y & ((1 << 44) - 1):011x} {loop.cordic_angle(x, y):04x}")
    if args.mutation == "flip_reading":
        fields = lines[20].split()
        fields[6] = f"{int(fields[6], 16) ^ 1:05x}"
        lines[20] = " ".join(fields)
    if args.mutation == "flip_angle":
        index = next(i for i, line in enumerate(lines) if line.startswith("c")) + 20
        fields = lines[index].split()
        fields[3] = f"{int(fields[3], 16) ^ 1:04x}"
        lines[index] = " ".join(fields)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "arith.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
