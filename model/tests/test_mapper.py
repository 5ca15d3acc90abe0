import numpy as np
import pytest

from dfcmodel.fixed import mapper


def test_owner_rule():
    tracked = [True, True, False, True, True]
    first = [10, 15, 0, 95, 40]
    count = [10, 10, 100, 10, 0]
    owner = mapper.owners(tracked, first, count)
    assert list(owner[:10]) == [5] * 10
    assert list(owner[10:20]) == [0] * 10
    assert list(owner[20:25]) == [1] * 5
    assert list(owner[95:100]) == [3] * 5
    assert np.all(owner[25:95] == 5)
    assert mapper.overlaps(tracked, first, count) == 5


def test_lower_user_wins_whole_overlap():
    owner = mapper.owners([True] * 5, [0, 0, 0, 0, 0], [1, 2, 3, 4, 5])
    assert list(owner[:6]) == [0, 1, 2, 3, 4, 5]


@pytest.mark.parametrize("value, expected", [(0, 0), (1, 1), (2, 1), (3, 2), (-1, 0), (-2, -1), (-3, -1),
                                             (65533, 32767), (65534, 32767), (131071, 32767),
                                             (-65536, -32768), (-65537, -32768), (-131072, -32768)])
def test_re_rounding(value, expected):
    assert int(mapper.round_re(value)) == expected


def test_selection_order_and_packing():
    bins_real = np.zeros((6, 2, 1200), dtype=np.int64)
    bins_imag = np.zeros((6, 2, 1200), dtype=np.int64)
    for path in range(6):
        for antenna in range(2):
            bins_real[path, antenna] = 1000 * path + 100 * antenna
            bins_imag[path, antenna] = -np.arange(1200) * 2
    owner = mapper.owners([True, False, False, False, True], [1, 0, 0, 0, 99], [1, 0, 0, 0, 1])
    real, imag = mapper.select(bins_real, bins_imag, owner)
    words = mapper.re_words(real, imag)
    assert words.dtype == np.uint32 and words.shape == (2400,)
    assert words[0] == ((2500 << 16) | 0) and words[1] == ((2550 << 16) | 0)
    assert words[24] == ((0 << 16) | 0xFFF4) and words[25] == ((50 << 16) | 0xFFF4)
    assert words[2398] >> 16 == 2000 and words[2399] >> 16 == 2050
    values = mapper.words_to_complex(words[:2])
    assert values[0] == 2500 and values[1] == 2550


def test_unit_and_stream():
    assert [mapper.unit_stream(p, a) for p in range(6) for a in range(2)] == [
        (0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2), (1, 3), (2, 0), (2, 1), (2, 2), (2, 3)]
    assert mapper.bin_address(1, 3, 1199) == 4800 + 3600 + 1199
