"""Radio link frame, deframing and CP removal."""

import dataclasses

import numpy as np

SAMPLE_RATE = 30.72e6
BODY = 2048
SYMBOLS = 14
SUBFRAMES = 10
DMRS_SYMBOLS = (3, 10)
CP = np.array([160, 144, 144, 144, 144, 144, 144] * 2)
SYMBOL_START = np.concatenate([[0], np.cumsum(CP + BODY)[:-1]])
BODY_START = SYMBOL_START + CP
SUBFRAME_SAMPLES = int(np.sum(CP + BODY))

# sample-time markers on the frame lane
MARK_NONE = 0
MARK_SUBFRAME = 1
MARK_RADIO_FRAME = 2

FRAME_GROUPS = {
    MARK_NONE: (0b1111, 0b0000, 0b0000, 0b0000),
    MARK_SUBFRAME: (0b1111, 0b0000, 0b0110, 0b0000),
    MARK_RADIO_FRAME: (0b1111, 0b0000, 0b1001, 0b0000),
}

IN_FRAME_RUN = 64
LOCAL_CLOCKS_PER_SAMPLE = 4
LOSS_ERRORS = 4

# Timing of loss and relock that the model cannot pin to a clock. A case is
# refused when its outcome would depend on where inside these ranges the RTL
# falls, so the expected output never rests on a guess.
LOSS_DETECT_CLOCKS = (4, 64)
CAPTURE_GUARD_SAMPLES = 16
RELOCK_READY_SAMPLES = 2048


def lane_groups(samples, marks):
    """Data-lane and frame-lane groups for each radio clock.

    samples is (n, 4) int16 in the order I0, Q0, I1, Q1 and marks is (n,).
    Returns data (4 n, 4), one 4-bit group per lane, and frame (4 n,).
    """
    words = np.asarray(samples, dtype=np.int64).reshape(-1) & 0xFFFF
    data = np.stack([(words >> shift) & 0xF for shift in (12, 8, 4, 0)], axis=1)
    table = np.array([FRAME_GROUPS[m] for m in (MARK_NONE, MARK_SUBFRAME, MARK_RADIO_FRAME)])
    frame = table[np.asarray(marks, dtype=np.int64)].reshape(-1)
    return data, frame


def words_from_groups(data):
    words = (data[:, 0] << 12) | (data[:, 1] << 8) | (data[:, 2] << 4) | data[:, 3]
    return np.where(words >= 0x8000, words - 0x10000, words).astype(np.int16).reshape(-1, 4)


def legal_sample_times(frame):
    """Per sample time: True when all four frame-lane groups are legal, and its marker."""
    groups = np.asarray(frame).reshape(-1, 4)
    legal = (groups[:, 0] == 0b1111) & (groups[:, 1] == 0) & (groups[:, 3] == 0)
    legal &= np.isin(groups[:, 2], (0b0000, 0b0110, 0b1001))
    marks = np.select([groups[:, 2] == 0b1001, groups[:, 2] == 0b0110], [MARK_RADIO_FRAME, MARK_SUBFRAME],
                      MARK_NONE)
    return legal, np.where(legal, marks, MARK_NONE)


class Ambiguous(ValueError):
    """The expected output would depend on RTL timing that the model does not fix."""


@dataclasses.dataclass
class RadioStream:
    """The radio.txt lines: samples, markers, frame-lane legality and timing.

    source is the scenario sample of each line (negative in the lead-in),
    clock the local clock at which the line's sample time starts, and events
    the event lines as (line, text) in file order.
    """
    samples: np.ndarray
    marks: np.ndarray
    legal: np.ndarray
    source: np.ndarray
    clock: np.ndarray
    events: list

    def line_of(self, sample):
        """First line whose scenario sample is at or after the given one."""
        return int(np.searchsorted(self.source, sample))


