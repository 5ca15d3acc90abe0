import os

import numpy as np
import pytest

from dfcmodel import host, pipeline, reference, scenario, snr
from dfcmodel.fixed import cleanup, fft, mapper, nco, receiver, window
from dfcmodel.fixed import loop as loop_model
from dfcmodel.scenario import BIN_OF_SUBCARRIER

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def load(name):
    return scenario.load_case(os.path.join(CASES, name + ".yaml"))


@pytest.fixture(scope="module")
def smoke():
    signal = scenario.generate(load("smoke"))
    return signal, pipeline.run(signal)


def bypass(tag, allocation, bins_real, bins_imag, entries, untracked_offset_hz):
    return bins_real, bins_imag


def stepped_indices(entry, first):
    """Phase indices from sample first to 2047, stepping accumulators loaded at sample first."""
    phase = (int(entry[0]) & 0xFFFFFFFF) << 16
    frequency = nco.sign_extend(int(entry[1]), 40)
    rate = nco.sign_extend(int(entry[2]), 16)
    mask = (1 << 48) - 1
    phase = (phase + first * frequency + rate * first * (first - 1) // 2) & mask
    frequency = (frequency + first * rate) & mask
    result = []
    for n in range(first, 2048):
        result.append(((phase >> 36) + n) & 4095)
        phase = (phase + frequency) & mask
        frequency = (frequency + rate) & mask
    return np.array(result)


def loop_nco_bins(samples, item):
    """Bins (6, 2, 1200) of one link symbol, with the sample-by-sample NCO, the fold and one FFT per stream."""
    first = item.last_line - 2047 - window.LENGTH
    block = samples[first:item.last_line + 1].astype(np.int64)
    real, imag = np.zeros((6, 2, 1200), dtype=np.int64), np.zeros((6, 2, 1200), dtype=np.int64)
    for path in range(6):
        index = stepped_indices(item.entries[path], -window.LENGTH)
        for antenna in range(2):
            y_real, y_imag = nco.derotate(block[:, 2 * antenna], block[:, 2 * antenna + 1], index)
            body_real, body_imag = y_real[window.LENGTH:], y_imag[window.LENGTH:]
            if path < 5:
                body_real = window.fold(body_real, y_real[:window.LENGTH])
                body_imag = window.fold(body_imag, y_imag[:window.LENGTH])
            out_real, out_imag = fft.fft2048(body_real, body_imag)
            real[path, antenna] = out_real[0, BIN_OF_SUBCARRIER]
            imag[path, antenna] = out_imag[0, BIN_OF_SUBCARRIER]
    return real, imag


def owner_map(allocation):
    return mapper.owners([t["tracked"] for t in allocation], [t["first_prb"] for t in allocation],
                         [t["prb_count"] for t in allocation])


def test_vectorised_chain_matches_loop_nco(smoke):
    signal, result = smoke
    for item in (result.symbols[3], result.symbols[17]):
        real, imag = loop_nco_bins(result.stream.samples, item)
        owner = owner_map(item.allocation)
        cleaned = cleanup.clean(None, item.allocation, real, imag, item.entries, item.untracked_offset)
        assert np.array_equal(mapper.re_words(*mapper.select(*cleaned, owner)), item.words)

        # the cleanup is in the chain and touches only tracked users' REs
        plain = mapper.re_words(*mapper.select(real, imag, owner))
        changed = np.flatnonzero(plain != item.words) // 2
        assert changed.size and set(owner[changed // 12]) <= {0, 1}


def test_fixed_chain_close_to_float(smoke):
    # the float chain has no receive window and no cleanup, so the fixed chain runs without them here
    signal, _ = smoke
    received = pipeline.run(signal, cleanup=bypass, receive_window=False).grid()
    for user in signal.users:
        fixed = snr.user_snr(received, user)
        exact = snr.user_snr(reference.user_grid(signal, user), user)
        assert abs(fixed - exact) < 0.05


def test_untracked_only_equals_direct_fft():
    # the half-subcarrier ramp restarts at every body, so path 5 equals a plain
    # FFT and users at 0 Hz keep the case's SNR
    case = load("untracked_only")
    signal = scenario.generate(case)
    received = pipeline.run(signal).grid()
    for user in signal.users:
        measured = snr.user_snr(received, user)
        direct = snr.user_snr(reference.user_grid(signal, user, derotate=False), user)
        assert measured == pytest.approx(direct, abs=0.05)
        if user.user.doppler_hz == 0:
            assert measured > case.snr_db - 0.3


def test_headers_and_stale_flags():
    signal = scenario.generate(load("late_commit"))
    result = pipeline.run(signal)
    symbols = result.case_symbols()
    assert [s.stale for s in symbols] == [False] * 14 + [True] * 14 + [False] * 14
    assert [s.slot for s in symbols[::14]] == [1, 1, 2]
    assert (result.commits_accepted, result.commits_refused) == (2, 1)
    owner_second = mapper.owners(*zip(*[(t["tracked"], t["first_prb"], t["prb_count"])
                                         for t in symbols[14].allocation]))
    assert list(np.flatnonzero(owner_second == 0)) == list(range(10, 20))


def test_loop_schedule_without_engine_fails(monkeypatch):
    case = load("smoke")
    case.schedule = "loop"
    monkeypatch.setattr(pipeline, "_load", lambda name: None)
    with pytest.raises(RuntimeError):
        pipeline.run(scenario.generate(case))


@pytest.fixture(scope="module")
def loss():
    return pipeline.run(scenario.generate(load("radio_loss")))


def test_radio_loss_flywheel_and_relock(loss):
    symbols = loss.case_symbols()
    kinds = [s.kind for s in symbols]
    first_flywheel = kinds.index("flywheel")
    relock = kinds.index("radio", first_flywheel)
    assert (symbols[first_flywheel].subframe, symbols[first_flywheel].symbol) == (1, 5)
    assert [s.valid for s in symbols[first_flywheel - 2:first_flywheel]] == [True, False]
    assert set(kinds[first_flywheel:relock]) == {"flywheel"}

    # relock at the next subframe marker, so the flywheel covers the rest of subframe 1
    assert (symbols[relock].subframe, symbols[relock].symbol, symbols[relock].valid) == (2, 0, True)
    assert relock - first_flywheel == 9 and len(symbols) == 42
    numbers = [(s.subframe, s.symbol) for s in symbols[first_flywheel:relock + 1]]
    for (subframe, symbol), following in zip(numbers, numbers[1:]):
        assert following == ((subframe, symbol + 1) if symbol < 13 else ((subframe + 1) % 10, 0))
    assert all(not s.valid and not s.words.any() and s.header[0] & 0xFF00 == 0 for s in symbols[first_flywheel:relock])
    assert all(s.valid and not s.stale for s in symbols[relock:])

    # the commit for subframe 2 lands during the loss and is checked against subframe 1
    assert len(loss.outages) == 1 and loss.radio_losses == 1
    assert (loss.commits_accepted, loss.commits_refused) == (3, 0)


def test_stop_to_the_end_sends_the_waiting_symbols_invalid():
    result = pipeline.run(scenario.generate(load("tb_stop_in_frame_reset")))
    symbols = result.case_symbols()
    assert [(s.subframe, s.symbol, s.valid) for s in symbols] == \
        [(2, 0, True), (2, 1, True), (2, 2, True), (2, 3, False), (2, 4, False)]
    # the loss comes after the counters are read
    assert len(result.outages) == 1 and result.radio_losses == 0


def test_relock_on_the_flywheel_cadence_replaces_the_flywheel_symbol():
    case = load("radio_loss")
    case.events = [e for e in case.events if e.kind != "ppm"]
    plain = pipeline.run(scenario.generate(case))
    drifting = pipeline.run(scenario.generate(load("radio_loss")))

    def first_valid_after_flywheel(result):
        seen_flywheel = False
        for symbol in result.symbols:
            if not symbol.valid:
                seen_flywheel = True
            elif seen_flywheel:
                return symbol.subframe, symbol.symbol
        return None

    assert first_valid_after_flywheel(plain) == first_valid_after_flywheel(drifting) == (2, 0)


def test_loss_just_after_a_body_is_refused():
    case = load("radio_loss")
    stop = next(e for e in case.events if e.kind == "stop")
    stop.sample -= 1000 + 144 - 8
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(case))


def late_relock(late):
    """radio_loss without drift, the radio coming back late by the given sample times."""
    case = load("radio_loss")
    case.events = [e for e in case.events if e.kind != "ppm"]
    stop = next(e for e in case.events if e.kind == "stop")
    stop.drop = stop.value - late
    return pipeline.run(scenario.generate(case))


def relocked(result):
    kinds = [s.kind for s in result.case_symbols()]
    first = kinds.index("radio", kinds.index("flywheel"))
    return result.case_symbols()[first - 1].kind, result.case_symbols()[first].symbol


@pytest.mark.parametrize("late, outcome", [(15, ("flywheel", 0)), (17, ("flywheel", 1)),
                                           (1601, ("flywheel", 1)), (1603, ("flywheel", 0))])
def test_relock_just_clear_of_a_boundary_is_modelled(late, outcome):
    # d is four clocks per sample time late: 60 replaces the flywheel symbol, 68 and
    # 6,404 drop the relock symbol, and 6,412 accepts it after the flywheel symbol
    assert relocked(late_relock(late)) == outcome


@pytest.mark.parametrize("late", [16, 1602])
def test_relock_within_two_clocks_of_a_boundary_is_refused(late):
    # d = 64 and 6,408
    with pytest.raises(receiver.Ambiguous):
        late_relock(late)


@pytest.fixture(scope="module")
def misplaced():
    return pipeline.run(scenario.generate(load("tb_marker_misplaced")))


def test_stray_marker_takes_the_receiver_out_of_frame(misplaced):
    stream = misplaced.stream
    [stray] = misplaced.scenario.case.markers
    [outage] = misplaced.outages
    assert outage["kind"] == "marker" and stream.source[outage["line"]] == stray.sample
    assert (misplaced.framing_errors, misplaced.radio_losses) == (1, 1)

    # the stray is not counted, so the relock marker and every later one keep their numbers
    lines = [line for line in np.flatnonzero(stream.marks) if line != outage["line"]]
    assert [int(stream.numbers[line]) for line in lines] == list(range(len(lines)))
    assert stream.source[outage["relock"]] == 4 * receiver.SUBFRAME_SAMPLES and stream.numbers[outage["relock"]] == 4

    symbols = misplaced.case_symbols()
    kinds = [s.kind for s in symbols]
    first_flywheel = kinds.index("flywheel")
    relock = kinds.index("radio", first_flywheel)
    assert (symbols[first_flywheel].subframe, symbols[first_flywheel].symbol) == (3, 5)
    assert symbols[first_flywheel - 2].valid and symbols[first_flywheel - 2].lock == 0b01001
    assert not symbols[first_flywheel - 1].valid
    assert relock - first_flywheel == 9 and (symbols[relock].subframe, symbols[relock].symbol) == (4, 0)

    # loops reset at the loss, then locked again
    assert symbols[relock].valid and symbols[relock].lock == 0 and not symbols[relock].entries[:5].any()
    assert symbols[-1].lock == 0b01001


def test_wrong_marker_type_next_to_symbol_13_is_taken():
    case = load("tb_marker_misplaced")
    case.markers = scenario.parse_case(
        "name: x\nsubframes: 7\nevents:\n  - {at: {subframe: 3}, marker: wrong_type}\n").markers
    signal = scenario.generate(case)
    _, stream, _ = pipeline.prepare(signal)
    [outage] = receiver.receive(stream).outages
    assert outage["kind"] == "marker" and stream.marks[outage["line"]] == receiver.MARK_RADIO_FRAME
    assert stream.source[outage["line"]] == 3 * receiver.SUBFRAME_SAMPLES
    assert stream.source[outage["relock"]] == 4 * receiver.SUBFRAME_SAMPLES

    # the loss lands on the sample time after the last body sample of symbol 13
    symbols = {(s.subframe, s.symbol): s for s in pipeline.run(signal).case_symbols()}
    assert symbols[2, 12].kind == "radio" and not symbols[2, 12].valid
    assert symbols[2, 13].kind == "flywheel" and symbols[2, 13].last_line is None
    assert all(symbols[3, t].kind == "flywheel" for t in range(14))
    assert symbols[4, 0].kind == "radio" and symbols[4, 0].valid


def test_stray_marker_just_after_a_body_is_refused():
    # CP sample 0 of symbol 6 follows body sample 2,047 of symbol 5
    case = load("tb_marker_misplaced")
    case.markers = scenario.parse_case(
        "name: x\nsubframes: 7\nevents:\n  - {at: {subframe: 3, symbol: 6, body_sample: -144}, marker: stray}\n"
    ).markers
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(case))


@pytest.fixture(scope="module")
def twice():
    return pipeline.run(scenario.generate(load("tb_wrong_number_twice")))


def test_second_wrong_number_in_a_row_takes_the_receiver_out_of_frame(twice):
    stream = twice.stream
    first, second = twice.scenario.case.numbers
    [outage] = twice.outages
    assert outage["kind"] == "marker" and stream.source[outage["line"]] == second.sample
    assert [int(stream.numbers[stream.line_of(e.sample)]) for e in (first, second)] == [7, 8]
    assert (twice.framing_errors, twice.radio_losses) == (2, 1)
    assert stream.source[outage["relock"]] == 5 * receiver.SUBFRAME_SAMPLES
    assert stream.numbers[outage["relock"]] == 5

    # symbol 0 of subframe 3 invalid, then the loss at the marker of subframe 4
    symbols = {(s.subframe, s.symbol): s for s in twice.case_symbols()}
    assert len(symbols) == 9 * 14
    assert symbols[3, 0].kind == "radio" and not symbols[3, 0].valid
    assert all(symbols[3, t].valid and symbols[3, t].lock == 0b01001 for t in range(1, 12))
    assert symbols[3, 12].kind == "radio" and not symbols[3, 12].valid
    assert all(symbols[4, t].kind == "flywheel" for t in range(14))

    # symbol 13 gets its event ahead of the fall of radio_ok at the latest fall and loses it at the earliest
    reception = receiver.receive(stream)
    kinds = []
    for offset in pipeline.LOSS_OFFSETS:
        slots = pipeline._slots(stream, reception.records, reception.outages, [], offset, 0, 0)
        kinds.append(next(slot[0] for slot in slots if slot[1:3] == (13, 3)))
    assert kinds == ["flywheel", "radio"]
    assert symbols[3, 13].kind == "flywheel" and symbols[3, 13].last_line is None and not symbols[3, 13].valid

    # loops reset at the loss, then locked again
    relock = symbols[5, 0]
    assert relock.kind == "radio" and relock.valid and relock.lock == 0 and not relock.entries[:5].any()
    assert symbols[8, 13].lock == 0b01001


def test_commits_copy_the_shadow_as_written():
    for name in ("full_load", "alloc_change", "late_commit"):
        case = load(name)
        _, _, program = pipeline.prepare(scenario.generate(case))
        commits = [a for a in host.committed_allocations(program) if a.kind == "W" and a.address == host.COMMIT]
        assert len(commits) == case.subframes
        for access in commits:
            expected = scenario.register_allocation(case, access.subframe_index)
            assert [host.allocation_words(e) for e in access.allocation] == \
                [host.allocation_words(e) for e in expected]


MID_SYMBOL_4 = scenario._event_sample({"subframe": 1, "symbol": 4, "body_sample": 200})


def with_reset(name, domain, at=MID_SYMBOL_4):
    case = load(name)
    case.host = [{"at": at, "sample": at, "reset": domain}]
    return case


@pytest.fixture(scope="module")
def undisturbed():
    case = load("tb_reset_spi")
    case.host = []
    return pipeline.run(scenario.generate(case))


@pytest.mark.parametrize("domain", ["loop", "spi"])
def test_loop_and_spi_resets_leave_the_link_alone(domain, undisturbed):
    result = pipeline.run(scenario.generate(with_reset("tb_reset_spi", domain)))
    assert len(result.symbols) == len(undisturbed.symbols)
    for ours, plain in zip(result.symbols, undisturbed.symbols):
        assert ours.header == plain.header and np.array_equal(ours.words, plain.words)
    resets = [a for a in result.program if a.kind == "RESET"]
    assert len(resets) == 1 and resets[0].data == domain
    assert all(not 0 < a.sample - resets[0].sample < host.RESET_BUSY[domain] for a in result.program)


@pytest.mark.parametrize("domain", ["external", "local"])
def test_clearing_reset_stops_the_link_until_the_relock(domain, undisturbed):
    result = pipeline.run(scenario.generate(with_reset("tb_reset_spi", domain)))
    reset = next(a for a in result.program if a.kind == "RESET")
    symbols = result.case_symbols()
    numbers = [(s.subframe, s.symbol) for s in symbols]

    # symbols 0 and 1 of subframe 1 are sent before the reset, the rest of it is lost
    assert numbers == [(0, t) for t in range(14)] + [(1, 0), (1, 1)] + [(2, t) for t in range(14)]
    assert all(s.kind == "radio" and s.valid and not s.stale for s in symbols)
    relock = symbols[16]
    assert relock.last_line > reset.sample + receiver.RELOCK_READY_SAMPLES
    plain = next(s for s in undisturbed.symbols if (s.subframe, s.symbol) == (2, 0))
    assert relock.header == plain.header and np.array_equal(relock.words, plain.words)

    # the counters restart, and the host sets its registers and commits again after the busy time
    assert (result.commits_accepted, result.commits_refused, result.radio_losses) == (1, 0, 0)
    after = [a for a in result.program if a.sample > reset.sample]
    assert after[0].sample >= reset.sample + host.RESET_BUSY[domain]
    writes = {(a.address, a.data) for a in after[:3]}
    assert (host.CONTROL, host.CONTROL_HOST_SCHEDULE) in writes and (host.COMMIT, 2) in writes


def test_reset_in_a_slot_is_refused():
    case = with_reset("tb_reset_spi", "external",
                      scenario._event_sample({"subframe": 1, "symbol": 4, "body_sample": 1000}))
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(case))


