"""End-to-end run of a scenario through the fixed-point datapath."""

import dataclasses
import importlib

import numpy as np

from . import host
from . import scenario as scen
from .fixed import fft, link, mapper, nco, receiver, schedule
from .fixed.receiver import Ambiguous, SUBFRAMES, SYMBOLS

PATHS = 6
SLOTS = 4

# nominal local clocks from a sample line to its event at the link, and the
# spread that the model allows for the FIFO crossing and loss detection
EVENT_SPREAD = 64
JITTER = 8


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
    entries: np.ndarray = None
    allocation: list = None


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

    @property
    def lead_in(self):
        return int(np.sum(self.stream.source < 0))

    def case_symbols(self):
        """Link symbols up to the last radio symbol of the case's own subframes."""
        last = max((i for i, s in enumerate(self.symbols)
                    if s.kind == "radio" and s.subframe_index is not None
                    and s.subframe_index < self.scenario.case.subframes), default=-1)
        return self.symbols[:last + 1]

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
    return schedule.host_schedule(paths, case.subframes + 1)


def prepare(scenario):
    """Radio stream and placed host program of a scenario."""
    case = scenario.case
    table = host_table(scenario)
    setup = host.setup(case, table)
    lead = host.lead_in(case, setup)
    events = [(e.sample, e.kind, e.value) for e in case.events if e.kind in ("stop", "bad", "ppm")]
    stream = receiver.build_stream(scenario.samples, scenario.marks, lead, events)
    program = host.place(setup + host.program(case, table, stream), host.SETUP_START)
    return table, stream, program


def allocation_tags(case, stream, records, program):
    """Slot, stale flag and table of every record, from commits and boundaries in clock order.

    A commit is accepted when it names the subframe after the last boundary
    seen, or any subframe before the first boundary. A boundary takes the
    pending bank only if it was committed for that subframe, and clears it in
    every case.
    """
    items = []
    for access in program:
        if access.kind == "W" and access.address == host.COMMIT:
            clock = stream.clock[access.sample] + host.WRITE_EFFECT_CLOCKS
            items.append((clock, 0, access))
    boundaries = [r for r in records if r["symbol"] == 0]
    for record in boundaries:
        items.append((stream.clock[record["first_line"]], 1, record))
    items.sort(key=lambda item: item[0])

    for (first, _, _), (second, _, _) in zip(items, items[1:]):
        if second - first < 2 * EVENT_SPREAD:
            raise Ambiguous(f"a commit and a subframe boundary are {second - first:.0f} clocks apart")

    slot, table, stale = 0, scen.empty_allocation(), True
    current = pending = None
    accepted = refused = 0
    in_force = {}
    for _, kind, item in items:
        if kind == 0:
            if item.data <= 9 and (current is None or item.data == (current + 1) % SUBFRAMES):
                pending = (item.data, scen.register_allocation(case, item.subframe_index))
                accepted += 1
            else:
                refused += 1
            continue
        if pending is not None and pending[0] == item["subframe"]:
            slot, table, stale = (slot + 1) % SLOTS, pending[1], False
        else:
            stale = True
        pending = None
        current = item["subframe"]
        in_force[item["first_line"]] = (slot, stale, table)

    tags = []
    state = (0, True, scen.empty_allocation())
    for record in records:
        state = in_force.get(record["first_line"], state)
        tags.append(state)
    return tags, accepted, refused


def _datapath(records, entries):
    """Used bins (n, 6, 2, 1200) of n symbols, entries (n, 6, 3) per symbol and path."""
    count = len(records)
    index = schedule.phase_indices_closed(entries)[:, :, None, :]
    real = np.stack([r["real"] for r in records])[:, None]
    imag = np.stack([r["imag"] for r in records])[:, None]
    y_real, y_imag = nco.derotate(real, imag, index)
    bins_real, bins_imag = fft.fft2048(y_real.reshape(-1, fft.N), y_imag.reshape(-1, fft.N))
    shape = (count, PATHS, 2, mapper.USED)
    return (bins_real[:, scen.BIN_OF_SUBCARRIER].reshape(shape),
            bins_imag[:, scen.BIN_OF_SUBCARRIER].reshape(shape))


