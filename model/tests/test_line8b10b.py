"""8b/10b code tables"""

import random

import pytest

from fallow_model import line8b10b


def bits(cw):
    return "".join(str(cw >> i & 1) for i in range(10))


# Code groups in transmission order abcdei fghj
@pytest.mark.parametrize("byte, control, minus, plus", [
    (0x00, False, "1001110100", "0110001011"),
    (0x03, False, "1100011011", "1100010100"),
    (0xB5, False, "1010101010", "1010101010"),
    (0xF1, False, "1000110111", "1000110001"),
    (0xEB, False, "1101001110", "1101001000"),
    (0xF4, False, "0010110111", "0010110001"),
    (0xEE, False, "0111001110", "0111001000"),
    (0xBC, True, "0011111010", "1100000101"),
    (0x3C, True, "0011111001", "1100000110"),
    (0xFB, True, "1101101000", "0010010111"),
    (0xFD, True, "1011101000", "0100010111"),
])
def test_known_code_groups(byte, control, minus, plus):
    assert bits(line8b10b.encode(byte, -1, control)[0]) == minus
    assert bits(line8b10b.encode(byte, 1, control)[0]) == plus


def test_round_trip_and_disparity():
    for control, values in ((False, range(256)), (True, line8b10b.K_VALUE.values())):
        for byte in values:
            for rd in (-1, 1):
                cw, new_rd = line8b10b.encode(byte, rd, control)
                disparity = 2 * bin(cw).count("1") - 10
                assert disparity in (0, 2 * -rd)
                assert new_rd == (rd if disparity == 0 else -rd)
                assert line8b10b.decode(cw) == (byte, control)


def test_comma_only_in_k28():
    commas = ("0011111", "1100000")
    for cw, (byte, control) in line8b10b.DECODE.items():
        has_comma = any(c in bits(cw) for c in commas)
        assert has_comma == (control and byte in (0x3C, 0xBC, 0xFC))


def test_no_comma_across_data_characters():
    table = {(byte, rd): line8b10b.encode(byte, rd) for byte in range(256) for rd in (-1, 1)}
    for first in range(256):
        for rd in (-1, 1):
            cw, middle = table[first, rd]
            head = bits(cw)
            for second in range(256):
                pair = head + bits(table[second, middle][0])
                assert "0011111" not in pair and "1100000" not in pair


def test_stream_run_length():
    generator = random.Random(2)
    items = [(generator.getrandbits(8), False) for _ in range(4000)]
    items[::97] = [(0xBC, True)] * len(items[::97])
    words, _ = line8b10b.encode_stream(items)
    stream = "".join(bits(cw) for cw in words)
    assert "000000" not in stream and "111111" not in stream
    assert [line8b10b.decode(cw) for cw in words] == items


def test_invalid_code_group():
    assert line8b10b.decode(0) is None
    assert line8b10b.decode(0x3FF) is None