class CountingLoop:
    def __init__(self):
        self.seen = []
        self.resets = []

    def symbol(self, tag, allocation, bins_real, bins_imag, entries):
        self.seen.append((tag["subframe"], tag["symbol"]))
        return []

    def lock_flags(self, tag):
        return 0

    def reset(self):
        self.resets.append(len(self.seen))


def test_loop_reset_reaches_the_engine_between_symbols():
    case = with_reset("tb_reset_spi", "loop", scenario._event_sample({"subframe": 1, "symbol": 8,
                                                                      "body_sample": 200}))
    case.schedule = "loop"
    engine = CountingLoop()
    pipeline.run(scenario.generate(case), loop=engine)
    assert [engine.seen[i] for i in engine.resets] == [(1, 8)]

    # at body sample 200 of symbol 4 the mailboxes of DMRS symbol 3 have not come, so its round meets the reset
    case = with_reset("tb_reset_spi", "loop")
    case.schedule = "loop"
    engine = CountingLoop()
    pipeline.run(scenario.generate(case), loop=engine)
    assert [engine.seen[i] for i in engine.resets] == [(1, 3)]


class OneWriteLoop(CountingLoop):
    def symbol(self, tag, allocation, bins_real, bins_imag, entries):
        super().symbol(tag, allocation, bins_real, bins_imag, entries)
        if len(self.seen) == 1:
            return [(0, t, (1 << 20, 1 << 30, 0)) for t in range(14)]
        return []


