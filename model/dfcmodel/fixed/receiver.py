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

# extended cyclic prefix: 12 symbols of 512 + 2,048 samples, DMRS in symbol 2 of each slot
EXTENDED_SYMBOLS = 12
EXTENDED_DMRS_SYMBOLS = (2, 8)
EXTENDED_CP = np.full(EXTENDED_SYMBOLS, 512)


@dataclasses.dataclass(frozen=True)
class Frame:
    """Symbol layout of a subframe in one prefix mode, in samples from its first CP sample."""
    extended: bool
    symbols: int
    cp: np.ndarray
    symbol_start: np.ndarray
    body_start: np.ndarray
    dmrs: tuple

    @property
    def last(self):
        return self.symbols - 1

    def slot_of(self, symbol):
        """Slot 0 or 1 of a symbol number: symbols 0 to 6 (0 to 5 in extended CP) are slot 0."""
        return int(symbol >= self.symbols // 2)


def _frame(extended, cp, dmrs):
    cp = np.asarray(cp)
    start = np.concatenate([[0], np.cumsum(cp + BODY)[:-1]])
    assert int(np.sum(cp + BODY)) == SUBFRAME_SAMPLES
    return Frame(extended, len(cp), cp, start, start + cp, dmrs)


NORMAL = _frame(False, CP, DMRS_SYMBOLS)
EXTENDED = _frame(True, EXTENDED_CP, EXTENDED_DMRS_SYMBOLS)


def frame(extended):
    """Symbol layout of a subframe in normal (False) or extended (True) CP."""
    return EXTENDED if extended else NORMAL

# sample-time markers on the frame lane
MARK_NONE = 0
MARK_SUBFRAME = 1
MARK_RADIO_FRAME = 2

# frame-lane groups of clocks 0 to 2, clock 3 carries the subframe number at a marker
FRAME_GROUPS = {
    MARK_NONE: (0b1111, 0b0000, 0b0000),
    MARK_SUBFRAME: (0b1111, 0b0000, 0b0110),
    MARK_RADIO_FRAME: (0b1111, 0b0000, 0b1001),
}

IN_FRAME_RUN = 64
LOCAL_CLOCKS_PER_SAMPLE = 4
LOSS_ERRORS = 4
# wrong subframe numbers at consecutive markers that take the receiver out of frame
NUMBER_ERRORS = 2

# Timing of loss and relock that the model cannot pin to a clock. A case is
# refused when its outcome would depend on where inside these ranges the RTL
# falls, so the expected output never rests on a guess.
CAPTURE_GUARD_SAMPLES = 16
RELOCK_READY_SAMPLES = 2048


def marker_numbers(marks, first_number):
    """Subframe number at each marker, counting on from first_number at the first one."""
    numbers = np.zeros(len(marks), dtype=np.int8)
    positions = np.flatnonzero(np.asarray(marks) != MARK_NONE)
    numbers[positions] = (first_number + np.arange(len(positions))) % SUBFRAMES
    return numbers


def number_fits(mark, number):
    """Clock 3 is 0000 after 0000 or 1001 in clock 2, and 1 to 9 after 0110."""
    if mark == MARK_SUBFRAME:
        return 1 <= number <= 9
    return number == 0


def lane_groups(samples, marks, numbers=None):
    """Data-lane and frame-lane groups for each radio clock.

    samples is (n, 4) int16 in the order I0, Q0, I1, Q1, marks is (n,) and
    numbers (n,) holds the subframe number at each marker (zero when omitted).
    Returns data (4 n, 4), one 4-bit group per lane, and frame (4 n,).
    """
    words = np.asarray(samples, dtype=np.int64).reshape(-1) & 0xFFFF
    data = np.stack([(words >> shift) & 0xF for shift in (12, 8, 4, 0)], axis=1)
    marks = np.asarray(marks, dtype=np.int64)
    table = np.array([FRAME_GROUPS[m] for m in (MARK_NONE, MARK_SUBFRAME, MARK_RADIO_FRAME)])
    frame = np.zeros((len(marks), 4), dtype=np.int64)
    frame[:, :3] = table[marks]
    if numbers is not None:
        frame[:, 3] = np.where(marks != MARK_NONE, np.asarray(numbers, dtype=np.int64), 0)
    return data, frame.reshape(-1)


def words_from_groups(data):
    words = (data[:, 0] << 12) | (data[:, 1] << 8) | (data[:, 2] << 4) | data[:, 3]
    return np.where(words >= 0x8000, words - 0x10000, words).astype(np.int16).reshape(-1, 4)


def legal_sample_times(frame):
    """Per sample time: legal in the hunt, its marker and the number in clock 3."""
    groups = np.asarray(frame).reshape(-1, 4)
    marks = np.select([groups[:, 2] == 0b1001, groups[:, 2] == 0b0110], [MARK_RADIO_FRAME, MARK_SUBFRAME],
                      MARK_NONE)
    legal = (groups[:, 0] == 0b1111) & (groups[:, 1] == 0) & np.isin(groups[:, 2], (0b0000, 0b0110, 0b1001))
    legal &= np.where(marks == MARK_SUBFRAME, (groups[:, 3] >= 1) & (groups[:, 3] <= 9), groups[:, 3] == 0)
    return legal, np.where(legal, marks, MARK_NONE), np.where(legal, groups[:, 3], 0)


class Ambiguous(ValueError):
    """The expected output would depend on RTL timing that the model does not fix."""


@dataclasses.dataclass
class RadioStream:
    """The radio.txt lines: samples, markers, frame-lane legality and timing.

    numbers holds the subframe number of each marker line, source the
    scenario sample of each line (negative in the lead-in), clock the local
    clock at which the line's sample time starts, and events the event lines
    as (line, text) in file order.
    """
    samples: np.ndarray
    marks: np.ndarray
    numbers: np.ndarray
    legal: np.ndarray
    source: np.ndarray
    clock: np.ndarray
    events: list

    def line_of(self, sample):
        """First line whose scenario sample is at or after the given one."""
        return int(np.searchsorted(self.source, sample))


def build_stream(samples, marks, numbers, lead_in, events=()):
    """Lines of the radio stream from scenario samples, a lead-in and events.

    events are (scenario sample, kind, value) with kind stop, bad or ppm. The
    value of a stop is n, or (n, drop) when the radio comes back off its old
    time line: the clock and lanes stop for n sample times and the next line
    carries the scenario sample drop samples on. A stop of "end" keeps the
    radio stopped, so the stream ends before its sample.
    """
    keep = np.ones(len(samples), dtype=bool)
    period = np.full(len(samples), float(LOCAL_CLOCKS_PER_SAMPLE))
    gap = np.zeros(len(samples))
    legal = np.ones(len(samples), dtype=bool)
    lines = []
    for sample, kind, value in sorted(events, key=lambda e: e[0]):
        if kind == "stop" and value == "end":
            keep[sample:] = False
            lines.append((len(samples), "STOP end"))
        elif kind == "stop":
            n, drop = value if isinstance(value, tuple) else (value, value)
            n, drop = int(n), int(drop)
            keep[sample:sample + drop] = False
            if sample + drop < len(samples):
                gap[sample + drop] += n * LOCAL_CLOCKS_PER_SAMPLE
            lines.append((sample + drop, f"STOP {n}"))
        elif kind == "bad":
            legal[sample:sample + int(value)] = False
            lines.append((sample, f"BAD {int(value)}"))
        elif kind == "ppm":
            period[sample:] = LOCAL_CLOCKS_PER_SAMPLE / (1 + float(value) * 1e-6)
            lines.append((sample, f"PPM {value}"))
    source = np.concatenate([np.arange(-lead_in, 0), np.flatnonzero(keep)])
    period = np.concatenate([np.full(lead_in, float(LOCAL_CLOCKS_PER_SAMPLE)), period[keep]])
    gap = np.concatenate([np.zeros(lead_in), gap[keep]])
    clock = np.concatenate([[0.0], np.cumsum(period)[:-1]]) + np.cumsum(gap)
    stream = RadioStream(
        samples=np.concatenate([np.zeros((lead_in, 4), dtype=np.int16), samples[keep]]),
        marks=np.concatenate([np.full(lead_in, MARK_NONE, dtype=np.int8), np.asarray(marks)[keep]]),
        numbers=np.concatenate([np.zeros(lead_in, dtype=np.int8), np.asarray(numbers)[keep]]),
        legal=np.concatenate([np.ones(lead_in, dtype=bool), legal[keep]]),
        source=source, clock=clock, events=[])
    stream.events = [(stream.line_of(sample), text) for sample, text in lines]
    return stream


# A CONTROL.EXTENDED_CP write over SPI reaches the local domain 235 to 239
# clocks after its frame starts and a cutoff or relock marker comes 4 to 28
# clocks after its line starts, so a write that the model places within
# MODE_GUARD clocks of one is refused, as a commit is near a cutoff.
MODE_GUARD = 64
# a write placed on an exact clock lies at most this far from its cutoff
PLACED_MODE_LIMIT = 64


class ModeControl:
    """CONTROL.EXTENDED_CP over the local clock, as the register block holds it.

    writes are (clock, extended) of writes whose clock the model knows only to
    MODE_GUARD (SPI writes, and the clearing of the bit by reset_n). placed
    maps a case subframe index to [(offset, extended)], writes that reach the
    local domain exactly offset clocks from the cutoff of that subframe (body
    sample 0 of its symbol 0), as a testbench places them. Only the value on
    the clock before a cutoff, and out of frame at the relock marker, counts.
    """

    def __init__(self, writes=(), placed=None, initial=False):
        self.writes = [(float(clock), bool(value), False) for clock, value in writes]
        self.placed = {int(j): list(items) for j, items in (placed or {}).items()}
        for items in self.placed.values():
            for offset, _ in items:
                if abs(int(offset)) > PLACED_MODE_LIMIT:
                    raise ValueError(f"a placed mode write lies at most {PLACED_MODE_LIMIT} clocks from its cutoff")
        self.initial = bool(initial)
        self.applied = set()

    def place(self, index, clock):
        """The cutoff of case subframe index falls on clock: its placed writes get their clocks."""
        for offset, value in self.placed.get(index, []):
            self.writes.append((clock + int(offset), bool(value), True))
        if index in self.placed:
            self.applied.add(index)

    def before(self, clock, what):
        """CONTROL.EXTENDED_CP as it stood on the clock before clock.

        A write counts when it reaches the local domain on clock - 1 or
        earlier. A write known only to MODE_GUARD that comes that close is
        refused when it changes the bit.
        """
        value = self.initial
        for when, extended, exact in sorted(self.writes, key=lambda write: write[0]):
            if not exact and abs(when - clock) < MODE_GUARD and extended != value:
                raise Ambiguous(f"a CONTROL.EXTENDED_CP write at clock {when:.0f} is {when - clock:+.0f} clocks "
                                f"from {what}")
            if when > clock - 1:
                if when >= clock + MODE_GUARD:
                    break
                continue
            value = extended
        return value

    def unplaced(self):
        return sorted(set(self.placed) - self.applied)


@dataclasses.dataclass
class Reception:
    """What the receiver writes and reports for one stream.

    records are the bodies written, each invalid when its symbol 0 follows a
    marker with a wrong subframe number or it is the last symbol before a
    change of prefix mode, with its mode (extended) and that of the subframe
    after it (next_extended). outages are dicts with the line, kind (stop,
    framing, marker or reset) and relock line, errors the lines of every
    framing error counted in frame, boundaries (line, subframe) for every
    body sample 0 of symbol 0 written (the cutoffs), and modes (line,
    subframe, extended, next_extended) at each of them. locks are the marker
    lines at which the receiver goes in frame.
    """
    records: list
    outages: list
    errors: list
    boundaries: list
    modes: list = dataclasses.field(default_factory=list)
    locks: list = dataclasses.field(default_factory=list)


def receive(stream, resets=(), control=None):
    """Bodies of every symbol that the receiver writes, with its frame rules.

    The receiver goes into frame at any subframe marker that follows 64 legal
    sample times and takes the subframe number from it. After a stop, a loss
    or a reset it must also have waited RELOCK_READY_SAMPLES, and a marker
    that it could take before then is refused. In frame it leaves at once on
    a marker fault, and at the fourth framing error within one counted
    subframe. A marker in its place with a wrong subframe number is a framing
    error that marks symbol 0 invalid, and a marker fault when the markers
    before it were wrong too, NUMBER_ERRORS in a row. resets are lines at
    which the radio domain is reset by an external or local reset.

    control is the ModeControl of CONTROL.EXTENDED_CP (normal CP throughout
    when None). The receiver counts each subframe in its prefix mode: the
    mode of the subframe at which it goes in frame is CONTROL at that marker,
    and at every cutoff the register block fixes the mode of the next
    subframe from CONTROL on the clock before. The last symbol before a
    change is written invalid.
    """
    control = control or ModeControl()
    marks, numbers, legal = stream.marks, stream.numbers, stream.legal
    stops = {line for line, text in stream.events if text.startswith("STOP")}
    resets = set(resets)
    body_end = {layout.extended: {int(layout.body_start[t]) + BODY - 1: t for t in range(layout.symbols)}
                for layout in (NORMAL, EXTENDED)}
    records, outages, error_lines, boundaries, modes, locks = [], [], [], [], [], []
    in_frame = False
    restart = run = 0
    errors = position = subframe = misnumbered = 0
    layout, next_extended = NORMAL, None

    for line in range(len(marks)):
        if line in stops:
            if in_frame:
                outages.append({"line": line, "kind": "stop", "relock": None})
            in_frame = False
            restart, run = line, 0
        if line in resets:
            outages.append({"line": line, "kind": "reset", "relock": None})
            in_frame = False
            restart, run = line, 0

        if in_frame:
            if position == 0:
                errors = 0
            mark, number = int(marks[line]), int(numbers[line])
            expected = MARK_NONE if position else (MARK_RADIO_FRAME if subframe == 0 else MARK_SUBFRAME)
            fault = mark != expected
            if position == 0:
                misnumbered = misnumbered + 1 if number != subframe else 0
                fault = fault or misnumbered == NUMBER_ERRORS
            if fault or not legal[line] or (position == 0 and misnumbered):
                error_lines.append(line)
                errors += 1
                if fault or errors == LOSS_ERRORS:
                    in_frame = False
                    outages.append({"line": line, "kind": "marker" if fault else "framing", "relock": None})
                    restart, run = line, 0
                    continue

            if position == layout.body_start[0]:
                # the cutoff: the register block fixes the mode of the next subframe
                index = int(stream.source[line]) // SUBFRAME_SAMPLES
                control.place(index, stream.clock[line])
                next_extended = control.before(stream.clock[line], f"the cutoff of subframe {subframe}")
                boundaries.append((line, subframe))
                modes.append((line, subframe, layout.extended, next_extended))
            symbol = body_end[layout.extended].get(position)
            if symbol is not None:
                first = line - BODY + 1
                block = stream.samples[first:line + 1].astype(np.int64)
                change = symbol == layout.last and next_extended != layout.extended
                records.append({"subframe": subframe, "symbol": symbol, "first_line": first, "last_line": line,
                                "real": block[:, 0::2].T.copy(), "imag": block[:, 1::2].T.copy(),
                                "span": len(outages), "invalid": (symbol == 0 and misnumbered > 0) or change,
                                "extended": layout.extended, "next_extended": next_extended})
            position += 1
            if position == SUBFRAME_SAMPLES:
                position = 0
                subframe = (subframe + 1) % SUBFRAMES
                layout = frame(next_extended)
            continue

        # hunt
        mark, number = int(marks[line]), int(numbers[line])
        if not legal[line] or not number_fits(mark, number):
            run = 0
            continue
        if mark != MARK_NONE and run >= IN_FRAME_RUN:
            waited = line - restart
            if waited < RELOCK_READY_SAMPLES:
                raise Ambiguous(f"subframe marker at line {line} is {waited} sample times after the radio "
                                f"restarted, inside the relock range {IN_FRAME_RUN} to {RELOCK_READY_SAMPLES}")
            in_frame = True
            locks.append(line)
            position, subframe, errors, misnumbered = 1, number, 0, 0
            # out of frame the mode of the next subframe follows CONTROL, and the deframer takes it here
            layout = frame(control.before(stream.clock[line], f"the marker at line {line}"))
            next_extended = None
            if outages:
                outages[-1]["relock"] = line
            continue
        run += 1
    # a stop to the end is a loss after the last line
    if len(marks) in stops and in_frame:
        outages.append({"line": len(marks), "kind": "stop", "relock": None})
    if control.unplaced():
        raise Ambiguous(f"placed mode writes at the cutoffs of case subframes {control.unplaced()}, which the "
                        "receiver never reaches in frame")
    return Reception(records, outages, error_lines, boundaries, modes, locks)
