"""1024QAM: ten interleaver rows, the symbol limit and frame sizes"""

import random
import textwrap

import pytest

from fallow_model import frames, gen, ratematch, remap, scenario, slot
from fallow_model.nr import BAD_DESCRIPTOR, EMPTY, CrsConfig, Descriptor

from test_gen import expected_words, read_frames


def wide(prb, layers, qm=10, c=1, **fields):
    return Descriptor(prb=frozenset(prb), s=0, l=14, dmrs=frozenset([2]), qm=qm, layers=layers,
                      bg=1, zc=384, kp=8448, ncb=25344, rv=0, c=c, **fields)


def test_interleave_ten_rows():
    # E 30 gives ten rows of three, read column by column
    f = ratematch.interleave(bytes(range(30)), 10)
    assert list(f[:10]) == [0, 3, 6, 9, 12, 15, 18, 21, 24, 27]
    assert list(f[10:20]) == [1, 4, 7, 10, 13, 16, 19, 22, 25, 28]
    assert list(f[20:]) == [2, 5, 8, 11, 14, 17, 20, 23, 26, 29]


def test_ten_rows_match_standard_loop():
    generator = random.Random(10)
    for _ in range(100):
        bg = generator.choice([1, 2])
        zc = generator.choice([2, 8, 36, 384])
        k = (22 if bg == 1 else 10) * zc
        n = (66 if bg == 1 else 50) * zc
        kp = generator.randint(2 * zc, k)
        fillers, start = k - kp, kp - 2 * zc
        ncb = generator.randint(max(start + fillers, fillers + 64), n)
        desc = Descriptor(bg=bg, zc=zc, kp=kp, ncb=ncb, rv=generator.randint(0, 3), qm=10,
                          layers=generator.randint(1, 4))
        d = bytes(generator.getrandbits(1) if not start <= i < start + fillers else 0
                  for i in range(ncb))

        # E from well below Ncb' (puncturing) to several laps (repetition)
        e_length = 10 * desc.layers * generator.randint(1, 3 * ncb // (10 * desc.layers) + 2)
        chosen = ratematch.select_reference(d, ratematch.k0(bg, desc.rv, ncb, zc), e_length,
                                            lambda position: start <= position < start + fillers)
        rows = e_length // 10
        assert ratematch.rate_match(d, desc, e_length) == bytes(
            chosen[i * rows + j] for j in range(rows) for i in range(10))


@pytest.mark.parametrize("prbs, layers, qm, c, accepted", [
    (84, 4, 10, 1, True),      # 40,320 bits
    (85, 4, 10, 1, False),     # 40,800 bits
    (106, 3, 10, 1, True),     # 38,160 bits
    (106, 4, 10, 1, False),    # 50,880 bits
    (106, 4, 10, 0, True),     # no PDSCH, the limit does not apply
    (106, 4, 8, 1, True),      # 40,704 bits, the largest symbol
    (106, 1, 10, 64, True),
])
def test_symbol_limit(prbs, layers, qm, c, accepted):
    desc = wide(range(prbs), layers, qm, c)
    assert (desc.problems() == []) == accepted
    if not accepted:
        assert desc.problems() == ["symbol_bits"]


def test_symbol_limit_counts_allocated_prbs():
    # 84 PRBs spread over the carrier pass, one more anywhere fails
    spread = list(range(0, 40)) + list(range(62, 106))
    assert wide(spread, 4).problems() == []
    assert wide(spread + [50], 4).problems() == ["symbol_bits"]


@pytest.mark.parametrize("qm", [0, 3, 9, 12, 16])
def test_other_qm_rejected(qm):
    assert "qm" in wide(range(4), 1, qm).problems()


def test_beyond_limit_is_empty_slot():
    desc = wide(range(85), 4)
    words = slot.slot_frames(1, 7, 3, desc, CrsConfig(), [bytes(25344)])
    assert len(words) == 14
    for symbol, frame in enumerate(words):
        assert frame == frames.symbol_frame(1, 7, 3, symbol, EMPTY | BAD_DESCRIPTOR)


def test_template_without_pdsch():
    desc = wide(range(106), 4, c=0)
    words = slot.slot_frames(2, 7, 3, desc, CrsConfig(ports=4, vshift=1, lte_rbs=100, lte_dc=636), [])
    for symbol, frame in enumerate(words):
        assert frame == frames.symbol_frame(2, 7, 3, symbol, 0)
        assert len(frame) == 9 and frame[1] == 7 and frame[6] == 0 and frame[7] == 0


@pytest.mark.parametrize("prbs, layers, mask_words, data_words", [
    (84, 4, 32, 1260),    # 40,320 bits
    (106, 3, 40, 1193),   # 38,160 bits, the last data word half full
    (106, 1, 40, 398),    # 12,720 bits
    (1, 4, 1, 15),        # 480 bits
])
def test_frame_words(prbs, layers, mask_words, data_words):
    desc = wide(range(prbs), layers)
    npos = 12 * prbs
    width = 10 * layers
    data = bytes(random.Random(prbs).getrandbits(1) for _ in range(npos * width))
    words = frames.symbol_frame(0, 1, 2, 5, 0, desc, [True] * npos, data)
    assert len(words) == 7 + mask_words + data_words + 2
    assert words[1] >> 16 & 0xFF == 10 and words[1] >> 24 == layers
    assert words[6] == npos | data_words << 16
    assert words[7 + mask_words:7 + mask_words + data_words] == frames.pack_words(data, data_words)
    assert frames.check_symbol_frame(words)


def test_largest_frames():
    # H0 to CRC: 1,301 words at 4 layers over 84 PRBs, 1,321 at the released largest symbol
    counts = {}
    for prbs, layers, qm in ((84, 4, 10), (106, 3, 10), (106, 4, 8)):
        desc = wide(range(prbs), layers, qm)
        npos = 12 * prbs
        counts[prbs, layers, qm] = len(frames.symbol_frame(0, 0, 0, 0, 0, desc, [True] * npos,
                                                           bytes(npos * layers * qm)))
    assert counts == {(84, 4, 10): 1301, (106, 3, 10): 1242, (106, 4, 8): 1321}


def test_scatter_forty_bit_positions():
    # One PRB, 4 layers, DMRS with one CDM group on symbol 2: six odd subcarriers of 40 bits
    desc = Descriptor(prb=frozenset([9]), s=2, l=1, dmrs=frozenset([2]), qm=10, layers=4,
                      bg=1, zc=2, kp=44, ncb=132, rv=0, c=1)
    buffer = bytes(range(132))
    mask, data = slot.slot_data(desc, CrsConfig(), [buffer])[2]
    assert mask == [False, True] * 6

    # E 240 gives ten rows of 24, so group g takes e[j] for rows i = 0 to 9 at column g
    e = ratematch.select(list(buffer), 0, 240)
    f = [e[24 * i + j] for j in range(24) for i in range(10)]
    for position in range(12):
        field = list(data[40 * position:40 * position + 40])
        if position % 2 == 0:
            assert field == [0] * 40
            continue
        re = position // 2
        for layer in range(4):
            group = 4 * re + layer
            assert field[10 * layer:10 * layer + 10] == f[10 * group:10 * group + 10]


QAM1024 = textwrap.dedent("""
    seed: 12
    slots: 4
    warmup: 0
    start: {frame: 300, slot: 4}
    crs:
      0: {ports: 1, vshift: 5, lte_rbs: 6, lte_dc: 40}
      1: {ports: 2, vshift: 1, lte_rbs: 6, lte_dc: 30}
      2: {ports: 4, vshift: 2, lte_rbs: 15, lte_dc: 80}
    descriptor: {prb: 0-4, dmrs: [2], qm: 10, layers: 4, bg: 2, zc: 20, fillers: 12, c: 3,
                 rv: [3, 0, 1, 2]}
    carriers:
      0: {mbsfn: {subframes: [5, 6], frames: all}, ncb: 500}
      1: {layers: 3, c: 5, cdm_groups: 2, s: 1, l: 12, qm: [10, 2, 10, 6]}
      2: {layers: [1, 2, 3, 4], prb: "0,3,5-6"}
      3:
        slots:
          1: {bad: {prb: "0-84"}}
          2: {prb: 0-105, c: 0}
          3: {prb: 0-83, s: 12, l: 2, dmrs: [12], c: 2, zc: 384, fillers: 0}
""")


def test_generated_qam1024_case(tmp_path):
    path = tmp_path / "case.yaml"
    path.write_text(QAM1024)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / "out"))
    out = tmp_path / "out"

    # Take each descriptor and its codeblocks back from the input links
    received = {}
    for link in (0, 1):
        for (carrier, index, _, _), columns in read_frames(out / ("link%d.txt" % link), 4, 16):
            header, payload = frames.check_input_frame(columns)
            entry = received.setdefault((carrier, index), {"blocks": []})
            if header[0] == 1:
                entry["frame"] = int.from_bytes(header[2:4], "little")
                entry["slot"] = header[4]
                entry["desc"] = frames.parse_descriptor_payload(payload)
            else:
                entry["blocks"].append(frames.int_to_bits(int.from_bytes(payload, "little"),
                                                          entry["desc"]["ncb"]))
    assert received[3, 1]["desc"]["qm"] == 10 and received[3, 1]["desc"]["layers"] == 4
    assert len(received[3, 1]["desc"]["prb"]) == 85

    # Rebuild every frame with the standard selection loop and a plain scatter
    crs_table = {0: CrsConfig(1, 5, 6, 40), 1: CrsConfig(2, 1, 6, 30), 2: CrsConfig(4, 2, 15, 80),
                 3: CrsConfig()}
    data_frames = 0
    for carrier in range(4):
        for (index, symbol, _, flags), words in read_frames(out / ("expect%d.txt" % carrier), 4, 8):
            assert flags == 0 and frames.check_symbol_frame(words)
            entry = received[carrier, index]
            desc = Descriptor(frame=entry["frame"], slot=entry["slot"], **entry["desc"])
            if index == 0:
                # Slot 0 is bound before the first COMMIT, so it goes out empty
                assert words == frames.symbol_frame(carrier, desc.frame, desc.slot, symbol, EMPTY)
                continue
            if desc.problems():
                assert (carrier, index) == (3, 1) and words[7] == EMPTY | BAD_DESCRIPTOR
                continue
            if desc.c == 0 or not desc.s <= symbol < desc.s + desc.l:
                assert words == frames.symbol_frame(carrier, desc.frame, desc.slot, symbol, 0)
                continue
            crs = crs_table[carrier]
            assert words == expected_words(carrier, desc.frame, desc.slot, symbol, desc, crs,
                                           entry["blocks"])
            data_frames += 1
    assert data_frames > 110


