"""Leakage suppression of the cleanup's filter forms on a flat-channel model of the leakage."""

import argparse
import os

# one BLAS thread, for the same reason as in the table generator
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from . import common  # noqa: E402
from ..fixed import cleanup  # noqa: E402

OFFSETS = (-4 / 15, -2 / 15, 2 / 15, 4 / 15)
RUNS = (12, 48, 96, 192, 600)
NEAREST = 48
NOISE = cleanup.DESIGN_NOISE
N = cleanup.FFT_SIZE


def one_side(offset, run, depth):
    """Real leakage weights from the run to its first taps and to the span (upper edge)."""
    sources = np.arange(1, run + 1)
    return (cleanup._leak(offset, sources, np.arange(1, min(run, cleanup.TAPS) + 1)),
            cleanup._leak(offset, sources, -np.arange(depth)))


def residual(weights, to_taps, to_span):
    error = to_span - weights @ to_taps
    return np.sum(np.abs(error) ** 2) + NOISE * np.sum(np.abs(weights) ** 2)


def lmmse(to_taps, to_span):
    system = to_taps @ to_taps.conj().T + NOISE * np.eye(to_taps.shape[0])
    return np.linalg.solve(system, to_taps @ to_span.conj().T).conj().T


def factored(near, far, span, cores, offset, run):
    """The tables' filter (SPAN, taps) in floating point, core interpolated as in the RTL."""
    width = 12 * min(run // 12, cleanup.TAPS // 12)
    level = min(int(np.floor(offset * 16)), cleanup.LEVELS // 2 - 1)
    fraction = offset * 16 - level
    run_class = min(run // 12, cleanup.RUN_CLASSES) - 1
    core = (1 - fraction) * cores[run_class, level + 5] + fraction * cores[run_class, level + 6]
    basis = np.column_stack([near[:width], far[width - 1::-1]])
    return span @ core @ basis.T


def suppression(offset, run, design):
    near, far, span, cores = design
    to_taps, to_span = one_side(offset, run, cleanup.SPAN)
    base = np.sum(to_span ** 2)
    full_taps = cleanup._leak(offset, np.arange(1, run + 1), np.arange(1, run + 1))
    full = residual(lmmse(full_taps, to_span), full_taps, to_span)
    short_taps = full_taps[:NEAREST]
    short = residual(lmmse(short_taps, to_span), short_taps, to_span)
    weights = factored(near, far, span, cores, offset, run)
    real = residual(weights, to_taps, to_span)
    return [10 * np.log10(base / value) for value in (full, short, real)]


def two_sided(users, runs, offset, design):
    """Loss at 20 dB of a user of the given width between two runs, separate edges against one joint filter."""
    low_run, high_run = runs
    sources = np.concatenate([-np.arange(1, low_run + 1)[::-1], users - 1 + np.arange(1, high_run + 1)])

    def weights_to(positions):
        return cleanup._leak(offset, sources, positions)

    target = weights_to(np.arange(users))
    low_taps = weights_to(-np.arange(1, min(low_run, cleanup.TAPS) + 1))
    high_taps = weights_to(users - 1 + np.arange(1, min(high_run, cleanup.TAPS) + 1))
    near, far, span, cores = design
    depth = np.arange(min(cleanup.SPAN, users))
    low = factored(near, far, span, cores, -offset, low_run)[depth]
    high = factored(near, far, span, cores, offset, high_run)[depth]
    estimate = np.zeros_like(target)
    estimate[depth] += low @ low_taps
    estimate[users - 1 - depth] += high @ high_taps
    separate = np.sum((target - estimate) ** 2) + NOISE * (np.sum(low ** 2) + np.sum(high ** 2))
    taps = np.vstack([low_taps, high_taps])
    joint = residual(lmmse(taps, target), taps, target)
    base = np.sum(target ** 2)
    return [10 * np.log10(1 + value / users / NOISE) for value in (base, separate, joint)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-record", action="store_true")
    args = parser.parse_args()
    design = cleanup.design()

    rows = []
    for offset in OFFSETS:
        for run in RUNS:
            values = suppression(offset, run, design)
            rows.append((f"{offset:+.3f}", run) + tuple(common.fmt(v, 1) for v in values))
    single = common.table(["ε (subcarrier)", "run (REs)", "all run bins (dB)", f"nearest {NEAREST} bins (dB)",
                           "tables (dB)"], rows)

    pairs = []
    for users, runs in ((12, (12, 12)), (36, (96, 108)), (48, (96, 96)), (144, (96, 144))):
        for offset in (-4 / 15, 4 / 15):
            values = two_sided(users, runs, offset, design)
            pairs.append((users, f"{runs[0]}, {runs[1]}", f"{offset:+.3f}") + tuple(common.fmt(v) for v in values))
    double = common.table(["user (REs)", "runs (REs)", "ε", "loss uncleaned (dB)", "loss, tables (dB)",
                           "loss, joint filter (dB)"], pairs)
    print(single)
    print()
    print(double)
    if args.no_record:
        return

    text = f"""
The leakage model is the flat-channel one of the table design: white
neighbour data of unit power on every RE of the run, the leakage weight of
the receive window's kernel without its linear phase, and noise {NOISE}
(20 dB) on every tap bin. Suppression is the leakage energy over the 96-RE span of one upper edge
before and after the filter, in expectation. The columns compare the
least-squares filter over every bin of the run, the least-squares filter on
the nearest {NEAREST} bins, and the committed tables (four moments,
interpolated core, four span weights) in floating point. The turn of the taps
and of the leakage puts the linear phase back exactly in floating point, so
it needs no column of its own. Runs of more than 192 REs are seen through
their nearest 192.

{single}

With neighbours on both sides, each edge's taps also carry the leakage of
the other neighbour through the user, which the per-edge filter cannot tell
from its own neighbour. The table below gives the loss at 20 dB of a user
between two runs at the same ε in its path, for the two edges of the tables
and for one joint least-squares filter over both runs, which the hardware
does not have. Nothing beyond the two runs is modelled.

{double}
"""
    common.write_record("cleanup_design", "Cleanup design", text)


if __name__ == "__main__":
    main()
