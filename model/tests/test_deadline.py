"""Late flag of a held schedule transfer, against the deadline of s + 3."""

import os

import numpy as np
import pytest

from dfcmodel import pipeline, scenario, vectors
from dfcmodel.fixed import link, receiver

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

# the round that the deadline cases hold, and its symbol s + 3
HELD = (1, 10)
TARGET = (1, 13)


def deadline_case(offset):
    case = scenario.load_case(os.path.join(CASES, "tb_deadline_late.yaml"))
    case.hold = None if offset is None else {"subframe": HELD[0], "dmrs": HELD[1], "offset": offset}
    return case


def run(offset):
    return pipeline.run(scenario.generate(deadline_case(offset)))


def by_symbol(result):
    return {(s.subframe_index, s.symbol): s for s in result.case_symbols() if s.kind == "radio"}


@pytest.fixture(scope="module")
def unheld():
    return by_symbol(run(None))


def test_entry_in_force_up_to_the_clock_before_the_take_up():
    take_up = 100_000
    assert pipeline.deadline(take_up) == take_up - 1
    assert pipeline.in_force(take_up - 2, take_up)
    assert pipeline.in_force(take_up - 1, take_up)
    assert not pipeline.in_force(take_up, take_up)


@pytest.mark.parametrize("offset, late", [(-1, False), (0, False), (1, True), (18, True)])
def test_held_update_is_late_from_one_clock_after_the_deadline(offset, late, unheld):
    result = by_symbol(run(offset))
    assert result.keys() == unheld.keys()
    for key, ours in result.items():
        plain = unheld[key]
        # s + 3 runs on the new entries and lock flags, and only its late bit moves
        assert np.array_equal(ours.entries, plain.entries) and np.array_equal(ours.words, plain.words)
        assert ours.lock == plain.lock and not plain.late
        assert ours.late == (late and key == TARGET)
        flags = link.parse_header(ours.header[0])
        assert flags["late"] == int(ours.late)
        assert ours.header[1:] == plain.header[1:]
        assert ours.header[0] & ~(1 << 13) == plain.header[0]


def test_held_entry_of_s3_past_its_take_up_leaves_the_old_one(unheld):
    # the entry of s + 3 comes 18 clocks before the last one, so from 19 on it misses
    result = by_symbol(run(19))
    target = result[TARGET]
    old = unheld[(0, 13)].entries[pipeline.HOLD_USER]
    assert not np.array_equal(old, unheld[TARGET].entries[pipeline.HOLD_USER])
    assert np.array_equal(target.entries[pipeline.HOLD_USER], old)
    assert np.array_equal(target.entries[:pipeline.HOLD_USER], unheld[TARGET].entries[:pipeline.HOLD_USER])
    assert target.late
    bit = 1 << pipeline.HOLD_USER
    assert target.lock & ~bit == unheld[TARGET].lock & ~bit
    assert target.lock & bit == unheld[(0, 13)].lock & bit
    for key, ours in result.items():
        if key != TARGET:
            assert np.array_equal(ours.words, unheld[key].words) and ours.header == unheld[key].header


def test_hold_past_the_take_up_of_s4_is_refused():
    # 8,832 clocks from the take-up of symbol 13 to that of symbol 0 (long CP),
    # and the entry of s + 4 comes 15 clocks before the last one. Until then
    # s + 4 runs on its new entry but is late as well, and s + 5 is not.
    with pytest.raises(receiver.Ambiguous):
        run(8832 + 16)
    result = by_symbol(run(8832 + 15))
    assert [result[key].late for key in ((1, 12), (1, 13), (2, 0), (2, 1))] == [False, True, True, False]


def test_hold_needs_the_loop_schedule_and_its_round():
    text = open(os.path.join(CASES, "tb_deadline_late.yaml")).read()
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(text.replace("schedule: loop", "schedule: host"))
    with pytest.raises(scenario.CaseError):
        scenario.parse_case(text.replace("dmrs: 10, offset", "dmrs: 9, offset"))
    with pytest.raises(scenario.CaseError):
        pipeline.run(scenario.generate(scenario.parse_case(text.replace("subframe: 1, dmrs", "subframe: 2, dmrs"))))
    assert scenario.parse_case(text).hold == {"subframe": 1, "dmrs": 10, "offset": 1}


def with_resets(offset, placed=(), host=()):
    case = deadline_case(offset)
    case.loop_resets = [scenario.PlacedReset(*entry) for entry in placed]
    case.host = [{"at": at, "sample": scenario._event_sample(at), "reset": "loop"} for at in host]
    return pipeline.run(scenario.generate(case))


@pytest.mark.parametrize("placed, refused", [
    (("event", 1, 10, -65), False),
    (("event", 1, 10, -64), True),
    (("mailbox", 1, 10, -9), True),
    (("take_up", 1, 13, 64), True),
    (("take_up", 1, 13, 65), False),
])
def test_placed_reset_near_the_held_round_is_refused(placed, refused):
    # the last entry of the held round reaches the NCO units on the take-up of s + 3
    if refused:
        with pytest.raises(receiver.Ambiguous, match="held round"):
            with_resets(1, [placed])
    else:
        result = by_symbol(with_resets(1, [placed]))
        assert [key for key, symbol in result.items() if symbol.late] == [TARGET]


def test_host_loop_reset_in_the_held_round_is_refused():
    with pytest.raises(receiver.Ambiguous, match="held round"):
        with_resets(1, host=[{"subframe": 1, "symbol": 11, "body_sample": 200}])


def test_placed_reset_before_the_held_round_is_decided_with_its_late_flag(unheld):
    result = by_symbol(with_resets(1, [("take_up", 1, 7, -3)]))
    assert unheld[(1, 7)].entries[:5].any() and not result[(1, 7)].entries[:5].any()
    assert [key for key, symbol in result.items() if symbol.late] == [TARGET]


@pytest.mark.parametrize("offset, count", [(0, 0), (1, 1), (8832 + 15, 2)])
def test_late_schedules_counts_every_late_take_up(offset, count):
    result = run(offset)
    assert sum(s.late for s in result.case_symbols()) == count
    assert result.late_schedules == count


def test_late_schedules_in_the_summary(tmp_path):
    summary = vectors.build(os.path.join(CASES, "tb_deadline_late.yaml"), str(tmp_path))
    assert summary["status"]["late_schedules"] == 1
    on_time = vectors.build(os.path.join(CASES, "tb_deadline_on_time.yaml"), str(tmp_path / "on_time"))
    assert on_time["status"]["late_schedules"] == 0


def test_local_reset_after_the_late_symbol_clears_the_count():
    case = deadline_case(1)
    at = {"subframe": 2, "symbol": 6, "body_sample": 200}
    case.host = [{"at": at, "sample": scenario._event_sample(at), "reset": "local"}]
    result = pipeline.run(scenario.generate(case))
    assert [(s.subframe_index, s.symbol) for s in result.case_symbols() if s.late] == [TARGET]
    assert result.late_schedules == 0


def test_late_take_up_where_the_counters_are_read_is_refused(monkeypatch):
    result = run(1)
    target = next(s for s in result.case_symbols() if s.late)
    # body sample 0 comes 2,047 lines before E(s), and the take-up 64 prefix samples before that
    take_up = target.last_line - 2047 - 64
    lines = len(result.stream.samples)
    monkeypatch.setattr(pipeline, "STATUS_LEAD", lines - take_up - 1)
    assert run(1).late_schedules == 1
    monkeypatch.setattr(pipeline, "STATUS_LEAD", lines - take_up)
    with pytest.raises(receiver.Ambiguous, match="counters are read"):
        run(1)