def test_limit_enforced_by_generator(tmp_path):
    # A descriptor past the limit must be marked bad, or the scenario is refused
    path = tmp_path / "over.yaml"
    path.write_text("slots: 2\ndescriptor: {prb: 0-84, qm: 10, layers: 4, bg: 2, zc: 16, c: 2}\n")
    with pytest.raises(scenario.ScenarioError, match="symbol_bits"):
        scenario.load(str(path))
    path.write_text("slots: 2\ndescriptor: {prb: 0-105, qm: 10, layers: 4, bg: 2, zc: 16, c: 0}\n")
    case = scenario.load(str(path))
    assert not case.carrier_slots[0, 1].bad


def test_bad_prb_override(tmp_path):
    # A bad PRB set is given as a scenario string and sent as parsed
    path = tmp_path / "prb.yaml"
    path.write_text("slots: 2\ndescriptor: {prb: 0-83, qm: 10, layers: 4, bg: 2, zc: 16, c: 2}\n"
                    "carriers: {1: {slots: {1: {bad: {prb: \"0-84\"}}}}}\n")
    case = scenario.load(str(path))
    entry = case.carrier_slots[1, 1]
    assert entry.bad and entry.desc.prb == frozenset(range(85))
    payload = frames.descriptor_payload(entry.desc)
    assert int.from_bytes(payload[0:14], "little") == (1 << 85) - 1


