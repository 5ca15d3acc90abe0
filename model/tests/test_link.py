import numpy as np

from dfcmodel.fixed import link


def random_symbol(seed, valid=True):
    rng = np.random.default_rng(seed)
    header = link.header_words(int(rng.integers(10)), int(rng.integers(14)), valid, bool(seed % 2), False,
                               int(rng.integers(32)))
    words = rng.integers(0, 1 << 32, link.RE_WORDS, dtype=np.uint64).astype(np.uint32)
    return header, words


def test_header_fields():
    word = link.header_words(9, 13, True, True, True, 0b10110)[0]
    assert word == 0xC59DF600
    assert link.parse_header(word) == {"sync": 0xC5, "subframe": 9, "symbol": 13, "valid": 1, "stale": 1,
                                       "late": 1, "lock": 0b10110}
    assert link.header_words(0, 0, False)[0] == 0xC5000000


def test_groups_and_lanes():
    header, words = random_symbol(1)
    groups = link.symbol_groups(header, words)
    assert groups.shape == (link.SYMBOL_GROUPS,) == (6408,)
    assert groups[0] == header[0] >> 20 and groups[1] == (header[0] >> 8) & 0xFFF
    nibbles = link.lanes(groups)
    assert list(nibbles[0]) == [0xC, 0x5, (header[0] >> 20) & 0xF]
    assert np.array_equal(link.groups_from_lanes(nibbles), groups)
    frame = link.frame_lane(len(groups))
    assert list(frame[:9]) == [0b1111] * 8 + [0]


def test_round_trip():
    stream, frame, sent = [], [], []
    for seed in range(3):
        header, words = random_symbol(seed, valid=seed != 1)
        groups = link.symbol_groups(header, words)
        gap = np.zeros(17 + seed, dtype=np.int64)
        stream += [gap, groups]
        frame += [gap, link.frame_lane(len(groups))]
        sent.append((header, words))
    received = link.decode(np.concatenate(stream), np.concatenate(frame))
    assert len(received) == 3
    for (header, words), (got_header, got_words) in zip(sent, received):
        assert got_header == header
        assert np.array_equal(got_words, words)