def build_stream(samples, marks, lead_in, events=()):
    """Lines of the radio stream from scenario samples, a lead-in and events.

    events are (scenario sample, kind, value) with kind stop, bad or ppm. A
    stop of n sample times drops the n scenario samples that the radio sends
    while its clock and lanes are stopped.
    """
    keep = np.ones(len(samples), dtype=bool)
    period = np.full(len(samples), float(LOCAL_CLOCKS_PER_SAMPLE))
    gap = np.zeros(len(samples))
    legal = np.ones(len(samples), dtype=bool)
    ppm = 0.0
    lines = []
    for sample, kind, value in sorted(events, key=lambda e: e[0]):
        if kind == "stop":
            n = int(value)
            keep[sample:sample + n] = False
            if sample + n < len(samples):
                gap[sample + n] += n * LOCAL_CLOCKS_PER_SAMPLE
            lines.append((sample + n, f"STOP {n}"))
        elif kind == "bad":
            legal[sample:sample + int(value)] = False
            lines.append((sample, f"BAD {int(value)}"))
        elif kind == "ppm":
            ppm = float(value)
            period[sample:] = LOCAL_CLOCKS_PER_SAMPLE / (1 + ppm * 1e-6)
            lines.append((sample, f"PPM {value}"))
    source = np.concatenate([np.arange(-lead_in, 0), np.flatnonzero(keep)])
    period = np.concatenate([np.full(lead_in, float(LOCAL_CLOCKS_PER_SAMPLE)), period[keep]])
    gap = np.concatenate([np.zeros(lead_in), gap[keep]])
    clock = np.concatenate([[0.0], np.cumsum(period)[:-1]]) + np.cumsum(gap)
    stream = RadioStream(
        samples=np.concatenate([np.zeros((lead_in, 4), dtype=np.int16), samples[keep]]),
        marks=np.concatenate([np.full(lead_in, MARK_NONE, dtype=np.int8), marks[keep]]),
        legal=np.concatenate([np.ones(lead_in, dtype=bool), legal[keep]]),
        source=source, clock=clock, events=[])
    stream.events = [(stream.line_of(sample), text) for sample, text in lines]
    return stream


def receive(stream):
    """Bodies of every symbol that the receiver writes, with its frame rules.

    The receiver goes into frame at a subframe 0 marker that follows 64 legal
    sample times, and only once the radio has run for RELOCK_READY_SAMPLES
    since it restarted or was lost. It leaves frame at a stop, at the fourth
    illegal sample time of a subframe or at a misplaced marker. Returns the
    records, the outages as dicts (line, kind, restart line, relock line) and
    the number of framing errors counted in frame.
    """
    marks, legal = stream.marks, stream.legal
    stops = {line for line, text in stream.events if text.startswith("STOP")}
    body_end = {int(BODY_START[t]) + BODY - 1: t for t in range(SYMBOLS)}
    records, outages = [], []
    in_frame = False
    restart = 0
    run = 0
    errors = framing_errors = 0
    position = subframe = 0

    def lose(line, kind, restart_line):
        outages.append({"line": line, "kind": kind, "restart": restart_line, "relock": None})

    for line in range(len(marks)):
        if line in stops:
            if in_frame:
                lose(line, "stop", line)
            in_frame = False
            restart, run = line, 0

        if in_frame:
            if position == 0:
                errors = 0
            expected = MARK_NONE if position else (MARK_RADIO_FRAME if subframe == 0 else MARK_SUBFRAME)
            if legal[line] and marks[line] != expected:
                in_frame = False
                lose(line, "marker", line)
                restart, run = line, 0
                continue
            if not legal[line]:
                errors += 1
                framing_errors += 1
                if errors == LOSS_ERRORS:
                    in_frame = False
                    lose(line, "framing", line)
                    restart, run = line, 0
                    continue
            symbol = body_end.get(position)
            if symbol is not None:
                first = line - BODY + 1
                block = stream.samples[first:line + 1].astype(np.int64)
                records.append({"subframe": subframe, "symbol": symbol, "first_line": first, "last_line": line,
                                "real": block[:, 0::2].T.copy(), "imag": block[:, 1::2].T.copy(),
                                "span": len(outages)})
            position += 1
            if position == SUBFRAME_SAMPLES:
                position = 0
                subframe = (subframe + 1) % SUBFRAMES
            continue

        if not legal[line]:
            run = 0
            continue
        if marks[line] == MARK_RADIO_FRAME and run >= IN_FRAME_RUN:
            waited = line - restart
            if waited >= RELOCK_READY_SAMPLES:
                in_frame = True
                position, subframe, errors = 1, 0, 0
                if outages:
                    outages[-1]["relock"] = line
                continue
            raise Ambiguous(f"subframe 0 marker at line {line} is {waited} sample times after the radio "
                            f"restarted, inside the relock range {IN_FRAME_RUN} to {RELOCK_READY_SAMPLES}")
        run += 1
    return records, outages, framing_errors
