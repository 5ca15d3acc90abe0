import numpy as np
import pytest

from dfcmodel.fixed import receiver
from dfcmodel.fixed.receiver import MARK_NONE, MARK_RADIO_FRAME, MARK_SUBFRAME

FRAME = receiver.SUBFRAME_SAMPLES
LEAD = 2100


def test_lane_groups_round_trip():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, (100, 4)).astype(np.int16)
    marks = np.zeros(100, dtype=np.int64)
    marks[10], marks[60] = MARK_RADIO_FRAME, MARK_SUBFRAME
    numbers = np.zeros(100, dtype=np.int64)
    numbers[60] = 7
    data, frame = receiver.lane_groups(samples, marks, numbers)
    assert data.shape == (400, 4) and frame.shape == (400,)
    assert np.array_equal(receiver.words_from_groups(data), samples)
    word = int(samples[3, 2]) & 0xFFFF
    assert list(data[14]) == [word >> 12, (word >> 8) & 0xF, (word >> 4) & 0xF, word & 0xF]
    assert list(frame[40:44]) == [0b1111, 0, 0b1001, 0]
    assert list(frame[240:244]) == [0b1111, 0, 0b0110, 0b0111]
    assert list(frame[244:248]) == [0b1111, 0, 0, 0]
    legal, found, number = receiver.legal_sample_times(frame)
    assert legal.all() and np.array_equal(found, marks) and np.array_equal(number, numbers)

    # a bad group in clock 1, and clock 3 that does not fit the marker in clock 2
    for position, value in ((41, 0b0101), (243, 0), (43, 3), (3, 1)):
        broken = frame.copy()
        broken[position] = value
        legal, _, _ = receiver.legal_sample_times(broken)
        assert list(np.flatnonzero(~legal)) == [position // 4]


def test_subframe_timing():
    assert FRAME == 30720
    assert list(receiver.BODY_START[:2]) == [160, 2208 + 144]
    assert receiver.BODY_START[7] == 7 * 2048 + 160 + 6 * 144 + 160


def marker_stream(subframes, first=0, events=(), lead_in=LEAD, extra=0):
    length = subframes * FRAME + extra
    samples = np.zeros((length, 4), dtype=np.int16)
    samples[:, 0] = np.arange(length) % 30000
    marks = np.zeros(length, dtype=np.int64)
    for j in range(subframes + (extra > 0)):
        marks[j * FRAME] = MARK_RADIO_FRAME if (first + j) % 10 == 0 else MARK_SUBFRAME
    numbers = receiver.marker_numbers(marks, first)
    return receiver.build_stream(samples, marks, numbers, lead_in, events)


def test_in_frame_at_any_subframe_marker():
    radio = marker_stream(2, first=7, extra=3000)
    reception = receiver.receive(radio)
    records = reception.records
    assert len(records) == 29 and reception.outages == [] and reception.errors == []
    assert [(r["subframe"], r["symbol"]) for r in records[:2]] == [(7, 0), (7, 1)]
    assert (records[14]["subframe"], records[14]["symbol"]) == (8, 0)
    first = LEAD + 160
    assert records[0]["first_line"] == first and records[0]["last_line"] == first + 2047
    assert records[0]["real"][0, 0] == 160
    assert reception.boundaries == [(LEAD + 160, 7), (LEAD + FRAME + 160, 8), (LEAD + 2 * FRAME + 160, 9)]


def test_in_frame_needs_64_legal_sample_times_before_the_marker():
    # a bad sample time 64 before the marker leaves only 63 legal ones
    for bad, subframe in ((LEAD - 64, 1), (LEAD - 65, 0)):
        radio = marker_stream(2, extra=3000)
        radio.legal[bad] = False
        assert receiver.receive(radio).records[0]["subframe"] == subframe


def test_short_lead_in_is_ambiguous():
    with pytest.raises(receiver.Ambiguous):
        receiver.receive(marker_stream(1, first=3, lead_in=1000))


def test_stop_relocks_at_the_next_marker():
    radio = marker_stream(3, events=[(5000, "stop", 700)], extra=3000)
    assert radio.events == [(LEAD + 5000, "STOP 700")]
    assert radio.source[LEAD + 5000] == 5700
    assert radio.clock[LEAD + 5000] - radio.clock[LEAD + 4999] == 4 + 4 * 700
    reception = receiver.receive(radio)
    assert [(o["kind"], o["line"]) for o in reception.outages] == [("stop", LEAD + 5000)]
    assert reception.outages[0]["relock"] == radio.line_of(FRAME)
    records = reception.records
    assert [(r["subframe"], r["symbol"], r["span"]) for r in records[:3]] == [(0, 0, 0), (0, 1, 0), (1, 0, 1)]


def test_stop_with_drop_comes_back_off_its_time_line():
    # the radio is away for 700 sample times but only 300 scenario samples are lost
    radio = marker_stream(2, events=[(5000, "stop", (700, 300))], extra=3000)
    assert radio.events == [(LEAD + 5000, "STOP 700")]
    assert radio.source[LEAD + 5000] == 5300
    assert radio.clock[LEAD + 5000] - radio.clock[LEAD + 4999] == 4 + 4 * 700
    assert len(radio.source) == LEAD + 2 * FRAME + 3000 - 300
    reception = receiver.receive(radio)
    assert reception.outages[0]["relock"] == radio.line_of(FRAME)


def test_stop_to_the_end_ends_the_stream_with_a_loss():
    radio = marker_stream(2, events=[(5000, "stop", "end")], extra=3000)
    assert len(radio.source) == LEAD + 5000 and radio.events == [(LEAD + 5000, "STOP end")]
    reception = receiver.receive(radio)
    assert [(o["kind"], o["line"], o["relock"]) for o in reception.outages] == [("stop", LEAD + 5000, None)]
    assert [r["symbol"] for r in reception.records] == [0, 1]


def test_marker_in_the_relock_range_is_ambiguous():
    # the radio comes back 1,000 sample times before the next marker
    with pytest.raises(receiver.Ambiguous):
        receiver.receive(marker_stream(2, events=[(FRAME - 1000 - 500, "stop", 500)], extra=3000))
    # a marker less than 64 sample times after the restart is never taken
    reception = receiver.receive(marker_stream(3, events=[(FRAME - 40 - 500, "stop", 500)], extra=3000))
    assert reception.outages[0]["relock"] == LEAD + 2 * FRAME - 500


def test_framing_errors_count_per_subframe():
    three = receiver.receive(marker_stream(2, events=[(9000, "bad", 3)]))
    assert three.outages == [] and three.errors == [LEAD + 9000, LEAD + 9001, LEAD + 9002]
    four = receiver.receive(marker_stream(2, events=[(9000, "bad", 4)]))
    assert [o["kind"] for o in four.outages] == ["framing"] and len(four.errors) == 4
    assert all(r["last_line"] < LEAD + 9003 for r in four.records if r["span"] == 0)
    assert four.outages[0]["relock"] == LEAD + FRAME

    # the count restarts at the marker, which is the first sample of the next subframe
    split = receiver.receive(marker_stream(2, events=[(FRAME - 3, "bad", 3), (FRAME, "bad", 3)]))
    assert split.outages == [] and len(split.errors) == 6
    spill = receiver.receive(marker_stream(2, events=[(FRAME - 2, "bad", 3), (FRAME + 100, "bad", 3)]))
    assert [o["kind"] for o in spill.outages] == ["framing"]
    assert spill.outages[0]["line"] == LEAD + FRAME + 102


def test_marker_fault_leaves_frame_at_once():
    misplaced = marker_stream(2, extra=3000)
    misplaced.marks[LEAD + 9000] = MARK_SUBFRAME
    misplaced.numbers[LEAD + 9000] = 1
    twice = marker_stream(3, extra=3000)
    twice.numbers[LEAD + FRAME] = 5
    twice.numbers[LEAD + 2 * FRAME] = 5
    for radio, line in ((misplaced, LEAD + 9000), (twice, LEAD + 2 * FRAME)):
        reception = receiver.receive(radio)
        assert [(o["kind"], o["line"]) for o in reception.outages] == [("marker", line)]
        assert reception.errors[-1] == line
        assert all(r["last_line"] < line for r in reception.records if r["span"] == 0)


def test_one_wrong_number_marks_symbol_0_invalid():
    # 5 and 12 in clock 3 where the count says 1, then the right number again
    for number in (5, 12):
        radio = marker_stream(3, extra=3000)
        radio.numbers[LEAD + FRAME] = number
        reception = receiver.receive(radio)
        assert reception.outages == [] and reception.errors == [LEAD + FRAME]
        invalid = [(r["subframe"], r["symbol"]) for r in reception.records if r["invalid"]]
        assert invalid == [(1, 0)]
        assert [r["subframe"] for r in reception.records if r["symbol"] == 0] == [0, 1, 2, 3]


def test_reset_takes_the_receiver_out_of_frame():
    radio = marker_stream(3, extra=3000)
    reception = receiver.receive(radio, resets=[LEAD + 9000])
    assert [(o["kind"], o["line"], o["relock"]) for o in reception.outages] == \
        [("reset", LEAD + 9000, LEAD + FRAME)]
    assert [r["span"] for r in reception.records if r["subframe"] == 1][0] == 1
    with pytest.raises(receiver.Ambiguous):
        receiver.receive(radio, resets=[LEAD + FRAME - 1000])