def _subframe_indices(stream, records):
    for record in records:
        sample = stream.source[record["first_line"]]
        record["subframe_index"] = int(sample // receiver.SUBFRAME_SAMPLES)


def _radio_ok(stream, outages, detect, spread):
    changes = []
    for outage in outages:
        line = outage["line"]
        lost = stream.clock[line - 1] + receiver.LOCAL_CLOCKS_PER_SAMPLE
        changes.append((lost + detect - spread, 0))
        if outage["relock"] is not None:
            changes.append((stream.clock[outage["relock"]], 1))
    return link.RadioOk(changes)


def _slots(stream, records, outages, detect, spread, jitter):
    events = []
    for index, record in enumerate(records):
        following = records[index + 1] if index + 1 < len(records) else None
        complete = following is not None and following["span"] == record["span"]
        shift = jitter if record["span"] else 0
        events.append({"clock": stream.clock[record["last_line"]] + shift, "symbol": record["symbol"],
                       "subframe": record["subframe"], "complete": complete, "index": index})
    end = stream.clock[-1] + receiver.LOCAL_CLOCKS_PER_SAMPLE
    slots = link.schedule_slots(events, _radio_ok(stream, outages, detect, spread), end)
    return [(s["kind"], s["symbol"], s["subframe"], s["valid"],
             s["event"]["index"] if s["event"] else None) for s in slots]


def link_slots(stream, records, outages):
    """Slots at nominal timing, refused when the edges of the allowed timing give other slots."""
    for outage in outages:
        for record in records:
            if 0 < outage["line"] - record["last_line"] <= receiver.CAPTURE_GUARD_SAMPLES:
                raise Ambiguous(f"symbol body ends {outage['line'] - record['last_line']} sample times "
                                f"before the radio is lost at line {outage['line']}")
    low, high = receiver.LOSS_DETECT_CLOCKS
    nominal = _slots(stream, records, outages, low, 0, 0)
    for detect, spread, jitter in ((high, 0, 0), (low, EVENT_SPREAD, 0), (high, EVENT_SPREAD, JITTER),
                                   (low, 0, -JITTER)):
        if _slots(stream, records, outages, detect, spread, jitter) != nominal:
            raise Ambiguous("the link's slots depend on where loss detection and relock fall")
    return nominal


def run(scenario, loop=None, cleanup=None):
    """Run the scenario and return the link symbols in order.

    With a host schedule the NCO entries come from the case's true offsets and
    rates. With a loop schedule, loop is an object with symbol(tag, allocation,
    bins_real, bins_imag, entries) returning schedule writes, lock_flags(tag)
    and reset(). cleanup is a callable (tag, allocation, bins_real,
    bins_imag) returning cleaned bins, the identity when absent.
    """
    case = scenario.case
    notes = []
    if any(e.kind == "reset" for e in case.events) or any("reset" in entry for entry in case.host):
        raise NotImplementedError("per-domain resets are not modelled yet")

    if cleanup is None:
        module = _load("cleanup")
        if module is not None and hasattr(module, "apply"):
            cleanup = module.apply
    notes.append("cleanup: model" if cleanup is not None else "cleanup: identity")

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

    records, outages, framing_errors = receiver.receive(stream)
    _subframe_indices(stream, records)
    tags, accepted, refused = allocation_tags(case, stream, records, program)
    slots = link_slots(stream, records, outages)

    # datapath, symbol by symbol with the loop and a subframe at a time without it
    live = np.zeros((PATHS, SYMBOLS, 3), dtype=np.int64)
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
                if start and record["span"] != records[start - 1]["span"]:
                    loop.reset()
                    live[:] = 0
                entries[i] = live[:, record["symbol"]]
        bins_real, bins_imag = _datapath(group, entries)

        for i, record in enumerate(group):
            slot, stale, allocation = tags[start + i]
            tag = {"subframe": record["subframe"], "symbol": record["symbol"], "slot": slot, "stale": stale,
                   "subframe_index": record["subframe_index"]}
            cleaned_real, cleaned_imag = bins_real[i], bins_imag[i]
            lock = 0
            if loop is not None:
                lock = loop.lock_flags(tag)
                for path, symbol, entry in loop.symbol(tag, allocation, bins_real[i], bins_imag[i], entries[i]):
                    if path < schedule.TRACKED_PATHS:
                        live[path, symbol] = entry
            if cleanup is not None:
                cleaned_real, cleaned_imag = cleanup(tag, allocation, cleaned_real, cleaned_imag)
            owner = mapper.owners([t["tracked"] for t in allocation], [t["first_prb"] for t in allocation],
                                  [t["prb_count"] for t in allocation])
            words = mapper.re_words(*mapper.select(cleaned_real, cleaned_imag, owner))
            computed[start + i] = (slot, stale, lock, words, entries[i], allocation)

    # link symbols in slot order
    zero = np.zeros(link.RE_WORDS, dtype=np.uint32)
    symbols = []
    for kind, symbol, subframe, valid, index in slots:
        if kind == "flywheel":
            symbols.append(LinkSymbol(kind, subframe, symbol, False, link.header_words(subframe, symbol, False),
                                      zero))
            continue
        record = records[index]
        slot, stale, lock, words, entries, allocation = computed[index]
        header = link.header_words(subframe, symbol, True, stale, False, lock) if valid else \
            link.header_words(subframe, symbol, False)
        symbols.append(LinkSymbol(kind, subframe, symbol, valid, header, words if valid else zero,
                                  record["last_line"], record["subframe_index"], slot, stale, lock, entries,
                                  allocation))
    return Result(scenario, stream, program, symbols, tags, outages, accepted, refused, framing_errors, notes)
