#!/usr/bin/env python3
"""Compare the bodies of the receiver's change run with the bit-exact model.

The change run logs its source timeline (where the radio was placed, where it
stopped), every CONTROL.EXTENDED_CP write and every body that reached the
stream, each by the serial number of the radio sample time. We rebuild the
frame lane of that timeline, run dfcmodel.fixed.receiver.receive on it with
the same writes, and require the same bodies with the same subframe, symbol,
prefix mode and invalid bit.
"""

import argparse
import sys

import numpy as np

from dfcmodel.fixed import receiver

FRAME_SAMPLES = receiver.SUBFRAMES * receiver.SUBFRAME_SAMPLES


def parse(path):
    places, stops, writes, bodies = [], [], [], []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.startswith("- model "):
                continue
            fields = text.split()[2:]
            try:
                kind, values = fields[0], [int(v) for v in fields[1:]]
            except (IndexError, ValueError):
                raise SystemExit(f"model_check: {path}:{number}: cannot read {text.strip()!r}")
            expected = {"place": 4, "stop": 1, "write": 2, "body": 5}
            if expected.get(kind) != len(values):
                raise SystemExit(f"model_check: {path}:{number}: cannot read {text.strip()!r}")
            {"place": places, "stop": stops, "write": writes, "body": bodies}[kind].append(values)
    if not places or not bodies:
        raise SystemExit(f"model_check: {path} holds no timeline or no bodies")
    return places, stops, writes, bodies


def radio_stream(places, stops, lines):
    """Frame lane of the logged timeline. A line is a radio sample time, numbered as its serial."""
    position = np.zeros(lines, dtype=np.int64)
    starts = [serial for serial, *_ in places] + [lines]
    for (serial, subframe, symbol, extended), end in zip(places, starts[1:]):
        layout = receiver.frame(bool(extended))
        first = subframe * receiver.SUBFRAME_SAMPLES + int(layout.symbol_start[symbol])
        position[serial:end] = (first + np.arange(end - serial)) % FRAME_SAMPLES
    if starts[0] != 0:
        raise SystemExit("model_check: the timeline does not start at serial 0")

    subframe = position // receiver.SUBFRAME_SAMPLES
    at_marker = position % receiver.SUBFRAME_SAMPLES == 0
    marks = np.where(at_marker, np.where(subframe == 0, receiver.MARK_RADIO_FRAME, receiver.MARK_SUBFRAME),
                     receiver.MARK_NONE).astype(np.int8)
    numbers = np.where(at_marker, subframe, 0).astype(np.int8)

    # The radio is stopped for a while before each restart, which only adds
    # local clocks between two lines.
    clock = receiver.LOCAL_CLOCKS_PER_SAMPLE * np.arange(lines, dtype=float)
    restarts = [serial for serial, *_ in places[1:]]
    for serial in restarts:
        clock[serial:] += 20000.0
    return receiver.RadioStream(samples=np.zeros((lines, 4), dtype=np.int16), marks=marks, numbers=numbers,
                                legal=np.ones(lines, dtype=bool), source=position, clock=clock,
                                events=[(serial, "STOP 5000") for serial in restarts])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the change run")
    args = parser.parse_args()

    places, stops, writes, bodies = parse(args.log)
    if len(stops) != len(places) - 1:
        raise SystemExit(f"model_check: {len(stops)} stops for {len(places) - 1} restarts")
    for (stop,), (serial, *_) in zip(stops, places[1:]):
        if stop != serial:
            raise SystemExit(f"model_check: the radio stopped at serial {stop} but resumed at {serial}")

    lines = max(serial for serial, *_ in bodies) + receiver.BODY + receiver.SUBFRAME_SAMPLES
    stream = radio_stream(places, stops, lines)
    control = receiver.ModeControl(writes=[(stream.clock[serial], bool(value)) for serial, value in writes])
    reception = receiver.receive(stream, control=control)

    # The run ends with a body part of the way through the subframe, so the
    # model's later bodies were never logged.
    last = max(serial for serial, *_ in bodies)
    model = {r["first_line"]: (r["subframe"], r["symbol"], int(r["extended"]), int(r["invalid"]))
             for r in reception.records if r["first_line"] <= last}
    logged = {serial: tuple(values) for serial, *values in bodies}

    failures = []
    for serial in sorted(set(model) | set(logged)):
        if serial not in logged:
            failures.append(f"body at serial {serial} {model[serial]} in the model, not on the stream")
        elif serial not in model:
            failures.append(f"body at serial {serial} {logged[serial]} on the stream, not in the model")
        elif model[serial] != logged[serial]:
            failures.append(f"body at serial {serial}: stream {logged[serial]}, model {model[serial]} "
                            "(subframe, symbol, extended, invalid)")
    for failure in failures[:20]:
        print(f"FAIL {failure}")

    extended = sum(values[2] for values in model.values())
    invalid = sum(values[3] for values in model.values())
    print(f"model_check: {len(logged)} bodies on the stream, {len(model)} in the model, {extended} in extended "
          f"CP, {invalid} invalid, {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
