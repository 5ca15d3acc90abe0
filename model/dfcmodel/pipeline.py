"""End-to-end run of a scenario through the fixed-point datapath."""

import dataclasses
import importlib

import numpy as np

from . import host
from . import scenario as scen
from .fixed import cleanup as cleanup_model
from .fixed import fft, link, mapper, nco, receiver, schedule, window
from .fixed import loop as loop_model
from .fixed.receiver import Ambiguous, SUBFRAMES, SYMBOLS

PATHS = 6
SLOTS = 4

# Timing that the model does not fix, in local clocks against the line clocks.
# E(s) lies 4 to 28 clocks after the start of its sample line (the sample time
# and the specification's 24-clock front budget) and radio_ok falls at most 22
# clocks after the radio's last clock edge, so a fall moves by LOSS_OFFSETS
# against the events. Events after an outage move by JITTER against the
# flywheel, the FIFO crossing's clock at each end.
LOSS_OFFSETS = (-28, 22)
JITTER = 2

# A commit reaches the local domain 235 to 239 clocks after its frame starts
# and a cutoff comes 4 to 28 clocks after its sample line starts.
COMMIT_GUARD = 64

# A slot is cut when an external or local reset lands within it, and the local
# clock stops up to 25 clocks before the reset is asserted.
RESET_GUARD = 64

# The cleanup captures UNTRACKED_OFFSET 16 clocks after body sample 0 reaches
# it, and body sample 0 comes 4 to 28 clocks after the start of its line. A
# write that counts within COMMIT_GUARD of a capture is refused, like a commit
# near a cutoff.
OFFSET_CAPTURE_CLOCKS = 16

# The loop engine works on a DMRS symbol from its E(s) until the entries for
# s + 3 are read at prefix sample -64 of s + 3, which follows body sample
# 2,047 of s + 2 by CP - 64 + 1 sample times: two short periods and 81 sample
# times, 17,860 clocks after E(s). Its mailbox reaches the loop domain at most
# MAILBOX_LATEST clocks after E(s).
LOOP_BUSY = 2 * 8768 + 4 * (144 - window.LENGTH + 1)
MAILBOX_LATEST = 9352
LOOP_GUARD = 64

# A loop reset acts on clock r, the first local clock whose edge samples
# host_loop_reset high. The header of t shows cleared lock flags from
# r <= E(t) - LOCK_CLEAR_LEAD, the take-up of t reads zero entries from
# r <= take-up - ENTRY_CLEAR_LEAD, and the round of a DMRS symbol starts from
# the reset state from r <= A - ROUND_RESET_LEAD, A being the first clock on
# which one of its three mailboxes shows in the loop engine. A reset placed
# at such an anchor is exact, and a host write, whose clock the model knows
# only to LOOP_GUARD, is refused near one. The first mailbox arrives
# MAILBOX_EARLIEST clocks after E(s) or later.
LOCK_CLEAR_LEAD = 1
ENTRY_CLEAR_LEAD = 3
ROUND_RESET_LEAD = 9
MAILBOX_EARLIEST = 8864

# The FFT pushes the last bins of a symbol out with the PUSH_WORDS words after
# its last one, and after a whole extended-CP symbol the first FLUSH_WORDS of
# them are zero words on the clocks without a sample.
FLUSH_WORDS = 1536
PUSH_WORDS = 4 * (fft.N - 1)

# The same figures in extended CP. The take-up of s + 3 comes two periods of
# 10,240 clocks and 449 sample times after E(s), 22,276 clocks. The latest
# mailbox is that of normal CP, because the flush keeps the last bin within
# the normal bound. The earliest comes 1,440 clocks before E(s + 1), the
# flush of 1,536 words less the same 96 clocks.
EXTENDED_LOOP_BUSY = 2 * 10240 + 4 * (512 - window.LENGTH + 1)
EXTENDED_MAILBOX_LATEST = MAILBOX_LATEST
EXTENDED_MAILBOX_EARLIEST = 10240 - FLUSH_WORDS + (MAILBOX_EARLIEST - 8768)


def loop_busy(record):
    return EXTENDED_LOOP_BUSY if record.get("extended") else LOOP_BUSY


def mailbox_range(record):
    """Earliest and latest first mailbox arrival of a DMRS record, in clocks after its E(s)."""
    if record.get("extended"):
        return EXTENDED_MAILBOX_EARLIEST, EXTENDED_MAILBOX_LATEST
    return MAILBOX_EARLIEST, MAILBOX_LATEST


def is_dmrs(record):
    """The record is a DMRS symbol of its own prefix mode."""
    return record["symbol"] in receiver.frame(record.get("extended", False)).dmrs

# The local side copies a user's seven entries of a round to the schedule
# port one every ENTRY_CLOCKS local clocks, the entry of s + 3 first. A case
# may hold the transfer of user HOLD_USER from one round (hold_transfer), so
# that its last entry reaches the NCO units a given number of clocks after
# the deadline of s + 3. The model does not time the other transfers: the
# deadline budget puts them before it.
HOLD_USER = 4
ENTRY_CLOCKS = 3
ENTRIES = 7


@dataclasses.dataclass
class LinkSymbol:
    kind: str
    subframe: int
    symbol: int
    valid: bool
    header: list
    words: np.ndarray
    last_line: int = None
    subframe_index: int = None
    slot: int = 0
    stale: bool = False
    lock: int = 0
    late: bool = False
    entries: np.ndarray = None
    allocation: list = None
    untracked_offset: int = 0
    extended: bool = False