class DmrsLoop(CountingLoop):
    def symbol(self, tag, allocation, bins_real, bins_imag, entries):
        super().symbol(tag, allocation, bins_real, bins_imag, entries)
        if tag["symbol"] in (3, 10):
            return [(0, (tag["symbol"] + k) % 14, (1, 1, 0)) for k in range(3, 10)]
        return []


def test_radio_loss_clears_the_loop_entries():
    case = load("radio_loss")
    case.schedule = "loop"
    engine = OneWriteLoop()
    result = pipeline.run(scenario.generate(case), loop=engine)
    assert len(engine.resets) == 1
    radio = [s for s in result.case_symbols() if s.kind == "radio"]
    assert list(radio[1].entries[0]) == [1 << 20, 1 << 30, 0]
    relocked = [s for s in radio if s.subframe_index == 2]
    assert len(relocked) == 14
    assert all(not s.entries[:5].any() for s in relocked)


def test_loop_reset_during_a_round_clears_the_entries_from_the_next_take_up():
    # at body sample 1,000 of symbol 5 the round of DMRS symbol 3 may be running
    case = with_reset("tb_reset_spi", "loop", scenario._event_sample({"subframe": 1, "symbol": 5,
                                                                      "body_sample": 1000}))
    case.schedule = "loop"
    engine = OneWriteLoop()
    result = pipeline.run(scenario.generate(case), loop=engine)
    assert [engine.seen[i] for i in engine.resets] == [(1, 5)]
    radio = {(s.subframe_index, s.symbol): s for s in result.case_symbols() if s.kind == "radio"}
    assert list(radio[(1, 5)].entries[0]) == [1 << 20, 1 << 30, 0]
    assert not radio[(1, 6)].entries[:5].any()

    # the model marks the round of DMRS symbol 3 as one that the reset may cut
    result = pipeline.run(scenario.generate(case), loop=DmrsLoop())
    assert {(u[2], u[1]) for u in result.updates if u[-1]} == {(1, 3)}
    assert {(u[2], u[1]) for u in result.updates if not u[-1]} == {(0, 3), (0, 10), (1, 10), (2, 3), (2, 10)}


