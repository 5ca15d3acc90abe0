"""Inter-carrier cleanup at the edges of each tracked user, and the generator of its tables."""

import argparse
import collections
import functools
import os
import pathlib
import sys

# Pin BLAS to one thread before NumPy loads. The table design solves a few
# hundred small systems, and threaded BLAS runs them a hundred times slower
# on a loaded machine. This only acts when the generator is the first importer.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from . import window  # noqa: E402
from .arith import sat  # noqa: E402
from .mapper import PRBS, TRACKED_PATHS, UNTRACKED_PATH, owners  # noqa: E402
from .nco import sin_cos  # noqa: E402

# geometry
SPAN = 96
TAPS = 192
RUN_CLASSES = 17
NEAR_MOMENTS = 3
MOMENTS = 4
RANK = 4

# offsets in units of 2^-12 subcarrier
LEVEL_STEP = 256
LEVELS = 11
OFFSET_LIMIT = 1280
UNTRACKED_SCALE = 17896

# fixed-point shifts and ROM word width
PRODUCT_SHIFT = 8
MOMENT_SHIFT = 11
SUM_SHIFT = 13
LEAK_SHIFT = 18
ROTATION_SHIFT = 17
WORD = 18

# The receive window centres the leakage kernel 32.5 samples before the body's
# centre, which turns bin k by 65 k / 4096 of a turn. The taps are turned back
# before the real weights and the leakage is turned forward again.
ROTATION_STEP = window.LENGTH + 1

# table design: noise of the neighbour bins against their RE power (20 dB),
# and the run width that stands for every run wider than the taps
DESIGN_NOISE = 0.01
WIDE_RUN = 600
FFT_SIZE = 2048

IMAGE_DIR = pathlib.Path(__file__).resolve().parent / "images"
IMAGES = ("cleanup_taps.hex", "cleanup_span.hex", "cleanup_core.hex")
LOWER, UPPER = 0, 1

Edge = collections.namedtuple("Edge", "path side boundary run offset span")


# offsets and edges

def offsets(entries, untracked_offset_hz):
    """Frequency of every path in 2^-12 subcarrier, from the entries in force and UNTRACKED_OFFSET."""
    frequency = np.asarray(entries, dtype=np.int64)[:, 1] & ((1 << 40) - 1)
    frequency = np.where(frequency >> 39, frequency - (1 << 40), frequency)
    result = (frequency + (1 << 24)) >> 25
    result[UNTRACKED_PATH] = (int(untracked_offset_hz) * UNTRACKED_SCALE + (1 << 15)) >> 16
    return result


def edges(allocation, frequency):
    """Edges of every tracked user that has a neighbour, in path order, lower edge first."""
    tracked = [bool(entry["tracked"]) for entry in allocation]
    first = [int(entry["first_prb"]) for entry in allocation]
    count = [int(entry["prb_count"]) for entry in allocation]
    owner = owners(tracked, first, count)
    result = []
    for path in range(TRACKED_PATHS):
        if not tracked[path] or not count[path]:
            continue
        low = first[path]
        high = min(first[path] + count[path], PRBS) - 1
        span = 12 * (high - low + 1)
        for side, start, step, boundary in ((LOWER, low - 1, -1, 12 * low), (UPPER, high + 1, 1, 12 * high + 11)):
            if not 0 <= start < PRBS:
                continue
            neighbour = owner[start]
            run = 0
            while 0 <= start + run * step < PRBS and owner[start + run * step] == neighbour:
                run += 1
            relative = int(frequency[neighbour] - frequency[path])
            offset = relative if side == UPPER else -relative
            offset = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, offset))
            result.append(Edge(path, side, boundary, run, offset, span))
    return result


