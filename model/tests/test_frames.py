"""Link frame formats, CRC and scatter"""

import random

from fallow_model import frames, nr, slot
from fallow_model.nr import EMPTY, CrsConfig, Descriptor


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_check_value():
    assert frames.crc32(b"123456789") == 0xCBF43926
    data = bytes(random.Random(1).getrandbits(8) for _ in range(200))
    assert frames.crc32(data) == crc32_bitwise(data)


def sample_descriptor():
    return Descriptor(frame=517, slot=3, prb=frozenset([0, 1, 7, 105]), s=1, l=12,
                      dmrs=frozenset([2, 11]), cdm2=True, mbsfn=True, qm=6, layers=3, bg=2,
                      zc=40, kp=380, ncb=1800, rv=2, c=17)


def test_descriptor_round_trip():
    desc = sample_descriptor()
    columns = frames.descriptor_frame(2, desc)
    assert len(columns) == 6
    header, payload = frames.check_input_frame(columns)
    assert header == bytes([1, 2, 517 & 0xFF, 517 >> 8, 3, 0, 4, 0])
    fields = frames.parse_descriptor_payload(payload)
    for name, value in fields.items():
        assert getattr(desc, name) == value, name


def test_input_crc_error_detected():
    columns = frames.descriptor_frame(0, sample_descriptor())
    assert frames.check_input_frame(columns) is not None
    assert frames.check_input_frame(frames.descriptor_frame(0, sample_descriptor(),
                                                            corrupt_crc=True)) is None
    for column in range(len(columns) - 1):
        damaged = list(columns)
        damaged[column] ^= 1 << random.Random(column).randrange(64)
        assert frames.check_input_frame(damaged) is None


def test_codeblock_payload_bit_order():
    desc = Descriptor(bg=1, zc=2, kp=44, ncb=132)
    d = bytes([1] + [0] * 64 + [1] + [0] * 66)
    columns = frames.codeblock_frame(1, desc, 5, d)
    assert len(columns) == 1 + 3 + 1
    assert columns[0] == 0x0003_05_00_0000_01_02 | (desc.slot << 32)
    assert columns[1:4] == [1, 2, 0]


def test_scatter_layers_and_groups():
    # One PRB, DMRS on symbol 2 with one CDM group: data on the six odd subcarriers
    desc = Descriptor(prb=frozenset([5]), s=2, l=1, dmrs=frozenset([2]), qm=2, layers=2,
                      bg=1, zc=2, kp=44, ncb=132, rv=0, c=1)
    symbols = slot.slot_data(desc, CrsConfig(), [bytes(range(132))])
    mask, data = symbols[2]
    assert mask == [False, True] * 6

    # E 24 gives rows e[0..11] and e[12..23], and each RE takes two layer groups
    assert list(data[0:4]) == [0, 0, 0, 0]
    assert list(data[4:8]) == [0, 12, 1, 13]
    assert list(data[12:16]) == [2, 14, 3, 15]
    assert list(data[44:48]) == [10, 22, 11, 23]
    assert all(not any(m) for m, _ in symbols[:2] + symbols[3:])


def test_symbol_frame_layout():
    desc = Descriptor(frame=900, slot=7, prb=frozenset([5]), qm=2, layers=2)
    mask = [False, True] * 6
    data = bytes([0, 0, 0, 0, 1, 0, 0, 0] * 6)
    words = frames.symbol_frame(3, 900, 7, 9, 0, desc, mask, data)
    assert words[:7] == [0x00070903, 0x02020384, 1 << 5, 0, 0, 0, 12 | 2 << 16]
    assert words[7] == 0xAAA
    assert words[8] == 0x10101010 and words[9] == 0x00001010
    assert words[10] == 0
    assert len(words) == 12 and frames.check_symbol_frame(words)


def test_synthesized_frame():
    words = frames.symbol_frame(1, 1023, 9, 13, EMPTY)
    assert words[:7] == [0x00090D01, 1023, 0, 0, 0, 0, 0]
    assert words[7] == EMPTY
    assert len(words) == 9 and frames.check_symbol_frame(words)
    words[3] ^= 4
    assert not frames.check_symbol_frame(words)


def test_symbol_start_table():
    # 38.211 section 5.3.1 at 15 kHz: 2,208 samples for symbols 0 and 7, 2,192 otherwise
    assert nr.symbol_starts() == nr.SYMBOL_START
    assert nr.SYMBOL_START[7] == 45000 and nr.SYMBOL_START[13] == 83578