def rounds_of(result):
    """(subframe index, DMRS symbol, any entry not zero, cut) of every round, in the order of its writes."""
    rounds = []
    for _, dmrs, index, _, _, entry, cut in result.updates:
        if not rounds or rounds[-1][:2] != (index, dmrs):
            rounds.append((index, dmrs, False, cut))
        rounds[-1] = (index, dmrs, rounds[-1][2] or any(entry), cut)
    return rounds


@pytest.mark.parametrize("name, dmrs", [("tb_loss_after_dmrs", 3), ("tb_ext_loss_after_dmrs", 2)])
def test_loss_before_the_push_ends_voids_the_dmrs_round(name, dmrs):
    # the round of the voided DMRS comes after the relock, from the reset state
    # and without a measurement, so the first DMRS after the relock measures
    case = load(name)
    engine = loop_model.LoopEngine(case)
    result = pipeline.run(scenario.generate(case), loop=engine)
    last = 8 if case.modes[0] else 10
    assert rounds_of(result)[:6] == [(0, dmrs, False, False), (0, last, False, False), (1, dmrs, False, False),
                                     (2, dmrs, False, False), (2, last, True, False), (3, dmrs, True, False)]
    history = [(tag["subframe_index"], tag["symbol"], [m.reading is not None for m in measured])
               for tag, measured, _ in engine.history]
    assert history[2] == (1, dmrs, [False] * 5)
    assert history[3][:2] == (2, dmrs) and all(history[3][2])
    assert result.radio_losses == 1


