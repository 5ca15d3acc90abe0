import pytest

from dfcmodel.fixed import link
from dfcmodel.fixed.receiver import Ambiguous

END = 260_000


def radio(clock, symbol, subframe=2, complete=True):
    return {"clock": clock, "symbol": symbol, "subframe": subframe, "complete": complete}


def starts(slots):
    return [(s["start"], s["kind"], s["symbol"], s["valid"]) for s in slots]


def test_normal_cadence():
    slots = link.schedule_slots([radio(100_000, 5), radio(108_768, 6)], link.RadioOk(), END)
    assert starts(slots) == [(110_944, "radio", 5, True), (119_712, "radio", 6, True)]


def test_incomplete_bins_are_invalid():
    slots = link.schedule_slots([radio(100_000, 5, complete=False)], link.RadioOk(), END)
    assert starts(slots) == [(110_944, "radio", 5, False)]


def test_loss_example():
    # the flywheel table of the link specification
    ok = link.RadioOk([(112_000, 0)])
    slots = link.schedule_slots([radio(100_000, 5), radio(108_768, 6)], ok, END)
    assert starts(slots[:4]) == [(110_944, "radio", 5, True), (119_712, "radio", 6, False),
                                 (128_544, "flywheel", 7, False), (137_312, "flywheel", 8, False)]


def test_late_loss_report_gives_the_same_slots():
    early = link.schedule_slots([radio(100_000, 5), radio(108_768, 6)], link.RadioOk([(112_000, 0)]), END)
    late = link.schedule_slots([radio(100_000, 5), radio(108_768, 6)], link.RadioOk([(118_000, 0)]), END)
    assert starts(early[:5]) == starts(late[:5])


def flywheel_to(relock_events):
    # loss after symbol 6 of subframe 2, flywheel on to symbol 2 at 196,576 and 3 at 205,344
    events = [radio(100_000, 5), radio(108_768, 6)] + relock_events
    return link.schedule_slots(events, link.RadioOk([(112_000, 0), (190_000, 1)]), END)


def test_relock_accepted():
    slots = flywheel_to([radio(203_500, 0, 3), radio(212_332, 1, 3)])
    flywheel = [s for s in slots if s["kind"] == "flywheel"]
    assert flywheel[-1]["clock"] == 196_576 and flywheel[-1]["symbol"] == 2
    relocked = [s for s in slots if s["kind"] == "radio"][2:]
    assert relocked[0]["start"] == 214_444 and relocked[0]["valid"]
    assert relocked[0]["start"] - flywheel[-1]["start"] == 6_924


def test_relock_dropped_then_accepted():
    slots = flywheel_to([radio(199_000, 0, 3), radio(207_768, 1, 3)])
    flywheel = [s for s in slots if s["kind"] == "flywheel"]
    assert flywheel[-1]["clock"] == 196_576
    relocked = [s for s in slots if s["kind"] == "radio"][2:]
    assert [(s["start"], s["symbol"]) for s in relocked] == [(218_712, 1)]
    assert relocked[0]["start"] - flywheel[-1]["start"] == 11_192


def test_events_while_radio_ok_low_are_ignored():
    slots = link.schedule_slots([radio(100_000, 5)], link.RadioOk([(50_000, 0)]), END)
    assert slots == []


def test_event_taken_too_late_is_skipped():
    # V_1 = 117,600 is first taken at 128,480, which is not before 117,600 + 10,880
    slots = link.schedule_slots([radio(100_000, 5), radio(108_768, 6)], link.RadioOk([(128_480, 0)]), END)
    assert starts(slots[:4]) == [(110_944, "radio", 5, True), (119_712, "radio", 6, True),
                                 (137_312, "flywheel", 8, False), (146_080, "flywheel", 9, False)]


def test_second_loss_while_waiting():
    events = [radio(100_000, 5), radio(108_768, 6), radio(199_000, 0, 3)]
    ok = link.RadioOk([(112_000, 0), (190_000, 1), (203_000, 0)])
    slots = link.schedule_slots(events, ok, END)
    flywheel = [s["clock"] for s in slots if s["kind"] == "flywheel"]
    assert 205_344 in flywheel and all(clock != 199_000 for clock in flywheel)
    assert [s["kind"] for s in slots].count("radio") == 2


def returning(clock, symbol=0, subframe=4, guard=link.RELOCK_GUARD):
    # flywheel from the loss example, symbol 13 of subframe 3 at 293,088 and symbol 0 of subframe 4 at 301,920
    events = [radio(100_000, 5), radio(108_768, 6), radio(clock, symbol, subframe),
              radio(clock + 8_768, symbol + 1, subframe)]
    return link.schedule_slots(events, link.RadioOk([(112_000, 0), (290_000, 1)]), 330_000, guard)


def test_return_on_old_timing_is_independent_of_the_clock_phase():
    sequences = []
    for shift in (-1, 0, 1):
        slots = returning(301_920 + shift)
        assert [s["start"] for s in slots if s["kind"] == "radio"][2] == 312_864 + shift
        sequences.append([(s["kind"], s["subframe"], s["symbol"], s["valid"]) for s in slots])
    assert sequences[0] == sequences[1] == sequences[2]
    flywheel = [s for s in returning(301_921) if s["kind"] == "flywheel"]
    assert (flywheel[-1]["clock"], flywheel[-1]["symbol"], flywheel[-1]["subframe"]) == (293_088, 13, 3)


def test_relock_boundaries():
    outcomes = {}
    for distance in (0, 1, 63, 64, 6_407, 6_408):
        slots = returning(293_088 + distance, guard=0)
        relocked = [s for s in slots if s["kind"] == "radio"][2]
        flywheel = [s["clock"] for s in slots if s["kind"] == "flywheel"]
        outcomes[distance] = (relocked["start"], 293_088 in flywheel)
    assert outcomes[0] == (293_088 + 10_944, False)
    assert outcomes[1] == (293_089 + 10_944, False)
    assert outcomes[63] == (293_151 + 10_944, False)
    assert outcomes[64] == (293_152 + 8_768 + 10_944, True)
    assert outcomes[6_407] == (299_495 + 8_768 + 10_944, True)
    assert outcomes[6_408] == (299_496 + 10_944, True)


def test_replacement_never_overlaps_the_slot_before():
    slots = returning(293_151, guard=0)
    previous, relocked = [s for s in slots if s["clock"] in (284_320, 293_151)]
    assert relocked["start"] - (previous["start"] + link.SLOT_CLOCKS - 1) == 2_424


def test_relock_near_a_boundary_is_refused():
    for distance in (62, 63, 64, 65, 6_406, 6_407, 6_408, 6_409):
        with pytest.raises(Ambiguous):
            returning(293_088 + distance)
    for distance in (61, 66, 6_405, 6_410):
        returning(293_088 + distance)


def test_only_a_flywheel_symbol_is_replaced():
    assert link.relock_outcome(10, "flywheel", guard=0) == "replace"
    assert link.relock_outcome(10, "radio", guard=0) == "drop"


def test_flagged_symbol_is_invalid():
    flagged = dict(radio(108_768, 6), invalid=True)
    slots = link.schedule_slots([radio(100_000, 5), flagged, radio(117_536, 7)], link.RadioOk(), END)
    assert starts(slots) == [(110_944, "radio", 5, True), (119_712, "radio", 6, False),
                             (128_480, "radio", 7, True)]