# arithmetic

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def tap_subcarriers(edge):
    width = 12 * min(edge.run, TAPS // 12)
    m = np.arange(1, width + 1)
    return edge.boundary + m if edge.side == UPPER else edge.boundary - m


def rotation_index(k):
    return (ROTATION_STEP * np.asarray(k, dtype=np.int64)) & 4095


def rotate(real, imag, k, forward):
    """Bins at subcarriers k turned by -(65 k + 0.5) / 4096 of a turn, or back with forward false."""
    sine, cosine = sin_cos(rotation_index(k))
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    if not forward:
        sine = -sine
    half = 1 << (ROTATION_SHIFT - 1)
    return (sat((real * cosine + imag * sine + half) >> ROTATION_SHIFT, WORD),
            sat((imag * cosine - real * sine + half) >> ROTATION_SHIFT, WORD))


def moments(edge, real, imag):
    """Four 18-bit complex moments of one antenna's tap bins; real and imag are the turned bins."""
    near, far, _, _ = tables()
    k = tap_subcarriers(edge)
    width = len(k)
    weights = np.concatenate([near[:width], far[width - 1::-1, None]], axis=1)
    y_real = np.asarray(real, dtype=np.int64)[k]
    y_imag = np.asarray(imag, dtype=np.int64)[k]
    sum_real = np.sum((weights * y_real[:, None]) >> PRODUCT_SHIFT, axis=0)
    sum_imag = np.sum((weights * y_imag[:, None]) >> PRODUCT_SHIFT, axis=0)
    return (sat(round_shift(sum_real, MOMENT_SHIFT), WORD),
            sat(round_shift(sum_imag, MOMENT_SHIFT), WORD))


def core(edge):
    """Core matrix (RANK, MOMENTS) of an edge, interpolated between two offset levels."""
    table = tables()[3]
    run_class = min(edge.run, RUN_CLASSES) - 1
    level = min(edge.offset // LEVEL_STEP, LEVELS // 2 - 1)
    fraction = edge.offset - level * LEVEL_STEP
    low = table[run_class, level + LEVELS // 2]
    high = table[run_class, level + LEVELS // 2 + 1]
    return low + ((high - low) * fraction + LEVEL_STEP // 2) // LEVEL_STEP


def span_terms(edge, moment_real, moment_imag):
    """Subcarriers inside the edge and the unrounded leakage sum at each, one antenna."""
    span_rom = tables()[2]
    matrix = core(edge)
    h_real = sat(round_shift(matrix @ moment_real, SUM_SHIFT), WORD)
    h_imag = sat(round_shift(matrix @ moment_imag, SUM_SHIFT), WORD)
    depth = np.arange(min(SPAN, edge.span))
    k = edge.boundary - depth if edge.side == UPPER else edge.boundary + depth
    return k, span_rom[depth] @ h_real, span_rom[depth] @ h_imag


def clean(tag, allocation, bins_real, bins_imag, entries, untracked_offset_hz):
    """Cleaned bins (6, 2, 1200) of one symbol.

    entries is the (6, 3) array of schedule entries that the NCO used for the
    symbol and untracked_offset_hz the UNTRACKED_OFFSET value captured with it.
    Only tracked users' own REs change. The tag is not used, because the
    allocation passed in is already the one of the tag's slot.
    """
    real = np.array(bins_real, dtype=np.int64)
    imag = np.array(bins_imag, dtype=np.int64)
    plan = edges(allocation, offsets(entries, untracked_offset_hz))
    subcarriers = np.arange(real.shape[-1])
    for path in sorted({edge.path for edge in plan}):
        for antenna in range(2):
            turned_real, turned_imag = rotate(bins_real[path, antenna], bins_imag[path, antenna], subcarriers, True)
            total_real = np.zeros(real.shape[-1], dtype=np.int64)
            total_imag = np.zeros(real.shape[-1], dtype=np.int64)
            touched = np.zeros(real.shape[-1], dtype=bool)
            for edge in (e for e in plan if e.path == path):
                g_real, g_imag = moments(edge, turned_real, turned_imag)
                k, leak_real, leak_imag = span_terms(edge, g_real, g_imag)
                total_real[k] += leak_real
                total_imag[k] += leak_imag
                touched[k] = True
            k = subcarriers[touched]
            leak_real, leak_imag = rotate(sat(round_shift(total_real[k], LEAK_SHIFT), WORD),
                                          sat(round_shift(total_imag[k], LEAK_SHIFT), WORD), k, False)
            real[path, antenna, k] = sat(real[path, antenna, k] - leak_real, WORD)
            imag[path, antenna, k] = sat(imag[path, antenna, k] - leak_imag, WORD)
    return real, imag


# coefficient tables

def _image_words(path):
    with open(path) as handle:
        words = np.array([int(line, 16) for line in handle if line.strip() and not line.startswith("//")],
                         dtype=np.int64)
    return np.where(words >> (WORD - 1), words - (1 << WORD), words)


@functools.lru_cache(maxsize=None)
def tables(directory=None):
    """ROM contents (near, far, span, core) read from the committed images."""
    directory = pathlib.Path(directory) if directory else IMAGE_DIR
    missing = [name for name in IMAGES if not (directory / name).exists()]
    if missing:
        raise FileNotFoundError(f"cleanup images missing in {directory}: {', '.join(missing)}; "
                                "run python3 -m dfcmodel.fixed.cleanup --write")
    taps = _image_words(directory / IMAGES[0])
    span = _image_words(directory / IMAGES[1])
    words = _image_words(directory / IMAGES[2])
    if taps.size != TAPS * MOMENTS or span.size != SPAN * RANK or words.size != RUN_CLASSES * LEVELS * RANK * MOMENTS:
        raise ValueError(f"cleanup images in {directory} have the wrong size")
    return (taps[:NEAR_MOMENTS * TAPS].reshape(NEAR_MOMENTS, TAPS).T, taps[NEAR_MOMENTS * TAPS:],
            span.reshape(RANK, SPAN).T, words.reshape(RUN_CLASSES, LEVELS, RANK, MOMENTS))


# table design, run only by the generator

def _leak(offset, sources, positions):
    """Weight of a neighbour RE at each source position in the bin at each position, flat channel.

    This is the receive window's kernel without its linear phase, which the
    rotation of the taps and of the leakage puts back. Every other subcarrier
    keeps its sign, as in the Dirichlet kernel sin(pi e) / (2048 sin(pi x / 2048)).
    """
    distance = sources[None, :] - positions[:, None]
    x = distance + offset
    turn = np.exp(-1j * np.pi * x * (FFT_SIZE - window.LENGTH - 1) / FFT_SIZE)
    return (1 - 2 * (distance % 2)) * np.real(window.kernel(x) * turn)


def _kernel(offset, run, taps):
    """Least-squares weights (SPAN, taps) from the run's tap bins to the leakage at each depth."""
    sources = np.arange(1, run + 1)
    to_taps = _leak(offset, sources, np.arange(1, taps + 1))
    to_span = _leak(offset, sources, -np.arange(SPAN))
    system = to_taps @ to_taps.T + DESIGN_NOISE * np.eye(taps)
    return np.linalg.solve(system, to_taps @ to_span.T).T


def _oriented(vectors):
    largest = np.argmax(np.abs(vectors), axis=0)
    return vectors * np.sign(vectors[largest, np.arange(vectors.shape[1])])


def design():
    """Float bases and cores: near (TAPS, 3), far (TAPS,), span (SPAN, RANK), core (classes, levels, RANK, MOMENTS)."""
    levels = (np.arange(LEVELS) - LEVELS // 2) * LEVEL_STEP / 4096
    kernels = {}
    for run_class in range(RUN_CLASSES):
        for index, offset in enumerate(levels):
            if offset:
                run = 12 * (run_class + 1) if run_class < RUN_CLASSES - 1 else WIDE_RUN
                kernels[run_class, index] = _kernel(offset, run, min(run, TAPS))

    near_rows, far_rows = [], []
    for kernel in kernels.values():
        padded = np.zeros((SPAN, TAPS))
        padded[:, :kernel.shape[1]] = kernel
        near_rows.append(padded.copy())
        padded[:, :kernel.shape[1]] = kernel[:, ::-1]
        far_rows.append(padded)
    near = _oriented(np.linalg.svd(np.vstack(near_rows), full_matrices=False)[2][:NEAR_MOMENTS].T)
    far = _oriented(np.linalg.svd(np.vstack(far_rows), full_matrices=False)[2][:1].T)[:, 0]

    def tap_basis(width):
        return np.column_stack([near[:width], far[width - 1::-1]])

    fitted = {}
    for key, kernel in kernels.items():
        basis = tap_basis(kernel.shape[1])
        fitted[key] = kernel @ basis @ np.linalg.inv(basis.T @ basis)
    span = _oriented(np.linalg.svd(np.hstack(list(fitted.values())), full_matrices=False)[0][:, :RANK])

    cores = np.zeros((RUN_CLASSES, LEVELS, RANK, MOMENTS))
    for (run_class, index), weights in fitted.items():
        cores[run_class, index] = span.T @ weights
    return near, far, span, cores


def _scale(vectors):
    return (2 ** (WORD - 1) - 1) / np.max(np.abs(vectors), axis=0)


def check_widths(taps, span_words, core_words):
    """Stop if a word, or the difference of a core word between adjacent levels, exceeds +-(2^17 - 1)."""
    limit = 2 ** (WORD - 1) - 1
    for name, values in (("tap", taps), ("span", span_words), ("core", core_words)):
        largest = int(np.max(np.abs(values)))
        if largest > limit:
            raise OverflowError(f"{name} words reach {largest}, beyond {WORD} bits")
    step = int(np.max(np.abs(np.diff(core_words, axis=1))))
    if step > limit:
        raise OverflowError(f"core words of adjacent levels differ by {step}, beyond {WORD} bits")


def integer_tables():
    """ROM words (near, far, span, core) from the float design."""
    near, far, span, cores = design()
    tap_scale = _scale(np.column_stack([near, far]))
    span_scale = _scale(span)
    shift = PRODUCT_SHIFT + MOMENT_SHIFT + SUM_SHIFT + LEAK_SHIFT
    scaled = cores * 2.0 ** shift / (span_scale[:, None] * tap_scale[None, :])
    words = [np.column_stack([near, far]) * tap_scale, span * span_scale, scaled]
    for values in words:
        distance = np.abs(values - np.floor(values) - 0.5)
        if np.min(distance) < 1e-6:
            raise ArithmeticError("a table value sits on a rounding edge, so the image would depend on the platform")
    taps, span_words, core_words = (np.floor(v + 0.5).astype(np.int64) for v in words)
    check_widths(taps, span_words, core_words)
    return taps[:, :NEAR_MOMENTS], taps[:, NEAR_MOMENTS], span_words, core_words


def _text(comment, values):
    head = ("// generated by python3 -m dfcmodel.fixed.cleanup --write, do not edit\n"
            f"// {comment}, 18-bit two's complement\n")
    return head + "".join(f"{int(v) & ((1 << WORD) - 1):05x}\n" for v in values)


def images():
    near, far, span, core_words = integer_tables()
    return {
        IMAGES[0]: _text("tap weights, address 192 q + m - 1 for near q = 0 to 2, 576 + j for far index j",
                         np.concatenate([near.T.reshape(-1), far])),
        IMAGES[1]: _text("span weights, address 96 p + depth", span.T.reshape(-1)),
        IMAGES[2]: _text("core words, address ((class * 11 + level) * 4 + p) * 4 + q, level 0 at -5/16 subcarrier",
                         core_words.reshape(-1)),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="write or check the cleanup ROM images")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--output", default=str(IMAGE_DIR))
    args = parser.parse_args(argv)
    output = pathlib.Path(args.output)
    stale = []
    for name, text in images().items():
        path = output / name
        if args.write:
            output.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        elif not path.exists() or path.read_text() != text:
            stale.append(name)
    if stale:
        print("out of date: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