@dataclasses.dataclass
class Result:
    scenario: object
    stream: object
    program: list
    symbols: list
    tags: list
    outages: list
    commits_accepted: int
    commits_refused: int
    framing_errors: int
    notes: list
    resets: list = dataclasses.field(default_factory=list)
    updates: list = dataclasses.field(default_factory=list)
    bodies: list = dataclasses.field(default_factory=list)
    late_schedules: int = 0
    irq_inputs: dict = None

    @property
    def radio_losses(self):
        """Losses counted since the last reset that cleared the counters."""
        cleared = max((line for line, domain in self.resets if domain in host.CLEARING_RESETS), default=-1)
        # a stop to the end comes after the reads of the counters
        end = len(self.stream.samples)
        return sum(o["kind"] != "reset" and cleared < o["line"] < end for o in self.outages)

    @property
    def lead_in(self):
        return int(np.sum(self.stream.source < 0))

    def case_symbols(self):
        """Link symbols up to the last radio symbol of the case's own subframes."""
        last = max((i for i, s in enumerate(self.symbols)
                    if s.kind == "radio" and s.subframe_index is not None
                    and s.subframe_index < self.scenario.case.subframes), default=-1)
        return self.symbols[:last + 1]

    def case_updates(self):
        """Schedule writes of the DMRS rounds of the case's own subframes.

        In extended CP the tail's symbol 2 is a DMRS symbol, and its round
        would come after the last listed symbol, when the stream has ended.
        """
        return [update for update in self.updates if update[2] < self.scenario.case.subframes]

    def grid(self):
        """Mapper output (2, subframes, 14, 1200) of the valid radio symbols, as complex REs."""
        subframes = self.scenario.case.subframes
        result = np.zeros((2, subframes, SYMBOLS, mapper.USED), dtype=complex)
        for item in self.symbols:
            if item.kind == "radio" and item.valid and item.subframe_index < subframes:
                values = mapper.words_to_complex(item.words).reshape(mapper.USED, 2)
                result[:, item.subframe_index, item.symbol] = values.T
        return result


def _load(name):
    try:
        return importlib.import_module(f"dfcmodel.fixed.{name}")
    except ModuleNotFoundError as error:
        if error.name != f"dfcmodel.fixed.{name}":
            raise
        return None


def host_table(scenario):
    case = scenario.case
    paths = {u.path: (u.doppler_hz if scenario.doppler else 0.0, u.rate_hz_per_s if scenario.doppler else 0.0)
             for u in case.users if u.tracked}
    return schedule.host_schedule(paths, case.subframes + 1, case.modes)


def mode_control(case, stream, program):
    """CONTROL.EXTENDED_CP as the register block holds it, from the host program and the placed mode changes.

    An SPI write counts WRITE_EFFECT_CLOCKS after its frame starts, reset_n
    clears the bit, and a local reset keeps it.
    """
    writes = []
    for access in program:
        if access.kind == "W" and access.address == host.CONTROL:
            writes.append((stream.clock[access.sample] + host.WRITE_EFFECT_CLOCKS,
                           bool(access.data & host.CONTROL_EXTENDED_CP)))
        elif access.kind == "RESET" and access.data == "external":
            writes.append((stream.clock[access.sample], False))
    placed = {}
    for change in case.mode_changes:
        if change.placed:
            placed.setdefault(change.subframe, []).append((change.offset, change.extended))
    return receiver.ModeControl(writes, placed)


def prepare(scenario):
    """Radio stream and placed host program of a scenario."""
    case = scenario.case
    table = host_table(scenario)
    setup = host.setup(case, table)
    lead = host.lead_in(case, setup)
    events = []
    for event in case.events:
        if event.kind == "stop" and event.value == "end":
            value = "end"
        elif event.kind == "stop":
            value = (event.value, event.drop if event.drop is not None else event.value)
        else:
            value = event.value
        events.append((event.sample, event.kind, value))
    numbers = receiver.marker_numbers(scenario.marks, case.first_subframe)
    for event in case.numbers:
        numbers[event.sample] = event.value

    # after the count, so that a stray marker does not renumber the later ones
    marks = scenario.marks.copy()
    for event in case.markers:
        marks[event.sample], numbers[event.sample] = event.value
    stream = receiver.build_stream(scenario.samples, marks, numbers, lead, events)
    program = host.place(setup + host.program(case, table, stream), host.SETUP_START)
    return table, stream, program


def resets_of(program):
    """(line, domain) of every reset in the host program."""
    return [(access.sample, access.data) for access in program if access.kind == "RESET"]


