import json
import os

import numpy as np
import pytest

from dfcmodel import host, pipeline, scenario, vectors
from dfcmodel.fixed import link, receiver, schedule

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
SMOKE = os.path.join(ROOT, "tests", "cases", "smoke.yaml")


def read_radio(path):
    samples, marks, numbers, events = [], [], [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("STOP", "BAD", "PPM"):
                events.append((len(samples), fields[0], fields[1]))
                continue
            mark = int(fields[4])
            assert len(fields) == (6 if mark else 5), line
            samples.append([int(f, 16) for f in fields[:4]])
            marks.append(mark)
            numbers.append(int(fields[5]) if mark else None)
    samples = np.array(samples, dtype=np.int64)
    samples = np.where(samples >= 0x8000, samples - 0x10000, samples)
    return samples, np.array(marks), numbers, events


def read_expect(path):
    symbols = []
    with open(path) as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    position = 0
    while position < len(lines):
        head = lines[position]
        assert head[0] == "H" and len(head) == 5
        words = np.array([int(w[0], 16) for w in lines[position + 1:position + 1 + link.RE_WORDS]])
        assert len(words) == link.RE_WORDS
        symbols.append(([int(w, 16) for w in head[1:4]], int(head[4]), words))
        position += 1 + link.RE_WORDS
    return symbols


@pytest.fixture(scope="module")
def smoke(tmp_path_factory):
    output = tmp_path_factory.mktemp("smoke")
    summary = vectors.build(SMOKE, str(output))
    return output, summary


def test_radio_file_matches_scenario(smoke):
    output, summary = smoke
    samples, marks, numbers, _ = read_radio(output / "radio.txt")
    case = scenario.load_case(SMOKE)
    signal = scenario.generate(case)
    lead = summary["lead_in"]
    assert len(samples) == summary["radio_lines"] == lead + len(signal.samples)
    assert np.array_equal(samples[lead:], signal.samples)
    assert not samples[:lead].any()
    assert np.array_equal(np.flatnonzero(marks), lead + receiver.SUBFRAME_SAMPLES * np.arange(3))
    assert marks[lead] == receiver.MARK_RADIO_FRAME
    assert [numbers[line] for line in np.flatnonzero(marks)] == [0, 1, 2]


def test_marker_lines_carry_the_subframe_number(tmp_path):
    case = os.path.join(ROOT, "tests", "cases", "tb_relock_accepted.yaml")
    summary = vectors.build(case, str(tmp_path))
    samples, marks, numbers, events = read_radio(tmp_path / "radio.txt")
    assert [kind for _, kind, _ in events] == ["STOP", "STOP"]
    lines = np.flatnonzero(marks)
    assert [numbers[line] for line in lines] == [0, 1, 2, 3, 4]
    assert [marks[line] for line in lines] == [2, 1, 1, 1, 1]

    # the radio comes back 1,700 sample times late against its old time line
    first_stop = events[0][0]
    assert lines[1] - first_stop == receiver.SUBFRAME_SAMPLES - (first_stop - summary["lead_in"]) - 1372


def test_expect_file_decodes(smoke):
    output, summary = smoke
    symbols = read_expect(output / "expect.txt")
    assert len(symbols) == summary["symbols"] == 28
    for number, (header, last_sample, words) in enumerate(symbols):
        fields = link.parse_header(header[0])
        assert fields["sync"] == link.SYNC
        assert (fields["subframe"], fields["symbol"]) == divmod(number, 14)
        assert fields["valid"] == 1 and header[1:] == [0, 0]
        subframe, symbol = divmod(number, 14)
        assert last_sample == summary["lead_in"] + subframe * receiver.SUBFRAME_SAMPLES \
            + receiver.BODY_START[symbol] + 2047


def test_spi_file_order_and_spacing(smoke):
    output, _ = smoke
    times = []
    with open(output / "spi.txt") as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            assert fields[0] == "AT" and fields[2] in ("W", "R", "RESET")
            times.append(int(fields[1]))
    assert times == sorted(times)
    assert min(np.diff(times)) >= host.SPACING


def test_summary(smoke):
    output, summary = smoke
    assert json.load(open(output / "summary.json")) == summary


def test_placement_refuses_a_missed_deadline():
    accesses = [host.Access(0, 1000, "W", 0x100 + i, i) for i in range(20)]
    with pytest.raises(RuntimeError):
        host.place(accesses, 0)
    placed = host.place([host.Access(0, 2000, "W", 0x100 + i, i) for i in range(20)], 0)
    assert [a.sample for a in placed] == [host.SPACING * i for i in range(20)]


@pytest.mark.parametrize("name", ["full_load", "alloc_change", "drift_errors"])
def test_host_writes_give_the_schedule_in_force(name):
    # registers pass an entry to the NCO when its word 2 is written
    signal = scenario.generate(scenario.load_case(os.path.join(ROOT, "tests", "cases", name + ".yaml")))
    table, stream, program = pipeline.prepare(signal)
    records = receiver.receive(stream).records
    writes = [(a.sample + host.ACCESS, a.address, a.data) for a in program
              if a.kind == "W" and a.address >= host.SCHEDULE_BASE]
    registers, nco = {}, {}
    position = checked = 0
    paths = host.schedule_paths(signal.case)
    for record in records:
        while position < len(writes) and writes[position][0] < record["first_line"]:
            _, address, data = writes[position]
            entry, word = (address - host.SCHEDULE_BASE) >> 2, address & 3
            registers.setdefault(entry, [0, 0, 0])[word] = data
            if word == 2:
                nco[entry] = list(registers[entry])
            position += 1
        index = int(stream.source[record["first_line"]] // receiver.SUBFRAME_SAMPLES)
        if index >= signal.case.subframes:
            break
        for path in paths:
            entry = 16 * path + record["symbol"]
            assert nco.get(entry) == schedule.entry_words(table[index, path, record["symbol"]])
            checked += 1
    assert checked == len(paths) * 14 * signal.case.subframes


def test_reset_line_and_counters(tmp_path):
    case = os.path.join(ROOT, "tests", "cases", "tb_reset_external.yaml")
    summary = vectors.build(case, str(tmp_path))
    with open(tmp_path / "spi.txt") as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    resets = [fields for fields in lines if fields[2] == "RESET"]
    assert resets == [["AT", str(summary["resets"][0]["line"]), "RESET", "external"]]
    assert summary["status"] == {"commits_accepted": 1, "commits_refused": 0, "framing_errors": 0,
                                 "radio_losses": 0, "late_schedules": 0}
    assert summary["symbols"] == summary["valid"] == 30


def test_untracked_offset_goes_out_on_the_bus(tmp_path):
    # the setup writes the case's value, and a write from the case keeps its time and its sign
    text = open(os.path.join(ROOT, "tests", "cases", "cleanup_opposite_4prb.yaml")).read()
    text = text.replace("subframes: 10", "subframes: 2")
    text += "host:\n  - {at: {subframe: 1, symbol: 6, body_sample: 200}, write: [7, -1500]}\n"
    case = tmp_path / "case.yaml"
    case.write_text(text)
    summary = vectors.build(str(case), str(tmp_path / "out"))
    with open(tmp_path / "out" / "spi.txt") as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    writes = [(int(f[1]), f[4]) for f in lines if f[2] == "W" and int(f[3], 16) == host.UNTRACKED_OFFSET]
    at = summary["lead_in"] + receiver.SUBFRAME_SAMPLES + receiver.BODY_START[6] + 200
    assert writes[0][0] < summary["lead_in"] and writes == [(writes[0][0], "0000f830"), (at, "fffffa24")]
    assert "cleanup: model" in summary["model"]


def schedule_rounds(path):
    rounds = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "U" and (int(fields[3]), int(fields[2])) not in rounds:
                rounds.append((int(fields[3]), int(fields[2])))
    return rounds


@pytest.mark.parametrize("name, dmrs", [("tb_deadline_on_time", (3, 10)), ("tb_ext_five_users", (2, 8))])
def test_schedule_lists_the_rounds_of_the_case_subframes_only(tmp_path, name, dmrs):
    # In extended CP the tail's symbol 2 is a DMRS symbol, whose round the
    # testbench never sees, since the radio stream ends with its body.
    path = os.path.join(ROOT, "tests", "cases", f"{name}.yaml")
    summary = vectors.build(path, str(tmp_path))
    subframes = scenario.load_case(path).subframes
    rounds = [(j, d) for j in range(subframes) for d in dmrs]
    assert schedule_rounds(tmp_path / "schedule.txt") == rounds
    assert summary["schedule_updates"] == schedule.TRACKED_PATHS * len(rounds)
