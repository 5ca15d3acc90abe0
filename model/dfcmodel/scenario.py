"""LTE 20 MHz uplink scenarios: SC-FDMA users with DMRS, Doppler, channel and noise."""

import dataclasses
import math

import numpy as np
import yaml

from .fixed.receiver import (BODY, BODY_START, CP, DMRS_SYMBOLS, MARK_NONE, MARK_RADIO_FRAME,
                             MARK_SUBFRAME, PLACED_MODE_LIMIT, SAMPLE_RATE, SUBFRAME_SAMPLES, SUBFRAMES,
                             SYMBOLS, SYMBOL_START, frame)

SUBCARRIER_SPACING = 15e3
USED = 1200
PRBS = 100
PATHS = 6
TRACKED_PATHS = 5
UNTRACKED_PATH = 5
NOMINAL_RMS = 4096
NOMINAL_RE_POWER = 2 * NOMINAL_RMS ** 2 / USED
MAX_TIMING_US = 0.5
RESET_DOMAINS = ("external", "local", "loop", "spi")

# three extra symbols are sent after the last subframe so that the FFT pushes
# out symbol 13 and the link finishes sending it (7,680 samples when the
# subframe after the case runs extended CP)
TAIL_SAMPLES = int(SYMBOL_START[3])
TAIL_SYMBOLS = 3

# A CONTROL write over SPI reaches the local domain 240 local clocks (60
# sample times) after its frame starts, as in the host program.
WRITE_EFFECT_SAMPLES = 60