def allocation_tags(stream, reception, program, log=None):
    """Slot, stale flag and table of every record, from commits, cutoffs and resets in clock order.

    A commit is accepted when it names the subframe after the last cutoff
    seen, or any subframe before the first cutoff after a reset. A cutoff
    takes the pending bank only if it was committed for that subframe, and
    clears it in every case. An external or local reset empties the tables
    and clears the counters. Returns the tags and the commits accepted and
    refused since the last such reset. With a list as log, every refused
    commit is appended as ("refused", clock, access) and every cutoff as
    ("cutoff", line, table taken or None), for the interrupt model.
    """
    items = []
    for access in host.committed_allocations(program):
        if access.kind == "W" and access.address == host.COMMIT:
            items.append((stream.clock[access.sample] + host.WRITE_EFFECT_CLOCKS, 0, access))
        elif access.kind == "RESET" and access.data in host.CLEARING_RESETS:
            items.append((stream.clock[access.sample], 2, access))
    for line, subframe in reception.boundaries:
        items.append((stream.clock[line], 1, (line, subframe)))
    items.sort(key=lambda item: item[0])

    timed = [item for item in items if item[1] != 2]
    for (first, _, _), (second, _, _) in zip(timed, timed[1:]):
        if second - first < COMMIT_GUARD:
            raise Ambiguous(f"a commit and a subframe cutoff are {second - first:.0f} clocks apart")

    slot, table, stale = 0, scen.empty_allocation(), True
    current = pending = None
    accepted = refused = 0
    in_force = {}
    for clock, kind, item in items:
        if kind == 2:
            slot, table, stale = 0, scen.empty_allocation(), True
            current = pending = None
            accepted = refused = 0
        elif kind == 0:
            if item.data <= 9 and (current is None or item.data == (current + 1) % SUBFRAMES):
                pending = (item.data, item.allocation)
                accepted += 1
            else:
                refused += 1
                if log is not None:
                    log.append(("refused", clock, item))
        else:
            line, subframe = item
            if pending is not None and pending[0] == subframe:
                slot, table, stale = (slot + 1) % SLOTS, pending[1], False
            else:
                stale = True
            if log is not None:
                log.append(("cutoff", line, None if stale else table))
            pending = None
            current = subframe
            in_force[line] = (slot, stale, table)

    # every relock starts at symbol 0, so a reset always comes before a cutoff
    tags = []
    state = (0, True, scen.empty_allocation())
    for record in reception.records:
        state = in_force.get(record["first_line"], state)
        tags.append(state)
    return tags, accepted, refused


def _signed16(value):
    value = int(value) & 0xFFFF
    return value - ((value & 0x8000) << 1)


def untracked_offsets(stream, records, program):
    """UNTRACKED_OFFSET in signed Hz as the cleanup captures it for every record.

    A write counts WRITE_EFFECT_CLOCKS after its frame starts, and an
    external or local reset clears the register to zero.
    """
    changes = []
    for access in program:
        if access.kind == "W" and access.address == host.UNTRACKED_OFFSET:
            changes.append((stream.clock[access.sample] + host.WRITE_EFFECT_CLOCKS, 0, _signed16(access.data)))
        elif access.kind == "RESET" and access.data in host.CLEARING_RESETS:
            changes.append((stream.clock[access.sample], 1, 0))
    changes.sort(key=lambda change: change[:2])

    values = []
    value = 0
    position = 0
    for record in records:
        capture = stream.clock[record["first_line"]] + OFFSET_CAPTURE_CLOCKS
        for clock, kind, _ in changes:
            if kind == 0 and abs(clock - capture) < COMMIT_GUARD:
                raise Ambiguous(f"an UNTRACKED_OFFSET write takes effect {clock - capture:+.0f} clocks from the "
                                f"capture of symbol {record['symbol']} of subframe {record['subframe']}")
        while position < len(changes) and changes[position][0] < capture:
            value = changes[position][2]
            position += 1
        values.append(value)
    return values


def _datapath(records, entries, samples):
    """Used bins (n, 6, 2, 1200) of n symbols, entries (n, 6, 3) per symbol and path.

    The tracked paths fold the last 64 samples of each cyclic prefix onto the
    end of the body. The untracked path keeps the plain FFT window, and so do
    all paths when a study passes no samples.
    """
    count = len(records)
    index = schedule.phase_indices_closed(entries)[:, :, None, :]
    real = np.stack([r["real"] for r in records])[:, None]
    imag = np.stack([r["imag"] for r in records])[:, None]
    y_real, y_imag = nco.derotate(real, imag, index)
    if samples is None:
        return _bins(y_real, y_imag, count)

    # prefix tail of the tracked paths
    prefix = np.stack([samples[r["first_line"] - window.LENGTH:r["first_line"]] for r in records]).astype(np.int64)
    prefix_index = window.prefix_indices(entries[:, :schedule.TRACKED_PATHS])[:, :, None, :]
    p_real, p_imag = nco.derotate(prefix[:, None, :, 0::2].transpose(0, 1, 3, 2),
                                  prefix[:, None, :, 1::2].transpose(0, 1, 3, 2), prefix_index)
    tracked = slice(0, schedule.TRACKED_PATHS)
    y_real[:, tracked] = window.fold(y_real[:, tracked], p_real)
    y_imag[:, tracked] = window.fold(y_imag[:, tracked], p_imag)
    return _bins(y_real, y_imag, count)


def _bins(y_real, y_imag, count):
    bins_real, bins_imag = fft.fft2048(y_real.reshape(-1, fft.N), y_imag.reshape(-1, fft.N))
    shape = (count, PATHS, 2, mapper.USED)
    return (bins_real[:, scen.BIN_OF_SUBCARRIER].reshape(shape),
            bins_imag[:, scen.BIN_OF_SUBCARRIER].reshape(shape))


