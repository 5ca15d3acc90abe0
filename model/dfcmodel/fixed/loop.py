"""Loop engine: fine measurement, branch choice, loop filter and NCO schedule of five users."""

import dataclasses
import math

import numpy as np

from . import estimator
from .receiver import frame

USERS = 5
SYMBOLS = 14
DMRS = (3, 10)
BODY = 2048
CP = [160, 144, 144, 144, 144, 144, 144] * 2
BODY_START = [sum(CP[:t + 1]) + BODY * t for t in range(SYMBOLS)]
SUBFRAME = 30720
INTERVAL = 15360
CENTRE = 1024

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
TURN = 1 << 48

K1_LOCKED = 1118481
K1_ACQUIRE = 4473924
K2_LOCKED = 9321
GAP_RECIPROCAL = [None] + [(8192 + g) // (2 * g) for g in range(1, 9)]
COAST_BOUND = 8
GAP_LIMIT = 15
LOCK_COUNT = 3
MISS_COUNT = 4
RANGE_LIMIT = 21 * TURN // 20
WATCH_LIMIT = 3 * TURN // 4
DISCRIMINATOR_SCALE = 15 << 15
DISCRIMINATOR_LIMIT = (1 << 18) - 1

# 2^16 x 2 pi / 12 and 2^16 x 2 pi / 6, from a slope angle to radians per subcarrier
SLOPE_SCALE = 34315
HALF_SLOPE_SCALE = 68629
TIMING_BITS = 40

# From two PRBs, |ϑ| is held to 0.6 us of timing error, 2^16 x 2 pi x 15 kHz
# x 0.6 us, so a weak or incoherent P cannot move the reading by more than a
# real slope would. A single PRB is not limited, because a frequency offset
# also turns its halves and its reduced gain relies on the whole slope.
SLOPE_LIMIT = 3706

# A single PRB gives no reading when 32 |P| < 7 E, with |P| taken as max + min / 2
# of its parts and E the power of its own Z over both antennas. Equal halves
# give |P| = E / 4, and noise-free halves in phase close the gate from 6.4 dB
# apart, where |P| / E = 7 / 32.
WEAK_SLOPE_SCALE = 32
WEAK_SLOPE_POWER = 7

CORDIC_STEPS = 16
CORDIC_INPUT_BITS = 22
ATAN = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def cordic_angle(x, y):
    """arg(x + jy) in turns x 2^16 (0 to 65535) with the engine's CORDIC."""
    x, y = int(x), int(y)
    shift = max(abs(x), abs(y)).bit_length() - CORDIC_INPUT_BITS
    if shift > 0:
        x, y = x >> shift, y >> shift
    else:
        x, y = x << -shift, y << -shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 15
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z & 0xFFFF


def discriminator_reading(numerator, denominator, slope=0, timing=0):
    """Residual in turns x 2^16 per 0.5 ms from the estimator's sums, None without signal.

    slope and timing take the bias of a timing error out of the numerator
    after it has been normalised with the denominator.
    """
    if denominator <= 0:
        return None
    shift = max(0, denominator.bit_length() - 30)
    top = (numerator >> shift) + ((slope * saturate(timing >> shift, TIMING_BITS) + (1 << 15)) >> 16)
    bottom = denominator >> shift
    quotient = min(DISCRIMINATOR_SCALE * abs(top) // bottom, DISCRIMINATOR_LIMIT)
    return -quotient if top < 0 else quotient


def timing_slope(result):
    """Channel phase slope of the DMRS, negated, in radians per subcarrier x 2^16."""
    if result.slope_real == 0 and result.slope_imag == 0:
        return 0
    angle = cordic_angle(result.slope_real, result.slope_imag)
    angle -= (angle >> 15) << 16
    if result.prb_count == 1:
        return (angle * HALF_SLOPE_SCALE + (1 << 15)) >> 16
    slope = (angle * SLOPE_SCALE + (1 << 15)) >> 16
    return max(-SLOPE_LIMIT, min(SLOPE_LIMIT, slope))


def slope_size(result):
    """|P| as the larger part plus half the smaller, never below |P| and at most 12 % above it."""
    real, imag = abs(result.slope_real), abs(result.slope_imag)
    return max(real, imag) + (min(real, imag) >> 1)


def slope_is_weak(result):
    """True when a single PRB's halves are too unequal for its slope, so it gives no reading.

    Its reduced gain relies on the slope between the halves, so a reading
    without a slope would be as wrong as one with a slope from noise.
    """
    if result.prb_count != 1:
        return False
    power = int(np.sum(result.z_real.astype(np.int64) ** 2 + result.z_imag.astype(np.int64) ** 2))
    return WEAK_SLOPE_SCALE * slope_size(result) < WEAK_SLOPE_POWER * power


def reading_of(result):
    """Discriminator reading of an estimator result as the engine takes it, None when it gives none."""
    if slope_is_weak(result):
        return None
    return discriminator_reading(result.numerator, result.denominator, timing_slope(result), result.timing)


def samples_between(start_symbol, end_symbol):
    """Samples from body sample 0 of one symbol to body sample 0 of a later one (symbol numbers may pass 13)."""
    sub_start, sym_start = divmod(start_symbol, SYMBOLS)
    sub_end, sym_end = divmod(end_symbol, SYMBOLS)
    return (sub_end - sub_start) * SUBFRAME + BODY_START[sym_end] - BODY_START[sym_start]


def round_targets(symbol, extended=False, next_extended=None):
    """Symbols whose entries the round of DMRS symbol writes, as (subframe offset, symbol number).

    From s + 3 up to the symbol before the next DMRS + 3: 6 to 12 after DMRS 3
    and 5 to 10 after DMRS 2 of extended CP, and after the last DMRS of a
    subframe its last symbol and the first symbols of the next subframe, up to
    symbol 5 when that one runs normal CP and symbol 4 when it runs extended
    CP. next_extended is the mode of the next subframe (the round's own when
    None).
    """
    layout = frame(extended)
    following = frame(extended if next_extended is None else next_extended)
    if symbol == layout.dmrs[0]:
        return [(0, t) for t in range(symbol + 3, layout.dmrs[1] + 3)]
    return [(0, t) for t in range(symbol + 3, layout.symbols)] + \
        [(1, t) for t in range(following.dmrs[0] + 3)]


def dmrs_interval(previous_extended, extended):
    """Samples between the centres of two successive DMRS, the last of one subframe and the first of the next.

    Within a mode this is INTERVAL. Across a change it is 14,256 samples from
    normal to extended CP and 16,464 from extended to normal CP.
    """
    if previous_extended is None or previous_extended == extended:
        return INTERVAL
    before, after = frame(previous_extended), frame(extended)
    return SUBFRAME - int(before.body_start[before.dmrs[1]]) + int(after.body_start[after.dmrs[0]])


def centre_phase(entry):
    phase, frequency, rate = entry
    return ((phase << 16) + CENTRE * frequency + rate * (CENTRE * (CENTRE - 1) // 2)) & MASK48


def entry_fields(entry):
    """Unsigned register fields (P 32, F 40, R 16) of a signed entry."""
    phase, frequency, rate = entry
    return phase & MASK32, frequency & ((1 << 40) - 1), rate & 0xFFFF


@dataclasses.dataclass
class UserState:
    frequency: int = 0
    rate: int = 0
    theta: int = 0
    predicted: int = 0
    phase_next: int = 0
    frequency_next: int = 0
    phase_ref: int = 0
    gap: int = 0
    average: int = 0
    average_valid: bool = False
    locked: bool = False
    count: int = 0
    miss: int = 0
    record_valid: bool = False
    reference: object = None

    def reset(self, keep_record):
        record = (self.theta, self.phase_next, self.frequency_next, self.record_valid)
        self.__init__()
        if keep_record:
            self.theta, self.phase_next, self.frequency_next, self.record_valid = record


@dataclasses.dataclass
class Measurement:
    """Per-user outcome of one DMRS symbol, kept for the figures."""
    reading: int = None
    pair: bool = False
    psi: int = None
    branch: int = 0
    error: int = 0


class LoopEngine:
    """Estimators and loop engine of the five tracked paths, driven symbol by symbol."""

    def __init__(self, case=None):
        self.users = [UserState() for _ in range(USERS)]
        self.lock_record = np.zeros((USERS, SYMBOLS), dtype=bool)
        self.last = [Measurement() for _ in range(USERS)]
        self.history = []
        self.previous_extended = None

    def reset(self):
        for user in self.users:
            user.reset(keep_record=False)
        self.lock_record[:] = False
        self.previous_extended = None

    def lock_flags(self, tag):
        bits = 0
        for u in range(USERS):
            if self.lock_record[u, tag["symbol"]]:
                bits |= 1 << u
        return bits

    def symbol(self, tag, allocation, bins_real, bins_imag, entries=None, complete=True):
        """Schedule writes (path, symbol, entry) after one symbol's bins, for a DMRS symbol only.

        entries, the schedule the symbol was derotated with, is not read: the
        engine keeps its own record of what it wrote, as the RTL does.
        """
        symbol = tag["symbol"]
        if symbol not in frame(tag.get("extended", False)).dmrs:
            return []
        results = []
        for u in range(USERS):
            reference = None
            if not tag["stale"] and complete:
                reference = estimator.reference_for(allocation[u], symbol)
            result = None
            if reference is not None:
                result = estimator.estimate(bins_real[u], bins_imag[u], reference)
            results.append(result)
        return self.update(tag, allocation, results)

    def update(self, tag, allocation, results):
        """Process one DMRS symbol for all users from the estimator results (None where there are none).

        The tag's extended gives the mode of the DMRS symbol and next_extended
        that of the subframe after it. At the first DMRS of a new mode the
        state moves on by the interval across the change, and every stored
        reference is dropped, so no pair spans the change.
        """
        symbol = tag["symbol"]
        extended = bool(tag.get("extended", False))
        next_extended = tag.get("next_extended")
        next_extended = extended if next_extended is None else bool(next_extended)
        layout = frame(extended)
        interval = dmrs_interval(self.previous_extended, extended)
        change = interval != INTERVAL
        self.previous_extended = extended
        writes = []
        self.last = []
        for u in range(USERS):
            user = self.users[u]
            entry = allocation[u] if allocation is not None else {}
            measurement = Measurement()
            if not entry.get("tracked"):
                user.reset(keep_record=True)
                writes += self._write(u, symbol, True, extended, next_extended)
                self.last.append(measurement)
                continue
            if symbol == layout.dmrs[0] and entry.get("new") and not tag["stale"]:
                user.reset(keep_record=True)

            # propagation, across the change of mode at its first DMRS
            user.predicted += user.frequency * interval + user.rate * (interval * (interval - 1) // 2)
            user.frequency = saturate(user.frequency + user.rate * interval, 40)
            user.gap = min(user.gap + 1, GAP_LIMIT)
            if change:
                user.reference = None
            if user.gap > COAST_BOUND and user.locked:
                user.locked, user.count, user.miss = False, 0, 0

            result = results[u]
            if result is not None and not tag["stale"] and user.record_valid:
                self._measure(user, result, measurement)
            self.last.append(measurement)
            writes += self._write(u, symbol, False, extended, next_extended)
        self.history.append((dict(tag), [dataclasses.replace(m) for m in self.last],
                             [(s.frequency, s.rate, s.locked) for s in self.users]))
        return writes

    def _measure(self, user, result, measurement):
        phase_now = user.phase_next
        frequency_now = user.frequency_next

        # discriminator reading
        reading = reading_of(result)
        measurement.reading = reading
        if reading is not None:
            absolute = ((frequency_now * INTERVAL + (1 << 31)) >> 32) + reading
            if user.average_valid:
                user.average += (absolute - user.average + 2) >> 2
            else:
                user.average, user.average_valid = absolute, True
            user.average = saturate(user.average, 20)

        # fine measurement over the PRBs held in both DMRS
        paired = False
        if user.reference is not None and user.gap <= COAST_BOUND and (user.locked or user.gap == 1):
            paired = self._pair(user, result, phase_now, measurement)
        measurement.pair = paired

        # new reference
        user.reference = (result.first_prb, result.prb_count, result.z_real.copy(), result.z_imag.copy())
        user.phase_ref = phase_now
        user.predicted = 0
        user.gap = 0

    def _pair(self, user, result, phase_now, measurement):
        first, count, zr_old, zi_old = user.reference
        low = max(first, result.first_prb)
        high = min(first + count, result.first_prb + result.prb_count)
        if high <= low:
            return False
        new = slice(low - result.first_prb, high - result.first_prb)
        old = slice(low - first, high - first)
        ar, ai = result.z_real[:, new], result.z_imag[:, new]
        br, bi = zr_old[:, old], zi_old[:, old]
        c_real = int(np.sum(ar * br + ai * bi))
        c_imag = int(np.sum(ai * br - ar * bi))
        if c_real == 0 and c_imag == 0:
            return False

        psi = cordic_angle(c_real, c_imag)
        measured = (phase_now - user.phase_ref + (psi << 32)) & MASK48
        residual = wrap(measured - user.predicted, 48)
        advance = user.predicted + residual
        measurement.psi = psi

        # branch
        branch = 0
        if not user.locked:
            branch = self._branch(user, advance)
        error = residual + branch * TURN
        measurement.branch, measurement.error = branch, error

        # filter
        gain = K1_LOCKED if user.locked else K1_ACQUIRE
        e32 = saturate((error + (1 << 15)) >> 16, 36)
        step = (e32 * gain + (1 << 19)) >> 20
        step = (step * GAP_RECIPROCAL[user.gap] + (1 << 11)) >> 12
        user.frequency = saturate(user.frequency + step, 40)
        if user.locked and user.gap == 1:
            user.rate = saturate(user.rate + ((e32 * K2_LOCKED + (1 << 29)) >> 30), 16)

        # lock and unlock
        if user.locked:
            if user.average_valid and abs(((user.average * user.gap) << 32) - advance) > WATCH_LIMIT:
                user.miss += 1
                if user.miss >= MISS_COUNT:
                    user.locked, user.count, user.miss = False, 0, 0
            else:
                user.miss = 0
        else:
            user.count = user.count + 1 if branch == 0 else 0
            if user.count >= LOCK_COUNT:
                user.locked, user.miss = True, 0
        return True

    def _branch(self, user, advance):
        if not user.average_valid:
            return 0
        nearest = ((user.average << 32) - advance + (TURN >> 1)) // TURN
        low = -((RANGE_LIMIT + advance) // TURN)
        high = (RANGE_LIMIT - advance) // TURN
        return min(max(nearest, low), high)

    def _write(self, u, symbol, zero=False, extended=False, next_extended=None):
        """Entries of user u after the round of DMRS symbol, in the modes of its subframe and the next one."""
        user = self.users[u]
        writes = []
        layouts = (frame(extended), frame(extended if next_extended is None else next_extended))

        def body(k, t):
            # body sample 0 of symbol t in the subframe k after the round's own
            if t == layouts[k].symbols:
                k, t = k + 1, 0
            return k * SUBFRAME + int(layouts[min(k, 1)].body_start[t])

        targets = round_targets(symbol, extended, next_extended)
        following = layouts[0].dmrs[1] if symbol == layouts[0].dmrs[0] else layouts[1].dmrs[0]
        centre = body(0, symbol) + CENTRE
        theta = user.theta
        for k, number in targets:
            if zero:
                entry = (0, 0, 0)
            else:
                delta = body(k, number) - centre
                frequency = saturate(user.frequency + user.rate * delta, 40)
                entry = ((theta >> 16) & MASK32, frequency, user.rate)
                length = body(k, number + 1) - body(k, number)
                theta = (theta + frequency * length + user.rate * (length * (length - 1) // 2)) & MASK48
            if number == following and (k == 1) == (symbol != layouts[0].dmrs[0]):
                user.phase_next = centre_phase(entry)
                user.frequency_next = entry[1] + CENTRE * entry[2]
            self.lock_record[u, number] = user.locked and not zero
            writes.append((u, number, entry_fields(entry)))
        user.theta = theta if not zero else 0
        user.record_valid = True
        return writes