SUBCARRIER_HZ = (np.arange(USED) - USED // 2 + 0.5) * SUBCARRIER_SPACING
BIN_OF_SUBCARRIER = (np.arange(USED) - USED // 2) % BODY


class CaseError(ValueError):
    pass


# DMRS sequences

def is_prime(value):
    if value < 2:
        return False
    return all(value % d for d in range(2, int(math.isqrt(value)) + 1))


def zc_length(subcarriers):
    length = subcarriers - 1
    while not is_prime(length):
        length -= 1
    return length


def zc_root(length, group, number):
    # q from u and v with integer arithmetic, so floor() never lands on a rounding edge
    q = (2 * length * (group + 1) + 31) // 62
    if number:
        q += -1 if ((2 * length * (group + 1)) // 31) % 2 else 1
    return q


def base_sequence(prb_count, group, number, phases=None):
    subcarriers = 12 * prb_count
    if prb_count >= 3:
        length = zc_length(subcarriers)
        q = zc_root(length, group, number)
        m = np.arange(length, dtype=np.int64)
        zc = np.exp(-1j * np.pi * ((q * m * (m + 1)) % (2 * length)) / length)
        return zc[np.arange(subcarriers) % length]
    if phases is None or len(phases) != subcarriers:
        raise CaseError(f"{prb_count} PRB allocation needs {subcarriers} base sequence phase codes")
    codes = np.asarray(phases, dtype=np.int64)
    if np.any((codes < 0) | (codes > 3)):
        raise CaseError("phase codes are 0 to 3")
    return np.exp(1j * (2 * codes - 3) * np.pi / 4)


def dmrs_sequence(prb_count, group, number, shift, phases=None):
    n = np.arange(12 * prb_count)
    return base_sequence(prb_count, group, number, phases) * np.exp(1j * 2 * np.pi * shift * n / 12)


# case description

@dataclasses.dataclass
class Dmrs:
    group: int
    number: int = 0
    shift: int = 0
    phases: list = None


@dataclasses.dataclass
class Allocation:
    first_prb: int
    prb_count: int
    dmrs: tuple
    new: bool = False


@dataclasses.dataclass
class User:
    name: str
    path: int
    doppler_hz: float
    rate_hz_per_s: float
    timing_us: float
    power_db: float
    modulation: str
    channel: dict
    allocations: list

    @property
    def tracked(self):
        return self.path < TRACKED_PATHS


@dataclasses.dataclass
class Event:
    sample: int
    kind: str
    value: object
    drop: int = None


@dataclasses.dataclass
class Case:
    name: str
    seed: int
    subframes: int
    first_subframe: int
    snr_db: object
    schedule: str
    untracked_offset_hz: int
    users: list
    events: list
    late_commits: list
    host: list
    options: dict
    numbers: list = dataclasses.field(default_factory=list)
    markers: list = dataclasses.field(default_factory=list)
    loop_resets: list = dataclasses.field(default_factory=list)
    hold: dict = None
    extended_cp: bool = False
    mode_changes: list = dataclasses.field(default_factory=list)
    irq: dict = dataclasses.field(default_factory=dict)

    @property
    def modes(self):
        """Prefix mode (True for extended CP) of every case subframe and of the tail subframe after them."""
        return subframe_modes(self)


@dataclasses.dataclass
class ModeChange:
    """A write of CONTROL.EXTENDED_CP.

    Either the host writes it over SPI in a frame that starts at scenario
    sample ``sample``, or a testbench places it so that it reaches the local
    domain ``offset`` clocks from the cutoff (body sample 0 of symbol 0) of
    case subframe ``subframe``.
    """
    extended: bool
    sample: int = None
    subframe: int = None
    offset: int = None
    at: object = None

    @property
    def placed(self):
        return self.subframe is not None


def cutoff_sample(index, extended):
    """Scenario sample of body sample 0 of symbol 0 of a case subframe."""
    return index * SUBFRAME_SAMPLES + int(frame(extended).body_start[0])


def subframe_modes(case):
    """Prefix mode of case subframes 0 to case.subframes (the tail) from extended_cp and the mode changes.

    Subframe 0 runs the case's initial mode. At each cutoff the mode of the
    next subframe is CONTROL.EXTENDED_CP as it stood just before: an SPI write
    counts WRITE_EFFECT_SAMPLES after its frame starts, and a placed write
    before the cutoff of its subframe when its offset is negative.
    """
    modes = [bool(case.extended_cp)] * (case.subframes + 1)
    for index in range(case.subframes):
        cutoff = cutoff_sample(index, modes[index])
        value, last = bool(case.extended_cp), -np.inf
        for change in case.mode_changes:
            if change.placed:
                if change.subframe > index or (change.subframe == index and change.offset >= 0):
                    continue
                when = cutoff_sample(change.subframe, modes[change.subframe]) + change.offset / 4
            else:
                if change.sample is None:
                    continue
                when = change.sample + WRITE_EFFECT_SAMPLES
                if when >= cutoff:
                    continue
            if when >= last:
                value, last = bool(change.extended), when
        modes[index + 1] = value
    return modes


@dataclasses.dataclass
class PlacedReset:
    """CONTROL.LOOP_RESET in effect offset clocks from an anchor of one symbol, placed by the testbench."""
    anchor: str
    subframe: int
    symbol: int
    offset: int


PLACED_ANCHORS = ("event", "take_up", "mailbox")
PLACED_LIMIT = 4


def _placed_reset(entry, subframes, modes=None):
    if set(entry) != {"anchor", "subframe", "symbol", "offset"} or entry["anchor"] not in PLACED_ANCHORS:
        raise CaseError(f"a placed loop reset has anchor ({', '.join(PLACED_ANCHORS)}), subframe, symbol and "
                        f"offset: {entry}")
    placed = PlacedReset(str(entry["anchor"]), int(entry["subframe"]), int(entry["symbol"]), int(entry["offset"]))
    if not 0 <= placed.subframe < subframes:
        raise CaseError(f"a placed loop reset names a symbol of the case: {entry}")
    layout = frame(bool(modes[placed.subframe]) if modes is not None else False)
    if not 0 <= placed.symbol < layout.symbols:
        raise CaseError(f"a placed loop reset names a symbol of the case: {entry}")
    if placed.anchor == "mailbox" and placed.symbol not in layout.dmrs:
        raise CaseError(f"a placed loop reset at a mailbox names DMRS symbol {layout.dmrs[0]} or "
                        f"{layout.dmrs[1]}: {entry}")
    return placed


def _default_dmrs(user_index, prb_count, seed):
    codes = None
    if prb_count <= 2:
        codes = [int(c) for c in _rng(seed, user_index, 2).integers(0, 4, 12 * prb_count)]
    return {"group": (7 * user_index) % 30, "shift": user_index % 12, "phases": codes}


def _dmrs_pair(entry, prb_count):
    slots = entry if isinstance(entry, list) else [entry, entry]
    if len(slots) != 2:
        raise CaseError("DMRS descriptor is one entry or one per slot")
    pair = []
    for slot in slots:
        dmrs = Dmrs(group=int(slot.get("group", 0)), number=int(slot.get("number", 0)),
                    shift=int(slot.get("shift", 0)), phases=slot.get("phases"))
        if not 0 <= dmrs.group < 30 or dmrs.number not in (0, 1) or not 0 <= dmrs.shift < 12:
            raise CaseError(f"DMRS descriptor out of range: {slot}")
        if dmrs.number and prb_count < 6:
            raise CaseError("base sequence number 1 needs 6 PRBs or more")
        pair.append(dmrs)
    return tuple(pair)


def _allocations(entry, subframes, user_index, seed):
    items = entry if isinstance(entry, list) else [entry] * subframes
    if len(items) != subframes:
        raise CaseError(f"allocation list has {len(items)} entries for {subframes} subframes")
    result = []
    seen = False
    for item in items:
        if item is None or item.get("prb_count", 0) == 0:
            result.append(None)
            continue
        first, count = int(item["first_prb"]), int(item["prb_count"])
        if first < 0 or count < 1 or first + count > PRBS:
            raise CaseError(f"PRB range {first} + {count} outside the cell")
        new = bool(item.get("new", not seen))
        seen = True
        dmrs = item.get("dmrs") or _default_dmrs(user_index, count, seed)
        result.append(Allocation(first, count, _dmrs_pair(dmrs, count), new))
    return result


def _event_sample(at, modes=None):
    """Scenario sample of an event's at: a sample, or {subframe, symbol, body_sample} in the subframe's mode."""
    if isinstance(at, int):
        return at
    subframe = int(at.get("subframe", 0))
    symbol = int(at.get("symbol", 0))
    offset = int(at.get("body_sample", 0))
    extended = bool(modes[subframe]) if modes is not None and 0 <= subframe < len(modes) else False
    layout = frame(extended)
    if not 0 <= symbol < layout.symbols:
        raise CaseError(f"symbol {symbol} of a subframe with {layout.symbols} symbols: {at}")
    return subframe * SUBFRAME_SAMPLES + int(layout.body_start[symbol]) + offset


def _mode_change(entry, subframes):
    if not isinstance(entry, dict) or "extended" not in entry:
        raise CaseError(f"a mode change has extended and either at or cutoff and offset: {entry}")
    fields = set(entry) - {"extended"}
    extended = bool(entry["extended"])
    if fields == {"at"}:
        return ModeChange(extended, at=entry["at"])
    if fields == {"cutoff", "offset"}:
        index, offset = int(entry["cutoff"]), int(entry["offset"])
        if not 0 <= index < subframes or abs(offset) > PLACED_MODE_LIMIT:
            raise CaseError(f"a placed mode change names a case subframe and an offset of at most "
                            f"{PLACED_MODE_LIMIT} clocks from its cutoff: {entry}")
        return ModeChange(extended, subframe=index, offset=offset)
    raise CaseError(f"a mode change has extended and either at or cutoff and offset: {entry}")


def _resolve_mode_changes(case):
    """Samples of the SPI mode changes, each in the mode of its own subframe."""
    for _ in range(case.subframes + 2):
        modes = case.modes
        changed = False
        for change in case.mode_changes:
            if change.at is None:
                continue
            sample = _event_sample(change.at, modes)
            changed |= sample != change.sample
            change.sample = sample
        if not changed:
            break
    for change in case.mode_changes:
        if not change.placed and not 0 <= change.sample < case.subframes * SUBFRAME_SAMPLES:
            raise CaseError(f"a mode change lies in the case's subframes: {change.at}")


def _number_event(entry, subframes):
    """A marker that carries another group in clock 3 than its subframe number."""
    at = entry["at"]
    if isinstance(at, dict) and set(at) != {"subframe"}:
        raise CaseError(f"a number event is at the marker of a subframe, {{subframe: j}}: {entry}")
    sample = int(at["subframe"]) * SUBFRAME_SAMPLES if isinstance(at, dict) else int(at)
    value = int(entry["number"])
    if len(entry) != 2 or sample % SUBFRAME_SAMPLES or not 0 <= sample < subframes * SUBFRAME_SAMPLES:
        raise CaseError(f"a number event is at the first sample of a case subframe and has no other field: {entry}")
    if not 0 <= value <= 15:
        raise CaseError(f"clock 3 carries 0 to 15: {entry}")
    return Event(sample, "number", value)


def _marker_event(entry, subframes, first_subframe, modes=None):
    """A marker group in clock 2 of a sample time where the count expects another."""
    kind = entry["marker"]
    if set(entry) - {"at", "marker", "number"}:
        raise CaseError(f"a marker event has at, marker and an optional number: {entry}")
    at = entry["at"]
    if kind == "stray":
        sample = _event_sample(at, modes)
        if sample % SUBFRAME_SAMPLES == 0:
            raise CaseError(f"a stray marker is away from the first sample of a subframe: {entry}")
        mark = MARK_SUBFRAME
    elif kind == "wrong_type":
        if isinstance(at, dict) and set(at) != {"subframe"}:
            raise CaseError(f"a wrong_type marker is at the marker of a subframe, {{subframe: j}}: {entry}")
        sample = int(at["subframe"]) * SUBFRAME_SAMPLES if isinstance(at, dict) else int(at)
        if sample % SUBFRAME_SAMPLES:
            raise CaseError(f"a wrong_type marker is at the first sample of a subframe: {entry}")
        number = (first_subframe + sample // SUBFRAME_SAMPLES) % SUBFRAMES
        mark = MARK_SUBFRAME if number == 0 else MARK_RADIO_FRAME
    else:
        raise CaseError(f"marker is stray or wrong_type: {entry}")
    if not 0 <= sample < subframes * SUBFRAME_SAMPLES:
        raise CaseError(f"a marker event lies in the case's subframes: {entry}")

    # keep clock 3 legal for the group, so the fault comes from clock 2 alone
    if mark == MARK_RADIO_FRAME:
        if int(entry.get("number", 0)):
            raise CaseError(f"1001 carries 0000 in clock 3: {entry}")
        value = 0
    else:
        value = int(entry.get("number", 1))
        if not 1 <= value <= 9:
            raise CaseError(f"0110 carries 1 to 9 in clock 3: {entry}")
    return Event(sample, "marker", (mark, value))


def parse_case(text):
    raw = yaml.safe_load(text)
    subframes = int(raw["subframes"])
    users = []
    for index, entry in enumerate(raw.get("users", [])):
        timing = float(entry.get("timing_us", 0.0))
        if abs(timing) > MAX_TIMING_US:
            raise CaseError(f"timing offset {timing} us beyond {MAX_TIMING_US} us")
        modulation = entry.get("modulation", "qpsk").lower()
        if modulation not in ("qpsk", "16qam"):
            raise CaseError(f"modulation {modulation}")
        path = int(entry.get("path", UNTRACKED_PATH))
        if not 0 <= path < PATHS:
            raise CaseError(f"path {path}")
        channel = entry.get("channel", "flat")
        channel = {"type": channel} if isinstance(channel, str) else dict(channel)
        if _is_linear(channel):
            whole_samples(np.asarray(channel.get("delays", [0]), dtype=np.float64) + timing * SAMPLE_RATE * 1e-6)
        users.append(User(name=str(entry.get("name", f"user{index}")), path=path,
                          doppler_hz=float(entry.get("doppler_hz", 0.0)),
                          rate_hz_per_s=float(entry.get("rate_hz_per_s", 0.0)),
                          timing_us=timing, power_db=float(entry.get("power_db", 0.0)),
                          modulation=modulation, channel=channel,
                          allocations=_allocations(entry.get("allocation"), subframes, index,
                                                   int(raw.get("seed", 1)))))
    tracked = [u.path for u in users if u.tracked]
    if len(tracked) != len(set(tracked)):
        raise CaseError("two tracked users on one path")
    events = []
    numbers = []
    markers = []
    # the prefix mode of every subframe first, since the events are placed in it
    modal = Case(name="", seed=0, subframes=subframes, first_subframe=0, snr_db=None, schedule="host",
                 untracked_offset_hz=0, users=[], events=[], late_commits=[], host=[], options={},
                 extended_cp=bool(raw.get("extended_cp", False)),
                 mode_changes=[_mode_change(entry, subframes) for entry in raw.get("mode_changes", [])])
    _resolve_mode_changes(modal)
    modes = modal.modes
    for entry in raw.get("events", []):
        if "reset" in entry:
            raise CaseError("a reset is a host access, and the radio reset comes from a stop or a framing loss")
        if "marker" in entry:
            markers.append(_marker_event(entry, subframes, int(raw.get("first_subframe", 0)), modes))
            continue
        if "number" in entry:
            numbers.append(_number_event(entry, subframes))
            continue
        kinds = [k for k in ("stop", "bad", "ppm") if k in entry]
        if len(kinds) != 1:
            raise CaseError(f"event needs exactly one of stop, bad, ppm, number, marker: {entry}")
        event = Event(_event_sample(entry["at"], modes), kinds[0], entry[kinds[0]])
        if event.kind == "stop" and event.value == "end":
            # the radio stays stopped, so the stream ends at this sample
            if "drop" in entry:
                raise CaseError(f"a stop to the end drops every later sample and has no drop: {entry}")
            event.drop = 0
        elif event.kind == "stop" and (not isinstance(event.value, int) or event.value <= 0):
            raise CaseError(f"a stop lasts a number of sample times or to the end: {entry}")
        if "drop" in entry:
            if event.kind != "stop" or int(entry["drop"]) < 0:
                raise CaseError(f"drop belongs to a stop and is not negative: {entry}")
            event.drop = int(entry["drop"])
        events.append(event)
    if len({e.sample for e in numbers}) != len(numbers):
        raise CaseError("two number events at one marker")
    if len({e.sample for e in numbers + markers}) != len(numbers) + len(markers):
        raise CaseError("two marker or number events at one sample time")
    for stop in (e for e in events if e.kind == "stop"):
        drop = subframes * SUBFRAME_SAMPLES if stop.value == "end" else \
            stop.drop if stop.drop is not None else int(stop.value)
        if any(stop.sample <= e.sample < stop.sample + drop for e in numbers + markers):
            raise CaseError(f"a marker or number event at sample {stop.sample} to {stop.sample + drop - 1}, "
                            "which a stop drops")
    host = []
    for entry in raw.get("host", []):
        if "reset" in entry and entry["reset"] not in RESET_DOMAINS:
            raise CaseError(f"reset of {entry['reset']}: the host can reset {', '.join(RESET_DOMAINS)}")
        host.append(dict(entry, sample=_event_sample(entry["at"], modes)))
    case = Case(name=str(raw["name"]), seed=int(raw.get("seed", 1)), subframes=subframes,
                first_subframe=int(raw.get("first_subframe", 0)), snr_db=raw.get("snr_db"),
                schedule=str(raw.get("schedule", "host")),
                untracked_offset_hz=int(raw.get("untracked_offset_hz", 0)), users=users,
                events=sorted(events, key=lambda e: e.sample),
                late_commits=sorted(int(j) for j in raw.get("late_commits", [])), host=host,
                options=dict(raw.get("options", {})), numbers=sorted(numbers, key=lambda e: e.sample),
                markers=sorted(markers, key=lambda e: e.sample),
                loop_resets=[_placed_reset(entry, subframes, modes) for entry in raw.get("loop_resets", [])],
                extended_cp=modal.extended_cp, mode_changes=modal.mode_changes)
    if len(case.loop_resets) > PLACED_LIMIT:
        raise CaseError(f"at most {PLACED_LIMIT} placed loop resets")
    if case.loop_resets and case.schedule != "loop":
        raise CaseError("placed loop resets need the loop schedule")
    if case.schedule not in ("host", "loop"):
        raise CaseError(f"schedule {case.schedule}")
    if "hold_transfer" in raw:
        case.hold = _hold(raw["hold_transfer"], case)
    case.irq = _irq_settings(raw, case)
    if any(not 1 <= j < subframes for j in case.late_commits):
        raise CaseError("late commits are for subframe indices 1 and up")
    _check_overlap(case)
    return case


def _hold(entry, case):
    """The transfer of user 4 from one DMRS round, held at the schedule port.

    Its last entry reaches the NCO units offset clocks after the deadline of
    s + 3, the clock before that symbol's take-up.
    """
    if not isinstance(entry, dict) or set(entry) != {"subframe", "dmrs", "offset"}:
        raise CaseError(f"hold_transfer has subframe, dmrs and offset: {entry}")
    hold = {key: int(value) for key, value in entry.items()}
    if not 0 <= hold["subframe"] < SUBFRAMES or hold["dmrs"] not in (2, 3, 8, 10):
        raise CaseError(f"hold_transfer names a subframe 0 to 9 and DMRS symbol 3 or 10 (2 or 8 in extended "
                        f"CP): {entry}")
    if case.schedule != "loop":
        raise CaseError("hold_transfer holds a transfer of the loop engine and needs schedule: loop")
    return hold


IRQ_KEYS = ("enable", "commit_on_start", "clears", "cut")
SUBFRAME_START_BIT = 0x40
# clocks from the cutoff at which a placed IRQ_STATUS write may reach the local domain
PLACED_CLEAR_OFFSETS = range(0, 6)


def _irq_settings(raw, case):
    """The case's interrupt settings, and how long the testbench may delay a ref_clk stop.

    enable is IRQ_ENABLE as the setup writes it and as the host writes it
    again after a reset that clears it. commit_on_start makes the host commit
    every subframe in answer to SUBFRAME_START instead of at fixed times.
    clears are IRQ_STATUS writes {cutoff, offset, value} placed on an exact
    clock after the cutoff of a case subframe. cut is the SCK cycle after
    which the testbench ends a write of ones to IRQ_STATUS at every SPI frame
    reset, which has no effect, so the model only checks it.
    """
    entry = raw.get("irq") or {}
    if not isinstance(entry, dict) or set(entry) - set(IRQ_KEYS):
        raise CaseError(f"irq has {', '.join(IRQ_KEYS)}: {entry}")
    settings = {"clears": []}
    if "enable" in entry:
        settings["enable"] = int(entry["enable"]) & 0xFF
    settings["commit_on_start"] = bool(entry.get("commit_on_start", False))
    if "cut" in entry and not 1 <= int(entry["cut"]) <= 47:
        raise CaseError(f"irq.cut ends a write frame after 1 to 47 SCK cycles: {entry}")
    if settings["commit_on_start"]:
        if not settings.get("enable", 0) & SUBFRAME_START_BIT:
            raise CaseError("commit_on_start needs SUBFRAME_START in irq.enable")
        if case.late_commits or case.events or any("reset" in item for item in case.host):
            raise CaseError("commit_on_start takes no late commits, radio events or resets")
    for item in entry.get("clears", []):
        if not isinstance(item, dict) or set(item) != {"cutoff", "offset", "value"}:
            raise CaseError(f"a placed IRQ_STATUS write has cutoff, offset and value: {item}")
        if not 0 <= int(item["cutoff"]) < case.subframes or int(item["offset"]) not in PLACED_CLEAR_OFFSETS:
            raise CaseError(f"a placed IRQ_STATUS write names a case subframe and an offset of "
                            f"{PLACED_CLEAR_OFFSETS[0]} to {PLACED_CLEAR_OFFSETS[-1]} clocks: {item}")
        settings["clears"].append({key: int(value) for key, value in item.items()})
    if len({item["cutoff"] for item in settings["clears"]}) != len(settings["clears"]):
        raise CaseError("one placed IRQ_STATUS write per cutoff")

    # A placed read before a ref_clk stop delays the stop by as much.
    testbench = raw.get("testbench") or {}
    delays = [-float(offset) for offset in testbench.get("reset_reads_ns", []) if float(offset) < 0]
    settings["local_delay"] = max(delays, default=0.0) * SAMPLE_RATE * 4 / 1e9
    if testbench.get("lock_loss_ns"):
        settings["local_delay"] = -28.0
    return settings


def load_case(path):
    with open(path) as handle:
        return parse_case(handle.read())


def _check_overlap(case):
    if case.options.get("allow_overlap"):
        return
    for j in range(case.subframes):
        owner = np.full(PRBS, -1)
        for index, user in enumerate(case.users):
            alloc = user.allocations[j]
            if alloc is None:
                continue
            span = slice(alloc.first_prb, alloc.first_prb + alloc.prb_count)
            if np.any(owner[span] >= 0):
                raise CaseError(f"users overlap in subframe {j}")
            owner[span] = index


# generation

@dataclasses.dataclass
class UserSignal:
    user: User
    transmitted: np.ndarray
    received: np.ndarray
    data_mask: np.ndarray
    dmrs_mask: np.ndarray
    extended: np.ndarray = None


@dataclasses.dataclass
class Scenario:
    case: Case
    samples: np.ndarray
    marks: np.ndarray
    analog: np.ndarray
    subframe_numbers: list
    users: list
    doppler: bool
    modes: list = None


def _rng(seed, *key):
    return np.random.default_rng(np.random.SeedSequence(entropy=seed, spawn_key=key))


def _constellation(rng, modulation, count):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0]) / math.sqrt(2)
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(10)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def delay_line(rng, channel):
    """Gains (2, taps) and delays in samples of a linear channel, unit power per antenna.

    The taps keep the powers of the case and get random phases, so a profile
    puts exactly its own share of energy past the end of the prefix.
    """
    delays = np.asarray(channel.get("delays", [0]), dtype=np.float64)
    powers = np.asarray(channel.get("powers_db", [0.0] * len(delays)), dtype=np.float64)
    if delays.ndim != 1 or len(delays) == 0 or powers.shape != delays.shape:
        raise CaseError("a linear channel needs one power for each of its delays")
    if np.any(delays < 0):
        raise CaseError("linear channel delays are samples from the first tap, not negative")
    whole_samples(delays)
    phase = rng.uniform(0, 2 * np.pi, (2, len(delays)))
    gains = np.exp(1j * phase) * np.sqrt(10 ** (powers / 10))
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2, axis=1, keepdims=True))
    return gains, delays