def _subframe_indices(stream, records):
    for record in records:
        sample = stream.source[record["first_line"]]
        record["subframe_index"] = int(sample // receiver.SUBFRAME_SAMPLES)


def _loss_clock(stream, outage):
    """Clock at the end of the last sample time before a loss."""
    return stream.clock[outage["line"] - 1] + receiver.LOCAL_CLOCKS_PER_SAMPLE


def _radio_ok(stream, outages, offset):
    changes = []
    for outage in outages:
        if outage["kind"] == "reset":
            continue
        changes.append((_loss_clock(stream, outage) + offset, 0))
        if outage["relock"] is not None:
            changes.append((stream.clock[outage["relock"]], 1))
    return changes


def _slots(stream, records, outages, resets, offset, jitter, guard):
    """Link slots for one timing, each scheduler run ending at an external or local reset."""
    events = []
    for index, record in enumerate(records):
        following = records[index + 1] if index + 1 < len(records) else None
        complete = following is not None and following["span"] == record["span"]
        shift = jitter if record["span"] else 0
        events.append({"clock": stream.clock[record["last_line"]] + shift, "symbol": record["symbol"],
                       "subframe": record["subframe"], "complete": complete, "invalid": record["invalid"],
                       "index": index, "extended": record.get("extended", False)})
    changes = _radio_ok(stream, outages, offset)
    bounds = [stream.clock[line] for line, domain in resets if domain in host.CLEARING_RESETS]
    end = stream.clock[-1] + receiver.LOCAL_CLOCKS_PER_SAMPLE
    # A stream that ends in a stop loses the radio there, and the last run
    # must see the fall of radio_ok at its latest.
    if outages and outages[-1]["line"] == len(stream.samples):
        end += LOSS_OFFSETS[1] + 1
    bounds.append(end)

    result = []
    begin = -np.inf
    for number, bound in enumerate(bounds):
        part = link.schedule_slots([e for e in events if begin < e["clock"] < bound],
                                   link.RadioOk([c for c in changes if begin < c[0] < bound]), bound, guard)
        last = number == len(bounds) - 1
        for slot in part:
            if not last and slot["start"] - RESET_GUARD > bound:
                continue
            if not last and slot["start"] + link.SLOT_CLOCKS - 1 + RESET_GUARD >= bound:
                raise Ambiguous(f"a reset at clock {bound:.0f} lands in or near the slot that starts at "
                                f"{slot['start']:.0f}")
            result.append((slot["kind"], slot["symbol"], slot["subframe"], slot["valid"],
                           slot["event"]["index"] if slot["event"] else None, slot.get("extended", False)))
        begin = bound
    return result


def link_slots(stream, reception, resets=()):
    """Slots at nominal timing, refused when the edges of the allowed timing give other slots.

    A marker fault at a subframe marker ends the frame one sample time after
    body sample 2,047 of symbol 13, so that symbol's event may come ahead of
    the fall of radio_ok or be lost to it, and a flywheel event then takes its
    place. Both give an invalid slot with the same numbers. The case is taken
    when the slots agree at the pins, and the slot is listed as a flywheel
    slot, which the testbench does not time.
    """
    ends = [r["last_line"] for r in reception.records] + [line for line, _ in reception.boundaries]
    subframe_ends = {r["last_line"] for r in reception.records
                     if r["symbol"] == receiver.frame(r.get("extended", False)).last}
    for outage in reception.outages:
        if outage["kind"] == "reset":
            continue
        for line in ends:
            distance = outage["line"] - line
            if outage["kind"] == "marker" and distance == 1 and line in subframe_ends:
                continue
            if 0 < distance <= receiver.CAPTURE_GUARD_SAMPLES:
                raise Ambiguous(f"a symbol body starts or ends {distance} sample times before "
                                f"the radio is lost at line {outage['line']}")
    nominal = _slots(stream, reception.records, reception.outages, resets, 0, 0, link.RELOCK_GUARD)
    either = set()
    for offset in (LOSS_OFFSETS[0], 0, LOSS_OFFSETS[1]):
        for jitter in (-JITTER, 0, JITTER):
            edge = _slots(stream, reception.records, reception.outages, resets, offset, jitter, 0)
            if _at_pins(edge) != _at_pins(nominal):
                raise Ambiguous("the link's slots depend on where loss detection and relock fall")
            either.update(i for i, (ours, theirs) in enumerate(zip(edge, nominal)) if ours != theirs)
    return [("flywheel", *slot[1:4], None, slot[5]) if i in either else slot for i, slot in enumerate(nominal)]


def _at_pins(slots):
    """Slots as the pins show them. An invalid slot carries its numbers and mode alone, radio or flywheel."""
    return [slot if slot[3] else (None, *slot[1:4], None, slot[5]) for slot in slots]


def _take_up_clock(stream, record):
    """Clock of prefix sample -64 of a record, where the NCO units take up its entry."""
    return stream.clock[record["first_line"] - window.LENGTH]


def deadline(take_up):
    """Last clock on which an entry reaches the NCO units in time for a take-up on clock take_up.

    On the clock of the take-up the NCO units read the entry, and a write on
    that clock lands after the read.
    """
    return take_up - 1


def in_force(arrival, take_up):
    """An entry that reaches the NCO units on clock arrival counts for a take-up on clock take_up."""
    return arrival <= deadline(take_up)


# The testbench reads the counters from STATUS_LEAD sample times before the
# end of the radio stream, after the host program. A late take-up from that
# line on can fall either side of the read of LATE_SCHEDULES, so it is refused.
STATUS_LEAD = 640


def late_schedules(stream, records, late, cleared):
    """LATE_SCHEDULES as the testbench reads it: one count per late take-up after the line of the last clear."""
    count = 0
    for index in sorted(i for i, flag in late.items() if flag):
        line = records[index]["first_line"] - window.LENGTH
        if line >= len(stream.samples) - STATUS_LEAD:
            raise Ambiguous(f"the late symbol {records[index]['symbol']} of subframe {records[index]['subframe']} "
                            f"is taken up within {STATUS_LEAD} sample times of the end, where the counters are read")
        count += line > cleared
    return count


def held_transfer(stream, records, hold, reset_clocks=()):
    """Where the held transfer's entries reach the NCO units.

    hold is the case's hold_transfer: the last entry of user HOLD_USER from
    DMRS symbol dmrs of subframe number subframe (its first occurrence)
    reaches the NCO units on clock c - 1 + offset, c being the take-up of
    s + 3, and the entries before it ENTRY_CLOCKS apart. Returns the DMRS
    record index and {record index of s + 3 + k: clock of entry k}. Refused
    where the round has no whole run of s + 3 to s + 9, where a loop reset of
    reset_clocks (earliest and latest clock) may meet it, or where an entry
    other than the one of s + 3 misses its take-up, since the model keeps only
    that one back.
    """
    dmrs = next((i for i, r in enumerate(records)
                 if (r["subframe"], r["symbol"]) == (hold["subframe"], hold["dmrs"])), None)
    if dmrs is None:
        raise scen.CaseError(f"hold_transfer: no DMRS symbol {hold['dmrs']} in subframe {hold['subframe']}")
    if not is_dmrs(records[dmrs]):
        raise scen.CaseError(f"hold_transfer: symbol {hold['dmrs']} is no DMRS symbol in its subframe's mode")
    numbers = [t for _, t in loop_model.round_targets(hold["dmrs"], records[dmrs].get("extended", False),
                                                      records[dmrs].get("next_extended", False))]
    count = len(numbers)
    targets = list(range(dmrs + 3, dmrs + 3 + count))
    if targets[-1] >= len(records) or any(records[i]["span"] != records[dmrs]["span"]
                                          or records[i]["symbol"] != number
                                          for i, number in zip(targets, numbers)):
        raise scen.CaseError("hold_transfer: the held round is not followed by the symbols of its entries")
    # the placement as the testbench makes and measures it: offset clocks
    # after the clock before the take-up of s + 3
    last = _take_up_clock(stream, records[targets[0]]) - 1 + hold["offset"]
    arrivals = {i: last - ENTRY_CLOCKS * (count - 1 - k) for k, i in enumerate(targets)}
    # A loop reset clears the expected updates and drops a transfer in
    # flight, which the model does not time, so any reset near the held round
    # is refused, whether placed on an exact clock or not.
    event = stream.clock[records[dmrs]["last_line"]]
    for earliest, latest in reset_clocks:
        if latest >= event - LOOP_GUARD and earliest <= last + LOOP_GUARD:
            raise Ambiguous(f"hold_transfer: a loop reset at clock {earliest:.0f} to {latest:.0f} lies within "
                            f"{LOOP_GUARD} clocks of the held round of DMRS symbol {hold['dmrs']} of subframe "
                            f"{hold['subframe']} (E(s) at clock {event:.0f}, last entry at {last:.0f}), where the "
                            "model does not decide the late flags")
    for i in targets[1:]:
        if not in_force(arrivals[i], _take_up_clock(stream, records[i])):
            raise Ambiguous(f"hold_transfer: the entry of symbol {records[i]['symbol']} reaches the NCO units "
                            "after its take-up, and the model keeps back only the entry of s + 3")
    return dmrs, arrivals


def _loop_reset_clocks(stream, reception, program):
    """Local clock of every clearing reset and radio loss (earliest and latest)."""
    clocks = []
    for access in program:
        if access.kind == "RESET" and access.data in host.CLEARING_RESETS:
            clock = stream.clock[access.sample]
            clocks.append((clock, clock))
    for outage in reception.outages:
        if outage["kind"] != "reset":
            loss = _loss_clock(stream, outage)
            clocks.append((loss + LOSS_OFFSETS[0], loss + LOSS_OFFSETS[1]))
    return clocks


@dataclasses.dataclass
class LoopResetPoint:
    """Where one loop reset meets the records.

    lock is the first record whose header shows the flags cleared, engine the
    first record whose round (or symbol) the engine meets in the reset state,
    entries the range of records from which the take-ups may read zero (the
    model zeroes at the last and refuses the case if the entries in between
    are not zero already), and cut the DMRS record whose round the reset may
    cut, if any.
    """
    lock: int
    engine: int
    entries: tuple
    cut: int = None


def _placed_anchor(stream, records, placed):
    index = next((i for i, r in enumerate(records)
                  if (r["subframe_index"], r["symbol"]) == (placed.subframe, placed.symbol)), None)
    if index is None:
        raise scen.CaseError(f"no symbol {placed.symbol} in subframe {placed.subframe} for a placed loop reset")
    if placed.anchor == "mailbox" and not is_dmrs(records[index]):
        raise scen.CaseError("a placed loop reset at a mailbox names a DMRS symbol")
    return index


def _placed_position(stream, record, placed):
    """Earliest and latest clock of a placed reset in the model's timing."""
    if placed.anchor == "event":
        clock = stream.clock[record["last_line"]]
        return clock + placed.offset, clock + placed.offset
    if placed.anchor == "take_up":
        clock = _take_up_clock(stream, record)
        return clock + placed.offset, clock + placed.offset
    event = stream.clock[record["last_line"]]
    earliest, latest = mailbox_range(record)
    return event + earliest + placed.offset, event + latest + placed.offset


def _before(position, clock, lead, guard, what, clock_latest=None):
    """True when a reset at position acts before the event at clock, refused within guard.

    An event known only to lie from clock to clock_latest is met by any reset
    in that range as well.
    """
    earliest, latest = position
    if latest <= clock - lead - guard:
        return True
    if earliest > (clock if clock_latest is None else clock_latest) - lead + guard:
        return False
    raise receiver.Ambiguous(f"loop reset at clock {earliest:.0f} to {latest:.0f} meets {what}")


def loop_reset_positions(stream, records, program, placed=()):
    """Earliest and latest clock, anchor record and entry of every host loop reset and placed loop reset.

    A host reset acts WRITE_EFFECT_CLOCKS after its frame starts, and its
    anchor and entry are None.
    """
    resets = []
    for access in program:
        if access.kind == "RESET" and access.data == "loop":
            clock = stream.clock[access.sample] + host.WRITE_EFFECT_CLOCKS
            resets.append(((clock, clock), None, None))
    for item in placed:
        index = _placed_anchor(stream, records, item)
        resets.append((_placed_position(stream, records[index], item), index, item))
    return resets


def loop_reset_points(stream, records, program, placed=()):
    """Where each host loop reset and each placed loop reset takes effect.

    A host reset acts WRITE_EFFECT_CLOCKS after its frame starts, a clock the
    model knows to LOOP_GUARD, and a placed reset on an exact clock from its
    anchor. Against every event, E(t) for the lock flags, the take-up for the
    entries and the first mailbox arrival for a DMRS round, the rule of the
    LEAD constants decides, and a reset whose side of an event the model does
    not know is refused. The anchor of a placed reset is decided by its
    offset alone.
    """
    points = []
    for position, anchor, item in loop_reset_positions(stream, records, program, placed):
        def decide(i, kind, clock, lead, guard, what):
            if anchor == i and item.anchor == kind:
                return item.offset <= -lead
            return _before(position, clock, lead, guard, what)

        lock = engine = len(records)
        first_entry = last_entry = len(records)
        cut = None
        for i, record in enumerate(records):
            name = f"symbol {record['symbol']} of subframe {record['subframe']}"
            event = stream.clock[record["last_line"]]
            if decide(i, "event", event, LOCK_CLEAR_LEAD, LOOP_GUARD, f"E(s) of {name}"):
                lock = min(lock, i)
            if is_dmrs(record):
                earliest, latest = mailbox_range(record)
                if anchor == i and item.anchor == "mailbox":
                    first = item.offset <= -ROUND_RESET_LEAD
                else:
                    first = _before(position, event + earliest, ROUND_RESET_LEAD, LOOP_GUARD,
                                    f"the first mailbox of {name}", event + latest)
                if first:
                    engine = min(engine, i)
                elif position[0] < event + loop_busy(record) + LOOP_GUARD:
                    cut = i
            elif decide(i, "event", event, LOCK_CLEAR_LEAD, LOOP_GUARD, f"E(s) of {name}"):
                engine = min(engine, i)

            # A placed reset at a mailbox may come before or after the take-up
            # of s + 2, which the model cannot tell, so both are kept.
            take_up = _take_up_clock(stream, record)
            if anchor is not None and item.anchor == "mailbox" and anchor < i and \
                    position[0] - LOOP_GUARD <= take_up - ENTRY_CLEAR_LEAD <= position[1] + LOOP_GUARD:
                first_entry = min(first_entry, i)
                continue
            if decide(i, "take_up", take_up, ENTRY_CLEAR_LEAD, LOOP_GUARD, f"the take-up of {name}"):
                first_entry = min(first_entry, i)
                last_entry = min(last_entry, i)
        points.append(LoopResetPoint(lock, engine, (first_entry, last_entry), cut))
    return points


# A fall of radio_ok voids the symbol whose push has not ended. The model
# takes the end of the push from the nominal stream and refuses a loss within
# PUSH_GUARD clocks of it.
PUSH_GUARD = 64


def push_end(stream, record):
    """Clock of the sample that ends the push of a DMRS record, when the next symbol comes on time."""
    layout = receiver.frame(record.get("extended", False))
    flush = FLUSH_WORDS if record.get("extended") else 0
    samples = -(-(PUSH_WORDS - flush) // 4)
    cp = int(layout.cp[record["symbol"] + 1])
    return stream.clock[record["last_line"]] + receiver.LOCAL_CLOCKS_PER_SAMPLE * (cp + samples)


def voided_rounds(stream, records, reception, program, placed=()):
    """DMRS records that a radio loss voids, each with the record whose body pushes its bins out.

    The symbol's bin_done comes with bin_done_ok = 0 once the first body
    after the relock has pushed it out, and the loop engine, reset by the
    loss, runs a round without a measurement on it. The pusher is None where
    a clearing reset empties the FFT first or no whole body follows, and the
    symbol then gets no round at all. A case is refused where the loss lies
    near the end of the push, where the body after the relock is cut short,
    or where another reset may meet the late round.
    """
    outages = reception.outages
    voided = {}
    for i, record in enumerate(records):
        span = record["span"]
        last = i + 1 == len(records) or records[i + 1]["span"] != span
        if not (is_dmrs(record) and last and span < len(outages) and outages[span]["kind"] != "reset"):
            continue
        loss = _loss_clock(stream, outages[span])
        end = push_end(stream, record)
        if loss + LOSS_OFFSETS[1] >= end - PUSH_GUARD:
            if loss + LOSS_OFFSETS[0] <= end + PUSH_GUARD:
                raise Ambiguous(f"a radio loss at clock {loss:.0f} lies within {PUSH_GUARD} clocks of the end of "
                                f"the push of symbol {record['symbol']} of subframe {record['subframe']}")
            continue
        pusher = i + 1 if i + 1 < len(records) and records[i + 1]["span"] == span + 1 else None
        if pusher is None and span + 1 < len(outages) and outages[span + 1]["kind"] != "reset":
            raise Ambiguous(f"the radio is lost again before a whole body pushes out the voided symbol "
                            f"{record['symbol']} of subframe {record['subframe']}")
        voided[i] = pusher

    # the late round against every other reset
    clocks = _loop_reset_clocks(stream, reception, program)
    clocks += [position for position, _, _ in loop_reset_positions(stream, records, program, placed)]
    for i, pusher in voided.items():
        record = records[i]
        loss = _loss_clock(stream, outages[record["span"]])
        begin = stream.clock[record["last_line"]] - LOOP_GUARD
        end = loss + LOSS_OFFSETS[1] + LOOP_GUARD
        if pusher is not None:
            end = stream.clock[records[pusher]["last_line"]] + MAILBOX_LATEST - 8834 + LOOP_GUARD
        for earliest, latest in clocks:
            if loss + LOSS_OFFSETS[0] <= earliest and latest <= loss + LOSS_OFFSETS[1]:
                continue
            if latest >= begin and earliest <= end:
                raise Ambiguous(f"a loop reset at clock {earliest:.0f} to {latest:.0f} meets the voided DMRS "
                                f"symbol {record['symbol']} of subframe {record['subframe']} or its late round")
    return voided


def cut_rounds(stream, records, reception, program, voided=()):
    """Indices of the DMRS records whose round a radio loss or a clearing reset may cut.

    Such a reset is refused where it may meet the mailbox, and the host loop
    resets are left to loop_reset_points. A voided record has no round there.
    """
    resets = _loop_reset_clocks(stream, reception, program)
    cut = set()
    for i, record in enumerate(records):
        if not is_dmrs(record) or i in voided:
            continue
        event = stream.clock[record["last_line"]]
        for earliest, latest in resets:
            if latest < event - LOOP_GUARD or earliest > event + loop_busy(record) + LOOP_GUARD:
                continue
            if earliest <= event + mailbox_range(record)[1] + LOOP_GUARD:
                raise Ambiguous(f"a loop reset at clock {earliest:.0f} to {latest:.0f} meets the mailbox of "
                                f"symbol {record['symbol']} of subframe {record['subframe']}")
            cut.add(i)
    return cut


def run(scenario, loop=None, cleanup=None, receive_window=True):
    """Run the scenario and return the link symbols in order.

    With a host schedule the NCO entries come from the case's true offsets and
    rates. With a loop schedule, loop is an object with symbol(tag, allocation,
    bins_real, bins_imag, entries) returning schedule writes, lock_flags(tag)
    and reset(). The cleanup is always dfcmodel.fixed.cleanup.clean. A study
    may pass another callable with the same arguments as cleanup, and turn the
    receive window off, to measure the chain without them, and the notes then
    say so.
    """
    case = scenario.case
    notes = []

    if "cleanup" in case.options:
        raise scen.CaseError("the inter-carrier cleanup is part of the datapath, and a case cannot set it")
    if cleanup is None:
        cleanup = cleanup_model.clean
        notes.append("cleanup: model")
    else:
        notes.append("cleanup: replaced by the caller")
    if not receive_window:
        notes.append("receive window: off")

    table, stream, program = prepare(scenario)
    if case.schedule == "loop":
        if loop is None:
            module = _load("loop")
            if module is None or not hasattr(module, "LoopEngine"):
                raise RuntimeError("case asks for the loop schedule but dfcmodel.fixed.loop has no LoopEngine")
            loop = module.LoopEngine(case)
        notes.append("schedule: loop engine")
        table = None
    else:
        notes.append("schedule: host")

    resets = resets_of(program)
    reception = receiver.receive(stream, [line for line, domain in resets if domain in host.CLEARING_RESETS],
                                 mode_control(case, stream, program))
    records = reception.records
    _subframe_indices(stream, records)
    allocation_log = []
    tags, accepted, refused = allocation_tags(stream, reception, program, allocation_log)
    offsets = untracked_offsets(stream, records, program)
    slots = link_slots(stream, reception, resets)
    loop_resets = loop_reset_points(stream, records, program, case.loop_resets) if loop is not None else []
    lock_clears = {p.lock for p in loop_resets if p.lock <= p.engine}
    round_resets = {p.engine: p.lock for p in loop_resets if p.engine < p.lock}
    kept_locks = {}
    entry_clears = {p.entries[1] for p in loop_resets}
    entry_open = {i: p for p in loop_resets for i in range(*p.entries)}
    voided = voided_rounds(stream, records, reception, program, case.loop_resets) if loop is not None else {}
    pushed_out = {pusher: index for index, pusher in voided.items() if pusher is not None}
    voided_inputs = {}
    cut = cut_rounds(stream, records, reception, program, voided) if loop is not None else set()
    cut |= {p.cut for p in loop_resets if p.cut is not None}
    held, arrivals = None, {}
    if case.hold is not None:
        if loop is None:
            raise scen.CaseError("hold_transfer needs the loop schedule")
        reset_clocks = _loop_reset_clocks(stream, reception, program) + \
            [position for position, _, _ in loop_reset_positions(stream, records, program, case.loop_resets)]
        held, arrivals = held_transfer(stream, records, case.hold, reset_clocks)
    late = {}
    kept_back = None
    cleared = max((line for line, domain in resets if domain in host.CLEARING_RESETS), default=-1)
    framing_errors = sum(line > cleared for line in reception.errors)

    # datapath, symbol by symbol with the loop and a subframe at a time without it
    live = np.zeros((PATHS, SYMBOLS, 3), dtype=np.int64)
    updates = []
    chunk = SYMBOLS if table is not None else 1
    computed = {}
    for start in range(0, len(records), chunk):
        group = records[start:start + chunk]
        entries = np.zeros((len(group), PATHS, 3), dtype=np.int64)
        for i, record in enumerate(group):
            if table is not None:
                index = min(record["subframe_index"], table.shape[0] - 1)
                entries[i, :schedule.TRACKED_PATHS] = table[index, :, record["symbol"]]
            else:
                # A loop reset clears the loop's NCO entries, so a round that it cuts leaves none.
                # Every record of a new span is taken up after the reset that began it.
                new_span = start and record["span"] != records[start - 1]["span"]
                if new_span or start in lock_clears:
                    loop.reset()
                if new_span or start in entry_clears:
                    live[:schedule.TRACKED_PATHS] = 0
                if start in entry_open and live[:schedule.TRACKED_PATHS, record["symbol"]].any():
                    raise Ambiguous(f"a loop reset placed at a mailbox may come before or after the take-up of "
                                    f"symbol {record['symbol']} of subframe {record['subframe']}, whose entries "
                                    "are not zero")
                entries[i] = live[:, record["symbol"]]
                # A symbol is late when the last entry of its round reaches the
                # NCO units after the deadline of its own take-up. A held entry
                # that misses its take-up leaves the one written before it.
                if start + i in arrivals:
                    take_up = _take_up_clock(stream, record)
                    late[start + i] = not in_force(max(arrivals.values()), take_up)
                    if not in_force(arrivals[start + i], take_up):
                        entries[i, HOLD_USER] = kept_back[0]
        bins_real, bins_imag = _datapath(group, entries, stream.samples if receive_window else None)

        for i, record in enumerate(group):
            slot, stale, allocation = tags[start + i]
            tag = {"subframe": record["subframe"], "symbol": record["symbol"], "slot": slot, "stale": stale,
                   "subframe_index": record["subframe_index"], "extended": record["extended"],
                   "next_extended": record["next_extended"]}
            lock = 0
            if loop is not None:
                lock = kept_locks.pop(start + i, None)
                if lock is None:
                    lock = loop.lock_flags(tag)
                if start + i in arrivals and not in_force(arrivals[start + i], _take_up_clock(stream, record)):
                    lock = (lock & ~(1 << HOLD_USER)) | kept_back[1]

                # A reset between E(s) and the round of s leaves the headers up to its own clock alone.
                if start + i in round_resets:
                    kept_locks = {j: loop.lock_flags({"symbol": records[j]["symbol"]})
                                  for j in range(start + i + 1, round_resets[start + i])}
                    loop.reset()
                if start + i == held:
                    first = record["symbol"] + 3
                    kept_back = (live[HOLD_USER, first].copy(), loop.lock_flags({**tag, "symbol": first})
                                 & 1 << HOLD_USER)
                inputs = (tag, allocation, bins_real[i], bins_imag[i], entries[i])
                if start + i in voided:
                    rounds = []
                    voided_inputs[start + i] = inputs
                else:
                    rounds = [(record, loop.symbol(*inputs))]

                # A voided DMRS symbol leaves the FFT during the first body after the relock.
                if start + i in pushed_out:
                    index = pushed_out[start + i]
                    rounds.append((records[index], loop.symbol(*voided_inputs.pop(index), complete=False)))
                for source, writes in rounds:
                    for path, symbol, entry in writes:
                        if path < schedule.TRACKED_PATHS:
                            live[path, symbol] = entry
                            updates.append((source["subframe"], source["symbol"], source["subframe_index"], path,
                                            symbol, entry, start + i in cut and source is record))
            cleaned_real, cleaned_imag = cleanup(tag, allocation, bins_real[i], bins_imag[i], entries[i],
                                                 offsets[start + i])
            owner = mapper.owners([t["tracked"] for t in allocation], [t["first_prb"] for t in allocation],
                                  [t["prb_count"] for t in allocation])
            words = mapper.re_words(*mapper.select(cleaned_real, cleaned_imag, owner))
            computed[start + i] = (slot, stale, lock, late.get(start + i, False), words, entries[i], allocation,
                                   offsets[start + i])

    # link symbols in slot order
    zero = np.zeros(link.RE_WORDS, dtype=np.uint32)
    symbols = []
    for kind, symbol, subframe, valid, index, extended in slots:
        if kind == "flywheel":
            symbols.append(LinkSymbol(kind, subframe, symbol, False,
                                      link.header_words(subframe, symbol, False, extended=extended), zero,
                                      extended=extended))
            continue
        record = records[index]
        slot, stale, lock, late_flag, words, entries, allocation, offset = computed[index]
        header = link.header_words(subframe, symbol, True, stale, late_flag, lock, extended) if valid else \
            link.header_words(subframe, symbol, False, extended=extended)
        symbols.append(LinkSymbol(kind, subframe, symbol, valid, header, words if valid else zero,
                                  record["last_line"], record["subframe_index"], slot, stale, lock, late_flag,
                                  entries, allocation, offset, extended))
    return Result(scenario, stream, program, symbols, tags, reception.outages, accepted, refused, framing_errors,
                  notes, resets, updates, [(r["subframe"], r["symbol"]) for r in records],
                  late_schedules(stream, records, late, cleared),
                  {"reception": reception, "allocation": allocation_log,
                   "late_take_ups": [_take_up_clock(stream, records[i]) for i in sorted(late) if late[i]]})