# The push of extended DMRS 2 ends at body sample 1,662 of symbol 3,
# E(2) + 8,700, and its mailbox may come up to E(2) + 9,352. In normal CP the
# push of DMRS 3 ends with the body of symbol 4.
@pytest.mark.parametrize("name, body_sample, outcome", [("tb_ext_loss_after_dmrs", 1500, "voided"),
                                                        ("tb_ext_loss_after_dmrs", 1660, "refused"),
                                                        ("tb_ext_loss_after_dmrs", 1800, "refused"),
                                                        ("tb_ext_loss_after_dmrs", 1900, "cut"),
                                                        ("tb_loss_after_dmrs", 1500, "voided")])
def test_loss_in_the_body_after_a_dmrs_symbol(name, body_sample, outcome):
    case = load(name)
    dmrs = 2 if case.modes[0] else 3
    stop = next(e for e in case.events if e.kind == "stop")
    stop.sample = scenario._event_sample({"subframe": 1, "symbol": dmrs + 1, "body_sample": body_sample}, case.modes)
    if outcome == "refused":
        with pytest.raises(receiver.Ambiguous):
            pipeline.run(scenario.generate(case), loop=loop_model.LoopEngine(case))
        return
    result = pipeline.run(scenario.generate(case), loop=loop_model.LoopEngine(case))
    rounds = {round[:2]: round[2:] for round in rounds_of(result)}
    assert rounds[(1, dmrs)] == ((False, False) if outcome == "voided" else (rounds[(1, dmrs)][0], True))