def delay_response(gains, delays):
    """Response over the used subcarriers of taps that all fit inside the prefix."""
    turns = SUBCARRIER_HZ[None, :] * delays[:, None] / SAMPLE_RATE
    return gains @ np.exp(-2j * np.pi * turns)


def whole_samples(delays):
    """Delays in whole samples, refused when one is a fraction."""
    steps = np.round(np.asarray(delays, dtype=np.float64)).astype(np.int64)
    if np.any(np.abs(steps - delays) > 1e-6):
        raise CaseError("a linear channel moves by whole samples, so its delays and the user's timing "
                        "must be multiples of 1/30.72 us")
    return steps


def apply_delay_line(signal, gains, delays):
    """Signal (length,) through the taps, per antenna, as one continuous stream.

    Each delay shifts the whole stream, so the end of one symbol runs into the
    prefix and body of the next. A negative delay (a user early against the
    frame) takes samples from later in the stream, and the end is filled with
    zeros.
    """
    length = signal.shape[-1]
    result = np.zeros((gains.shape[0], length), dtype=complex)
    for tap, step in enumerate(whole_samples(delays)):
        shifted = np.zeros(length, dtype=complex)
        if step >= 0:
            shifted[step:] = signal[:length - step]
        else:
            shifted[:step] = signal[-step:]
        result += gains[:, tap, None] * shifted[None, :]
    return result


