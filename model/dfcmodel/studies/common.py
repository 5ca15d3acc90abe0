"""Shared helpers of the figure scripts: case variants, paired runs, parallel map and records."""

import concurrent.futures
import copy
import os
import pathlib
import shlex
import subprocess
import sys

import numpy as np

from .. import pipeline, scenario, snr
from ..fixed import loop, receiver

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases"
RUNS = ROOT / "runs" / "model"
SAMPLE_RATE = 30.72e6


def load(name):
    return scenario.load_case(CASES / f"{name}.yaml")


def variant(case, **changes):
    """Copy of a case with top-level fields and per-user fields changed.

    A user field is given as users={path or name: {field: value}}.
    """
    result = copy.deepcopy(case)
    users = changes.pop("users", {})
    for key, value in changes.items():
        setattr(result, key, value)
    for user in result.users:
        for key, fields in users.items():
            if key in (user.path, user.name):
                for field, value in fields.items():
                    setattr(user, field, value)
    return result


def run_case(case, doppler=True):
    """Pipeline run with the loop engine, returning the result and the engine."""
    generated = scenario.generate(case, doppler=doppler)
    engine = loop.LoopEngine(case)
    return pipeline.run(generated, loop=engine), engine, generated


def user_snrs(result, generated, subframes):
    grid = result.grid()
    values = {}
    for signal in generated.users:
        if signal.user.tracked and signal.data_mask[list(subframes)].any():
            values[signal.user.name] = snr.user_snr(grid, signal, subframes)
    return values


def lock_flags(result, path):
    """Per subframe index, True when the user's lock flag is set in all its headers (14, or 12 in extended CP)."""
    flags = {}
    for item in result.symbols:
        if item.kind == "radio" and item.valid and item.subframe_index is not None:
            j = item.subframe_index
            flags[j] = flags.get(j, True) and bool(item.lock >> path & 1)
    return flags


def loop_frequency_hz(engine, path):
    frequency, _, _ = engine.history[-1][2][path]
    return frequency / 2 ** 48 * SAMPLE_RATE


def true_frequency_hz(case, path, subframe_index, symbol=None):
    """The user's true Doppler at the centre of a symbol, the last DMRS of the subframe by default."""
    user = next(u for u in case.users if u.path == path)
    layout = receiver.frame(case.modes[subframe_index])
    symbol = layout.dmrs[1] if symbol is None else symbol
    t = (subframe_index * 30720 + int(layout.body_start[symbol]) + loop.CENTRE) / SAMPLE_RATE
    return user.doppler_hz + user.rate_hz_per_s * t


def parallel_map(function, items, workers=None):
    workers = workers or int(os.environ.get("DFC_WORKERS", 0)) or min(15, os.cpu_count() or 1)
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        return list(pool.map(function, items))


def revision():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "model", "tests/cases"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head} with uncommitted model or case files" if dirty else head


def command_line():
    return "cd model && python3 -m " + shlex.join([sys.modules["__main__"].__spec__.name] + sys.argv[1:])


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = "| " + " | ".join(str(h).ljust(w) for h, w in zip(header, widths)) + " |"
    rule = "|" + "|".join("-" * (w + 2) for w in widths) + "|"
    body = ["| " + " | ".join(str(x).ljust(w) for x, w in zip(row, widths)) + " |" for row in rows]
    return "\n".join([line, rule] + body)


def write_record(name, title, text):
    RUNS.mkdir(parents=True, exist_ok=True)
    path = RUNS / f"{name}.md"
    header = f"# {title}\n\nCommand: `{command_line()}`\n\nRevision: {revision()}\n\n"
    path.write_text(header + text.strip() + "\n")
    return path


def fmt(value, digits=2):
    if value is None:
        return "none"
    if isinstance(value, float) and not np.isfinite(value):
        return str(value)
    return f"{value:.{digits}f}"
