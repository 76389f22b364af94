"""Rate matching against hand-worked values of 38.212 section 5.4.2"""

import random

import pytest

from fallow_model import ratematch
from fallow_model.nr import Descriptor


# k0 for every rv, full buffer and LBRM, from 38.212 Table 5.4.2.1-2
@pytest.mark.parametrize("bg, zc, ncb, expected", [
    (1, 384, 25344, [0, 17 * 384, 33 * 384, 56 * 384]),
    (2, 384, 19200, [0, 13 * 384, 25 * 384, 43 * 384]),
    (1, 384, 20000, [0, 13 * 384, 26 * 384, 44 * 384]),
    (2, 10, 400, [0, 10 * 10, 20 * 10, 34 * 10]),
    (1, 2, 100, [0, 12 * 2, 25 * 2, 42 * 2]),
])
def test_k0(bg, zc, ncb, expected):
    assert [ratematch.k0(bg, rv, ncb, zc) for rv in range(4)] == expected


@pytest.mark.parametrize("field, value", [
    ("qm", 3), ("layers", 5), ("s", 14), ("l", 0), ("rv", 4), ("c", 65), ("bg", 3),
    ("zc", 385), ("kp", 3), ("kp", 177), ("ncb", 529), ("ncb", 100),
])
def test_descriptor_limits(field, value):
    # BG1 Zc 8: K 176, N 528, fillers from 104 with K' 120
    good = Descriptor(prb=frozenset([0]), s=0, l=14, qm=4, layers=2, bg=1, zc=8, kp=120,
                      ncb=528, rv=1, c=2)
    assert good.problems() == []
    setattr(good, field, value)
    assert good.problems() != []


def test_k0_compacted():
    # Fillers at [104, 160)
    assert ratematch.k0_compacted(100, 104, 56) == 100
    assert ratematch.k0_compacted(104, 104, 56) == 104
    assert ratematch.k0_compacted(136, 104, 56) == 104
    assert ratematch.k0_compacted(160, 104, 56) == 104
    assert ratematch.k0_compacted(200, 104, 56) == 144


def positions(desc, e):
    """Run the selection on a buffer that holds its own indices."""
    d = list(range(desc.ncb))
    dp = [x for x in d if not desc.filler_start <= x < desc.filler_start + desc.fillers]
    start = ratematch.k0_compacted(ratematch.k0(desc.bg, desc.rv, desc.ncb, desc.zc),
                                   desc.filler_start, desc.fillers)
    return ratematch.select(dp, start, e)


def test_k0_inside_fillers():
    # BG1 Zc 2, K' 30: fillers d[26..39], rv1 k0 = 34 falls among them
    desc = Descriptor(bg=1, zc=2, kp=30, ncb=132, rv=1)
    assert (desc.filler_start, desc.fillers) == (26, 14)
    assert ratematch.k0(1, 1, 132, 2) == 34
    assert positions(desc, 4) == [40, 41, 42, 43]


def test_puncturing():
    # BG2 Zc 2, K' 16: fillers d[12..15], E 20 of Ncb' 96
    desc = Descriptor(bg=2, zc=2, kp=16, ncb=100, rv=0)
    assert positions(desc, 20) == list(range(12)) + list(range(16, 24))


def test_rv2_after_fillers():
    desc = Descriptor(bg=2, zc=2, kp=16, ncb=100, rv=2)
    assert positions(desc, 3) == [50, 51, 52]


def test_repetition():
    # BG1 Zc 2 without fillers, LBRM Ncb 100, rv3 k0 = 84, E 250 wraps twice
    desc = Descriptor(bg=1, zc=2, kp=44, ncb=100, rv=3)
    e = positions(desc, 250)
    assert len(e) == 250
    assert e[:16] == list(range(84, 100))
    assert e[16:116] == list(range(100))
    assert e[116:216] == list(range(100))
    assert e[216:] == list(range(34))


def test_e_split_uneven():
    # Q 1000 over C 3 with 2 layers of Qm 4: Q mod C = 1, so only the last codeblock is longer
    assert ratematch.e_split(1000, 3, 2, 4) == [2664, 2664, 2672]
    assert ratematch.e_split(1001, 3, 2, 4) == [2664, 2672, 2672]
    assert ratematch.e_split(999, 3, 1, 2) == [666, 666, 666]
    assert ratematch.e_split(5, 0, 1, 2) == []


def test_interleave_small():
    e = bytes(range(12))
    assert list(ratematch.interleave(e, 4)) == [0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11]
    assert list(ratematch.interleave(e, 6)) == [0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11]
    assert list(ratematch.interleave(e, 2)) == [0, 6, 1, 7, 2, 8, 3, 9, 4, 10, 5, 11]


def test_compacted_matches_standard_loop():
    generator = random.Random(5)
    for _ in range(300):
        bg = generator.choice([1, 2])
        zc = generator.choice([2, 4, 8, 15, 36, 64])
        k = (22 if bg == 1 else 10) * zc
        n = (66 if bg == 1 else 50) * zc
        kp = generator.randint(2 * zc, k)
        fillers = k - kp
        start = kp - 2 * zc
        ncb = generator.randint(max(start + fillers, fillers + 64), n)
        desc = Descriptor(bg=bg, zc=zc, kp=kp, ncb=ncb, rv=generator.randint(0, 3),
                          qm=generator.choice([2, 4, 6, 8]), layers=1)
        d = bytes(generator.getrandbits(1) if not start <= i < start + fillers else 0
                  for i in range(ncb))
        e_length = desc.qm * generator.randint(1, 3 * ncb // desc.qm + 2)
        expected = ratematch.select_reference(
            d, ratematch.k0(bg, desc.rv, ncb, zc), e_length,
            lambda position: start <= position < start + fillers)
        assert ratematch.rate_match(d, desc, e_length) == ratematch.interleave(expected, desc.qm)