def channel_response(rng, channel):
    """Per-antenna frequency response over the used subcarriers, unit power.

    A linear channel returns the response of its taps as if they were cyclic,
    which is what the body sees while every tap fits inside the prefix.
    """
    kind = channel.get("type", "flat")
    if kind == "flat":
        phase = rng.uniform(0, 2 * np.pi, 2)
        return np.exp(1j * phase)[:, None] * np.ones(USED)
    if kind == "linear":
        return delay_response(*delay_line(rng, channel))
    if kind == "selective":
        taps = int(channel.get("taps", 3))
        spread = float(channel.get("spread_us", 0.3)) * 1e-6
        delays = np.sort(rng.uniform(0, spread, (2, taps)), axis=1)
        delays[:, 0] = 0.0
        profile = np.exp(-delays / max(spread, 1e-9))
        gains = (rng.normal(size=(2, taps)) + 1j * rng.normal(size=(2, taps))) * np.sqrt(profile / 2)
        gains /= np.sqrt(np.sum(np.abs(gains) ** 2, axis=1, keepdims=True))
        return np.einsum("al,alk->ak", gains,
                         np.exp(-2j * np.pi * SUBCARRIER_HZ[None, None, :] * delays[:, :, None]))
    raise CaseError(f"channel type {kind}")


