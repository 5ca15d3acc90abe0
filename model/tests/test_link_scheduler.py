from dfcmodel.fixed import link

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