def test_loss_just_after_a_cutoff_is_refused():
    # the stream may or may not have read body sample 0 of symbol 0 before it stopped
    case = load("radio_loss")
    stop = next(e for e in case.events if e.kind == "stop")
    stop.sample = scenario._event_sample({"subframe": 1, "symbol": 0, "body_sample": 8})
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(case))
    stop.sample += 100
    pipeline.run(scenario.generate(case))


def test_case_cannot_turn_the_cleanup_off():
    case = load("smoke")
    case.options["cleanup"] = False
    with pytest.raises(scenario.CaseError):
        pipeline.run(scenario.generate(case))


def opposite(offset_hz, writes=()):
    """Three subframes of cleanup_opposite_4prb with UNTRACKED_OFFSET set and written again at fixed times."""
    case = load("cleanup_opposite_4prb")
    case.subframes = 3
    case.untracked_offset_hz = offset_hz
    for at, value in writes:
        sample = scenario._event_sample(at)
        case.host.append({"at": at, "sample": sample, "write": [host.UNTRACKED_OFFSET, value]})
    return case


def test_untracked_offset_follows_the_host_writes():
    at = {"subframe": 1, "symbol": 6, "body_sample": 200}
    changed = pipeline.run(scenario.generate(opposite(-2000, [(at, 0)])))
    before = pipeline.run(scenario.generate(opposite(-2000)))
    after = pipeline.run(scenario.generate(opposite(0)))

    # the write counts near body sample 260 of symbol 6, so symbol 7 is the first to use it
    numbers = [(s.subframe, s.symbol) for s in changed.symbols]
    first = numbers.index((1, 7))
    assert [s.untracked_offset for s in changed.symbols] == [-2000] * first + [0] * (len(numbers) - first)
    for ours, old, new in zip(changed.case_symbols(), before.case_symbols(), after.case_symbols()):
        assert ours.valid and not np.array_equal(old.words, new.words)
        assert np.array_equal(ours.words, (old if ours.untracked_offset == -2000 else new).words)