def _user_grid(case, user, index, subframes, modes=None):
    """Transmitted REs of one user over all subframes, DFT-precoded data and DMRS.

    A subframe in extended CP fills symbols 0 to 11 and leaves rows 12 and 13
    empty, with its DMRS in symbols 2 and 8.
    """
    rng = _rng(case.seed, index, 0)
    grid = np.zeros((subframes, SYMBOLS, USED), dtype=complex)
    data_mask = np.zeros(grid.shape, dtype=bool)
    dmrs_mask = np.zeros(grid.shape, dtype=bool)
    for j in range(subframes):
        alloc = user.allocations[min(j, case.subframes - 1)]
        if alloc is None:
            continue
        span = slice(12 * alloc.first_prb, 12 * (alloc.first_prb + alloc.prb_count))
        width = 12 * alloc.prb_count
        layout = frame(bool(modes[j]) if modes is not None else False)
        for symbol in range(layout.symbols):
            if symbol in layout.dmrs:
                dmrs = alloc.dmrs[layout.dmrs.index(symbol)]
                grid[j, symbol, span] = dmrs_sequence(alloc.prb_count, dmrs.group, dmrs.number,
                                                      dmrs.shift, dmrs.phases)
                dmrs_mask[j, symbol, span] = True
            else:
                data = _constellation(rng, user.modulation, width)
                grid[j, symbol, span] = np.fft.fft(data) / math.sqrt(width)
                data_mask[j, symbol, span] = True
    return grid, data_mask, dmrs_mask


