import numpy as np
import pytest

from dfcmodel.fixed import receiver


def test_lane_groups_round_trip():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, (100, 4)).astype(np.int16)
    marks = np.zeros(100, dtype=np.int64)
    marks[10], marks[60] = receiver.MARK_RADIO_FRAME, receiver.MARK_SUBFRAME
    data, frame = receiver.lane_groups(samples, marks)
    assert data.shape == (400, 4) and frame.shape == (400,)
    assert np.array_equal(receiver.words_from_groups(data), samples)
    word = int(samples[3, 2]) & 0xFFFF
    assert list(data[14]) == [word >> 12, (word >> 8) & 0xF, (word >> 4) & 0xF, word & 0xF]
    assert list(frame[40:44]) == [0b1111, 0, 0b1001, 0]
    assert list(frame[240:244]) == [0b1111, 0, 0b0110, 0]
    legal, found = receiver.legal_sample_times(frame)
    assert legal.all() and np.array_equal(found, marks)
    frame[41] = 0b0101
    legal, _ = receiver.legal_sample_times(frame)
    assert list(np.flatnonzero(~legal)) == [10]


def test_subframe_timing():
    assert receiver.SUBFRAME_SAMPLES == 30720
    assert list(receiver.BODY_START[:2]) == [160, 2208 + 144]
    assert receiver.BODY_START[7] == 7 * 2048 + 160 + 6 * 144 + 160


def stream(length, marks_at, lead_in=2100, events=()):
    samples = np.zeros((length, 4), dtype=np.int16)
    samples[:, 0] = np.arange(length) % 30000
    marks = np.zeros(length, dtype=np.int64)
    for position, mark in marks_at.items():
        marks[position] = mark
    return receiver.build_stream(samples, marks, lead_in, events)


def test_bodies_and_in_frame_rule():
    # the first marker is not subframe 0, so the receiver waits for the next one
    radio = stream(2 * 30720 + 3000, {0: receiver.MARK_SUBFRAME, 30720: receiver.MARK_RADIO_FRAME,
                                       61440: receiver.MARK_SUBFRAME})
    records, outages, errors = receiver.receive(radio)
    assert len(records) == 15 and outages == [] and errors == 0
    assert [(r["subframe"], r["symbol"]) for r in records[:2]] == [(0, 0), (0, 1)]
    first = 2100 + 30720 + 160
    assert records[0]["first_line"] == first and records[0]["last_line"] == first + 2047
    assert records[0]["real"][0, 0] == (30720 + 160) % 30000
    assert records[14]["subframe"] == 1 and records[14]["symbol"] == 0


def test_short_lead_in_is_ambiguous():
    radio = stream(30720, {0: receiver.MARK_RADIO_FRAME}, lead_in=1000)
    with pytest.raises(receiver.Ambiguous):
        receiver.receive(radio)


def test_stop_drops_samples_and_relocks_at_subframe_zero():
    marks = {30720 * j: (receiver.MARK_RADIO_FRAME if j % 10 == 0 else receiver.MARK_SUBFRAME)
             for j in range(11)}
    radio = stream(10 * 30720 + 3000, marks, events=[(5000, "stop", 700)])
    records, outages, _ = receiver.receive(radio)
    assert radio.events == [(2100 + 5000, "STOP 700")]
    assert radio.source[2100 + 5000] == 5700
    assert radio.clock[2100 + 5000] - radio.clock[2100 + 4999] == 4 + 4 * 700
    assert len(outages) == 1 and outages[0]["kind"] == "stop"
    assert outages[0]["relock"] == radio.line_of(10 * 30720)
    assert [r["symbol"] for r in records[:3]] == [0, 1, 0]
    assert records[2]["subframe"] == 0 and records[2]["span"] == 1


def test_four_bad_sample_times_leave_frame():
    marks = {30720 * j: (receiver.MARK_RADIO_FRAME if j % 10 == 0 else receiver.MARK_SUBFRAME)
             for j in range(2)}
    records, outages, errors = receiver.receive(stream(2 * 30720, marks, events=[(9000, "bad", 3)]))
    assert outages == [] and errors == 3
    records, outages, errors = receiver.receive(stream(2 * 30720, marks, events=[(9000, "bad", 4)]))
    assert [o["kind"] for o in outages] == ["framing"] and errors == 4
    assert all(r["last_line"] < 2100 + 9003 for r in records)