def test_untracked_offset_write_near_a_capture_is_refused():
    # a write 60 sample times ahead of body sample 0 counts 16 clocks before the capture
    at = {"subframe": 1, "symbol": 7, "body_sample": -60}
    with pytest.raises(receiver.Ambiguous):
        pipeline.run(scenario.generate(opposite(-2000, [(at, 0)])))
    at["body_sample"] = -100
    pipeline.run(scenario.generate(opposite(-2000, [(at, 0)])))


def test_clearing_reset_restores_the_last_untracked_offset():
    case = opposite(-2000, [({"subframe": 0, "symbol": 9, "body_sample": 200}, (-1500) & 0xFFFF)])
    reset = scenario._event_sample({"subframe": 1, "symbol": 4, "body_sample": 200})
    case.host.append({"at": reset, "sample": reset, "reset": "external"})
    result = pipeline.run(scenario.generate(case))
    restore = [a for a in result.program if a.kind == "W" and a.address == host.UNTRACKED_OFFSET
               and a.sample > result.resets[0][0]]
    assert [a.data for a in restore] == [(-1500) & 0xFFFF]
    offsets = {(s.subframe, s.symbol): s.untracked_offset for s in result.case_symbols()}
    assert offsets[(0, 9)] == -2000 and offsets[(0, 10)] == offsets[(1, 1)] == -1500
    assert offsets[(2, 0)] == -1500