def _sample_map(extended=False):
    layout = frame(extended)
    symbol = np.repeat(np.arange(layout.symbols), layout.cp + BODY)
    n = np.arange(SUBFRAME_SAMPLES) - layout.body_start[symbol]
    return symbol, n


def synthesize(grid, half_shift_restart=True, first_sample=0, modes=None):
    """Time signal of REs (..., subframes, 14, 1200), CP included, t = 0 at each body start.

    modes gives the prefix mode of each subframe (normal CP when None). An
    extended-CP subframe sends rows 0 to 11 with 512-sample prefixes.
    """
    bins = np.zeros(grid.shape[:-1] + (BODY,), dtype=complex)
    bins[..., BIN_OF_SUBCARRIER] = grid
    body = np.fft.ifft(bins, axis=-1) * BODY
    subframes = grid.shape[-3]
    if modes is not None and any(modes[:subframes]):
        maps = [_sample_map(bool(modes[j])) for j in range(subframes)]
        symbol = np.stack([m[0] for m in maps])
        n = np.stack([m[1] for m in maps])
        signal = body[..., np.arange(subframes)[:, None], symbol, n % BODY]
    else:
        symbol, n = _sample_map()
        signal = body[..., symbol, n % BODY]
    if half_shift_restart:
        signal = signal * np.exp(1j * np.pi * n / BODY)
    else:
        absolute = first_sample + np.arange(subframes)[:, None] * SUBFRAME_SAMPLES + np.arange(SUBFRAME_SAMPLES)
        signal = signal * np.exp(1j * np.pi * absolute / BODY)
    return signal.reshape(grid.shape[:-3] + (-1,))