def test_counters_checked(tmp_path):
    # The register sweep expects the listed counters and reads the others
    path = tmp_path / "counters.yaml"
    path.write_text("slots: 3\ndescriptor: {prb: 0-3, qm: 10, layers: 2, bg: 2, zc: 16, c: 2}\n"
                    "counters: {bad_desc: {1: 2, 2: 0}, slot_error: {0: 0}}\n"
                    "host: [{slot: 1, at_us: 900, write: 0x010, data: 0x1f},\n"
                    "       {slot: 2, at_us: 300, read: 0x010, expect: 0}]\n")
    gen.generate(scenario.load(str(path)), str(tmp_path / "out"))
    reads = [line.split() for line in (tmp_path / "out" / "events.txt").read_text().splitlines()
             if line.startswith("qspi")]
    values = {(fields[0], fields[2]): fields[3] for fields in reads}
    assert values["qspi_read", "15c"] == "00000002"
    assert values["qspi_read", "19c"] == "00000000"
    assert values["qspi_read", "118"] == "00000000"
    assert values["qspi_read", "11c"] == "x" and values["qspi_read", "1dc"] == "x"
    assert ["qspi_write", "1940000", "010", "0000001f"] in reads
    assert ["qspi_read", "2340000", "010", "00000000"] in reads
    for bad in ("counters: {late: {0: 1}}\n", "counters: {bad_desc: {4: 1}}\n",
                "host: [{slot: 1, at_us: 10, read: 0x010}]\n"):
        path.write_text("slots: 2\n" + bad)
        with pytest.raises(scenario.ScenarioError):
            scenario.load(str(path))