class LockedLoop(CountingLoop):
    def lock_flags(self, tag):
        return 0 if self.resets else 1


class AllWriteLoop(CountingLoop):
    def symbol(self, tag, allocation, bins_real, bins_imag, entries):
        super().symbol(tag, allocation, bins_real, bins_imag, entries)
        if len(self.seen) == 1:
            return [(0, t, (1 << 20, 1 << 30, 0)) for t in range(14)]
        return []


def placed_case(anchor, subframe, symbol, offset):
    case = load("tb_loop_reset_mailbox_9")
    case.loop_resets = [scenario.PlacedReset(anchor, subframe, symbol, offset)]
    return scenario.generate(case)


@pytest.mark.parametrize("offset, cleared", [(-2, True), (-1, True), (0, False)])
def test_placed_reset_at_an_event_clears_the_flags_from_the_clock_before(offset, cleared):
    result = pipeline.run(placed_case("event", 1, 5, offset), loop=LockedLoop())
    radio = {(s.subframe_index, s.symbol): s for s in result.case_symbols() if s.kind == "radio"}
    assert radio[(1, 4)].lock == 1
    assert radio[(1, 5)].lock == (0 if cleared else 1)
    assert radio[(1, 6)].lock == 0


@pytest.mark.parametrize("offset, cleared", [(-4, True), (-3, True), (-2, False)])
def test_placed_reset_at_a_take_up_clears_its_entry_from_three_clocks_before(offset, cleared):
    result = pipeline.run(placed_case("take_up", 1, 6, offset), loop=AllWriteLoop())
    radio = {(s.subframe_index, s.symbol): s for s in result.case_symbols() if s.kind == "radio"}
    assert radio[(1, 5)].entries[0].any()
    assert radio[(1, 6)].entries[0].any() != cleared
    assert not radio[(1, 7)].entries[:5].any()


@pytest.mark.parametrize("offset", [-4, -3, -2])
def test_placed_reset_at_the_take_up_of_s2_meets_the_first_mailbox(offset):
    # the take-up of symbol 5 lies 9,092 clocks after E(3), where the first mailbox of DMRS 3 may arrive
    with pytest.raises(receiver.Ambiguous, match="first mailbox of symbol 3"):
        pipeline.run(placed_case("take_up", 1, 5, offset), loop=AllWriteLoop())


class LaterDmrsLoop(DmrsLoop):
    def symbol(self, tag, allocation, bins_real, bins_imag, entries):
        writes = super().symbol(tag, allocation, bins_real, bins_imag, entries)
        return writes if len(self.seen) > 14 else []


@pytest.mark.parametrize("offset, first", [(-10, True), (-9, True), (-8, False)])
def test_placed_reset_at_a_mailbox_meets_the_round_in_the_reset_state_up_to_nine_clocks_before(offset, first):
    engine = LaterDmrsLoop()
    result = pipeline.run(placed_case("mailbox", 1, 3, offset), loop=engine)
    assert [engine.seen[i] for i in engine.resets] == [(1, 3) if first else (1, 5)]
    assert {(u[2], u[1]) for u in result.updates if u[-1]} == (set() if first else {(1, 3)})


@pytest.mark.parametrize("body_sample, first", [(1900, True), (2040, None)])
def test_spi_loop_reset_where_the_first_mailbox_may_arrive_is_refused(body_sample, first):
    # E(3) + 8,420 is before every first arrival, E(3) + 8,980 after the earliest one (E(3) + 8,864)
    case = with_reset("tb_reset_spi", "loop",
                      at=scenario._event_sample({"subframe": 1, "symbol": 4, "body_sample": body_sample}))
    case.schedule = "loop"
    engine = CountingLoop()
    if first is None:
        with pytest.raises(receiver.Ambiguous, match="first mailbox"):
            pipeline.run(scenario.generate(case), loop=engine)
    else:
        pipeline.run(scenario.generate(case), loop=engine)
        assert [engine.seen[i] for i in engine.resets] == [(1, 3)]