def doppler_phase(doppler_hz, rate_hz_per_s, sample):
    """Doppler phase in turns at an absolute sample index (t = 0 at the case's first sample)."""
    t = np.asarray(sample, dtype=np.float64) / SAMPLE_RATE
    return doppler_hz * t + 0.5 * rate_hz_per_s * t * t


def _is_linear(channel):
    return channel.get("type", "flat") == "linear" and not channel.get("cyclic", False)


def tail_samples(extended):
    """Samples of the three symbols sent after the case's last subframe, in the tail subframe's mode."""
    return int(frame(extended).symbol_start[TAIL_SYMBOLS])


def generate(case, doppler=True, half_shift_restart=True):
    subframes = case.subframes + 1
    modes = case.modes
    length = case.subframes * SUBFRAME_SAMPLES + tail_samples(modes[-1])
    absolute = np.arange(subframes * SUBFRAME_SAMPLES)
    analog = np.zeros((2, subframes * SUBFRAME_SAMPLES), dtype=complex)
    signals = []
    for index, user in enumerate(case.users):
        transmitted, data_mask, dmrs_mask = _user_grid(case, user, index, subframes, modes)
        response = channel_response(_rng(case.seed, index, 1), user.channel)
        response = response * np.exp(-2j * np.pi * SUBCARRIER_HZ * user.timing_us * 1e-6)
        amplitude = math.sqrt(NOMINAL_RE_POWER * 10 ** (user.power_db / 10))
        received = amplitude * response[:, None, None, :] * transmitted[None]
        if _is_linear(user.channel):
            # same draw as channel_response, so received stays the cyclic reference
            gains, delays = delay_line(_rng(case.seed, index, 1), user.channel)
            time = apply_delay_line(synthesize(amplitude * transmitted, half_shift_restart, modes=modes), gains,
                                    delays + user.timing_us * 1e-6 * SAMPLE_RATE)
        else:
            time = synthesize(received, half_shift_restart, modes=modes)
        if doppler and (user.doppler_hz or user.rate_hz_per_s):
            turns = doppler_phase(user.doppler_hz, user.rate_hz_per_s, absolute)
            time = time * np.exp(2j * np.pi * np.mod(turns, 1.0))
        analog += time
        signals.append(UserSignal(user, transmitted[:case.subframes], received[:, :case.subframes],
                                  data_mask[:case.subframes], dmrs_mask[:case.subframes],
                                  np.array(modes[:case.subframes], dtype=bool)))

    if case.snr_db is not None:
        rng = _rng(case.seed, 1000)
        sigma = math.sqrt(BODY * NOMINAL_RE_POWER * 10 ** (-float(case.snr_db) / 10) / 2)
        analog += sigma * (rng.normal(size=analog.shape) + 1j * rng.normal(size=analog.shape))
    analog = analog[:, :length]

    samples = np.empty((length, 4), dtype=np.int16)
    for antenna in range(2):
        samples[:, 2 * antenna] = np.clip(np.round(analog[antenna].real), -32768, 32767)
        samples[:, 2 * antenna + 1] = np.clip(np.round(analog[antenna].imag), -32768, 32767)

    numbers = [(case.first_subframe + j) % SUBFRAMES for j in range(subframes)]
    marks = np.full(length, MARK_NONE, dtype=np.int8)
    for j, number in enumerate(numbers):
        if j * SUBFRAME_SAMPLES < length:
            marks[j * SUBFRAME_SAMPLES] = MARK_RADIO_FRAME if number == 0 else MARK_SUBFRAME
    return Scenario(case, samples, marks, analog, numbers, signals, doppler, modes)


# register view of the allocation

def empty_allocation():
    return [{"tracked": False, "new": False, "first_prb": 0, "prb_count": 0, "dmrs": None}
            for _ in range(TRACKED_PATHS)]


def register_allocation(case, index):
    """Shadow allocation of the five tracked paths for subframe index j of the case."""
    table = empty_allocation()
    for user in case.users:
        if not user.tracked:
            continue
        entry = table[user.path]
        entry["tracked"] = True
        alloc = user.allocations[index]
        if alloc is not None:
            entry.update(new=alloc.new, first_prb=alloc.first_prb, prb_count=alloc.prb_count,
                         dmrs=alloc.dmrs)
    return table
