"""Reserved resource patterns, their availability rule and their host sequence"""

import textwrap

import pytest

from fallow_model import frames, gen, patterns, remap, scenario, slot
from fallow_model.nr import BAD_DESCRIPTOR, EMPTY, CrsConfig, Descriptor
from fallow_model.patterns import PatternTable, PrbPattern, RePattern

from test_gen import read_frames


def bits(value):
    return sorted(n for n in range(value.bit_length()) if value >> n & 1)


# CSI-RS rows, 38.211 section 7.4.1.5.3, Table 7.4.1.5.3-1

def test_row_1_tracking_reference_signal():
    # Row 1: one port, density 3, k-bar = k0, k0 + 4, k0 + 8 in symbol l0
    for k0, expected in ((0, [0, 4, 8]), (3, [3, 7, 11])):
        pattern = patterns.csi_rs_pattern(1, [k0], 6, density=3)
        assert bits(pattern.subcarriers) == expected
        assert bits(pattern.symbols) == [6]
        assert (pattern.first, pattern.count, pattern.step) == (0, 106, patterns.STEP_EVERY)


def test_row_18_density_half():
    # Row 18: 32 ports, cdm8-FD2-TD4, k' = 0, 1 and l' = 0 to 3 from l0
    pattern = patterns.csi_rs_pattern(18, [0, 2, 4, 6], 5, density=0.5, parity="odd", crb_offset=0,
                                      rb_start=4, rb_count=40)
    assert bits(pattern.subcarriers) == list(range(8))
    assert bits(pattern.symbols) == [5, 6, 7, 8]
    assert (pattern.first, pattern.count, pattern.step) == (4, 40, patterns.STEP_ODD)

    # Odd CRBs are even PRBs when carrier PRB 0 is an odd CRB
    assert patterns.csi_rs_pattern(18, [0, 2, 4, 6], 5, density=0.5, parity="odd", crb_offset=3).step \
        == patterns.STEP_EVEN
    assert patterns.csi_rs_pattern(18, [0, 2, 4, 6], 5, density=0.5, parity="even", crb_offset=3).step \
        == patterns.STEP_ODD


@pytest.mark.parametrize("row, k, subcarriers", [
    (13, [0, 4, 8], [0, 1, 4, 5, 8, 9]),
    (14, [2, 6, 10], [2, 3, 6, 7, 10, 11]),
    (16, [0, 2, 4, 6], [0, 1, 2, 3, 4, 5, 6, 7]),
    (17, [4, 6, 8, 10], [4, 5, 6, 7, 8, 9, 10, 11]),
])
def test_rows_with_l1(row, k, subcarriers):
    # Rows 13 and 16 take l0, l0 + 1, l1 and l1 + 1 for every k, rows 14 and 17 l0 and l1 with l' = 0, 1
    pattern = patterns.csi_rs_pattern(row, k, 4, 8, density=1)
    assert bits(pattern.subcarriers) == subcarriers
    assert bits(pattern.symbols) == [4, 5, 8, 9]
    with pytest.raises(ValueError):
        patterns.csi_rs_pattern(row, k, 4, density=1)


@pytest.mark.parametrize("row, ports", [
    (1, 3), (2, 1), (3, 2), (4, 4), (5, 4), (6, 8), (7, 8), (8, 8), (9, 12), (10, 12),
    (11, 16), (12, 16), (13, 24), (14, 24), (15, 24), (16, 32), (17, 32), (18, 32),
])
def test_every_row_places_one_re_per_port(row, ports):
    # At density 1 a resource of X ports takes X REs of each PRB (row 1: three REs of one port)
    count = 1 + max(i for i, _ in patterns.CSI_RS_ROWS[row][2])
    k = [0] if row in (1, 4) else [2 * i for i in range(count)]
    pattern = patterns.csi_rs_pattern(row, k, 2, 8, density=3 if row == 1 else 1)
    assert len(bits(pattern.subcarriers)) * len(bits(pattern.symbols)) == ports


def test_rows_in_one_symbol_pair():
    assert bits(patterns.csi_rs_pattern(4, [4], 3).subcarriers) == [4, 5, 6, 7]
    row5 = patterns.csi_rs_pattern(5, [6], 3)
    assert bits(row5.subcarriers) == [6, 7] and bits(row5.symbols) == [3, 4]
    row8 = patterns.csi_rs_pattern(8, [0, 6], 9)
    assert bits(row8.subcarriers) == [0, 1, 6, 7] and bits(row8.symbols) == [9, 10]
    row15 = patterns.csi_rs_pattern(15, [0, 4, 8], 6, density=0.5, parity="even")
    assert bits(row15.subcarriers) == [0, 1, 4, 5, 8, 9] and bits(row15.symbols) == [6, 7, 8, 9]


def test_csi_rs_rejects_what_the_table_does_not_hold():
    for args, fields in (((4, [0], 3), {"density": 0.5}), ((1, [0], 3), {"density": 1}),
                         ((6, [0, 2], 3), {}), ((18, [0, 2, 4, 6], 11), {}), ((2, [12], 3), {}),
                         ((2, [0], 3), {"density": 0.5}), ((2, [0], 3), {"rb_start": 100, "rb_count": 7})):
        with pytest.raises(ValueError):
            patterns.csi_rs_pattern(*args, **fields)


# LTE PSS, SSS and PBCH, 36.211 sections 6.11.1.2, 6.11.2.2 and 6.6.4

def test_lte_sync_symbols_and_rbs():
    # The 72 subcarriers around the DC at NR subcarrier 636 span NR 600 to 672, PRBs 50 to 56
    subframe0 = patterns.lte_sync_pattern(636, 100, 0)
    assert bits(subframe0.prbs) == list(range(50, 57))
    assert bits(subframe0.symbols) == [5, 6, 7, 8, 9, 10]
    assert bits(patterns.lte_sync_pattern(636, 100, 5).symbols) == [5, 6]

    # A DC 36 subcarriers into a PRB boundary pair leaves whole PRBs 1 to 6 and one subcarrier of PRB 7
    assert bits(patterns.lte_sync_pattern(48, 6, 0).prbs) == list(range(1, 8))

    # The six central RBs of a carrier at the NR band edge are clipped to the NR carrier
    assert bits(patterns.lte_sync_pattern(1260, 25, 5).prbs) == [102, 103, 104, 105]
    with pytest.raises(ValueError):
        patterns.lte_sync_pattern(636, 100, 1)


def test_lte_sync_matches_the_crs_grid():
    # Every LTE subcarrier of the six central RBs lies in a reserved PRB
    crs = CrsConfig(ports=1, lte_rbs=25, lte_dc=150)
    pattern = patterns.lte_sync_pattern(crs.lte_dc, crs.lte_rbs, 0)
    central = [n for n in range(1272) if remap.lte_subcarrier(n, crs) is not None
               and 150 - 36 <= remap.lte_subcarrier(n, crs) < 150 + 36]
    assert len(central) == 72
    assert {n // 12 for n in central} == set(bits(pattern.prbs))


# SS/PBCH block, 38.211 section 7.4.3.1

def test_ssb():
    plain = patterns.ssb_pattern(30, 2, 0)
    assert bits(plain.prbs) == list(range(30, 50)) and bits(plain.symbols) == [2, 3, 4, 5]
    shifted = patterns.ssb_pattern(30, 8, 6)
    assert bits(shifted.prbs) == list(range(30, 51)) and bits(shifted.symbols) == [8, 9, 10, 11]
    assert bits(patterns.ssb_pattern(86, 0, 0).prbs) == list(range(86, 106))
    for args in ((86, 0, 1), (0, 11, 0), (0, 0, 12)):
        with pytest.raises(ValueError):
            patterns.ssb_pattern(*args)


# Register words

def test_register_words():
    full = PrbPattern(patterns.bitmap(range(106)), patterns.bitmap(range(14)))
    assert full.words() == [0xFFFF_FFFF] * 3 + [0x3FFF_03FF]
    re = RePattern(5, 100, patterns.STEP_ODD, 0x811, 0x2001)
    assert re.words() == [0x0002_6405, 0x2001_0811]

    table = PatternTable(prb=(PrbPattern(), PrbPattern(1 << 97, 1 << 13), PrbPattern(), PrbPattern()),
                         re=(RePattern(),) * 7 + (re,))
    words = table.words()
    assert len(words) == 32 and words[7] == 0x2000_0002 and words[30:] == re.words()
    assert PatternTable.from_words(words) == table

    # Undefined bits are dropped
    assert PatternTable.from_words([0xFFFF_FFFF] * 32).words()[3] == 0x3FFF_03FF
    assert PatternTable.from_words([0xFFFF_FFFF] * 32).words()[16:18] == [0x0003_7F7F, 0x3FFF_0FFF]


# RE availability

def single(symbol, desc, crs, table, prb=0):
    return [sc for sc in range(12) if remap.allowed(prb, sc, symbol, desc, crs, table)]


def plain_desc(**fields):
    params = dict(prb=frozenset(range(0, 8)), s=0, l=14, dmrs=frozenset([2]), c=1)
    params.update(fields)
    return Descriptor(**params)


def test_prb_pattern_blocks_whole_prbs_and_keeps_positions():
    table = PatternTable(prb=(PrbPattern(patterns.bitmap([2, 3]), patterns.bitmap([5])),) + (PrbPattern(),) * 3)
    crs = CrsConfig()
    desc = plain_desc(reserve=0x001)
    masks = remap.slot_masks(desc, crs, table)
    assert all(len(mask) == 8 * 12 for mask in masks)
    assert masks[5][24:48] == [False] * 24 and all(masks[5][:24]) and all(masks[5][48:])
    assert all(masks[6])

    # Not selected, or selected with no table, nothing is reserved
    assert remap.slot_masks(plain_desc(reserve=0x002), crs, table) == remap.slot_masks(plain_desc(), crs)
    assert remap.slot_masks(desc, crs, None) == remap.slot_masks(plain_desc(), crs)


@pytest.mark.parametrize("step, prbs", [(patterns.STEP_EVERY, [3, 4, 5, 6]), (patterns.STEP_EVEN, [4, 6]),
                                        (patterns.STEP_ODD, [3, 5]), (patterns.STEP_NONE, [])])
def test_re_pattern_range_and_step(step, prbs):
    table = PatternTable(re=(RePattern(),) * 5 + (RePattern(3, 4, step, 0x003, 1 << 9),) + (RePattern(),) * 2)
    desc = plain_desc(reserve=1 << 9)
    for prb in range(8):
        expected = list(range(2, 12)) if prb in prbs else list(range(12))
        assert single(9, desc, CrsConfig(), table, prb) == expected
        assert single(8, desc, CrsConfig(), table, prb) == list(range(12))


def test_reserved_res_count_once():
    # A zero-power CSI-RS on the CRS REs and on a DMRS symbol removes nothing more
    crs = CrsConfig(ports=2, vshift=0, lte_rbs=6, lte_dc=36)
    desc = plain_desc(prb=frozenset([0, 1, 2]), reserve=0x030)
    table = PatternTable(re=(RePattern(0, 106, 0, 0x249, 1 << 0), RePattern(0, 106, 0, 0x555, 1 << 2))
                         + (RePattern(),) * 6)
    assert remap.re_counts(desc, crs, table) == remap.re_counts(plain_desc(prb=frozenset([0, 1, 2])), crs)

    # Overlapping patterns reserve an RE once
    both = PatternTable(prb=(PrbPattern(1, 1 << 5),) + (PrbPattern(),) * 3,
                        re=(RePattern(0, 1, 0, 0xFFF, 1 << 5),) + (RePattern(),) * 7)
    counts = remap.re_counts(plain_desc(reserve=0x011), CrsConfig(), both)
    assert counts[5] == 7 * 12


def test_descriptor_reserve_field():
    assert plain_desc(reserve=0xFFF).problems() == []
    assert plain_desc(reserve=0x1000).problems() == ["reserve"]
    payload = frames.descriptor_payload(plain_desc(reserve=0xA5C))
    assert payload[30:32] == bytes([0x5C, 0x0A])
    assert frames.parse_descriptor_payload(payload)["reserve"] == 0xA5C


def test_emptied_symbol_and_too_few_res():
    # A symbol whose REs are all reserved keeps its positions with no data, and Q < C is a bad descriptor
    table = PatternTable(prb=(PrbPattern(patterns.bitmap(range(106)), 1 << 7),
                              PrbPattern(patterns.bitmap(range(106)), (1 << 14) - 1), PrbPattern(), PrbPattern()))
    desc = Descriptor(frame=3, slot=1, prb=frozenset(range(4)), s=0, l=14, dmrs=frozenset([2]), qm=2,
                      bg=2, zc=16, kp=160, ncb=800, c=1, reserve=0x001)
    buffers = [bytes(800)]
    words = slot.slot_frames(0, 3, 1, desc, CrsConfig(), buffers, patterns=table)
    assert words[7][6] & 0xFFFF == 48 and not any(words[7][7:9]) and words[7][-2] == 0
    desc.reserve = 0x002
    empty = slot.slot_frames(0, 3, 1, desc, CrsConfig(), buffers, patterns=table)
    assert all(frame[-2] == EMPTY | BAD_DESCRIPTOR for frame in empty)


# Host sequence and bound tables

CASE = textwrap.dedent("""
    seed: 5
    slots: 6
    r0: 20000
    crs:
      0: {ports: 2, vshift: 1, lte_rbs: 25, lte_dc: 300}
    patterns:
      0:
        prb:
          0: {prb: "20-25", symbols: [5, 6]}
          1: {lte_sync: {subframe: 0}}
        re:
          1: {csi_rs: {row: 1, k: [1], l0: 5, density: 3, rb_start: 0, rb_count: 106}}
    pattern_changes:
      - {slot: 2, at_us: 50, carrier: 0, prb: {0: {prb: "40-45", symbols: [3]}}}
      - {slot: 3, at_us: 20, carrier: 0, re: {3: {first: 10, count: 5, step: odd, subcarriers: [11], symbols: [13]}}}
    crs_changes:
      - {slot: 3, at_us: 20, carrier: 0, ports: 4}
    descriptor: {prb: 0-50, qm: 4, layers: 2, bg: 2, zc: 16, c: 3}
    carriers:
      0: {reserve: 0x0A3}
      1: {slots: {3: {bad: {reserve: 0x1000}}}}
""")


def generate(tmp_path, text, name="case"):
    path = tmp_path / (name + ".yaml")
    path.write_text(text)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / name))
    events = [line.split() for line in (tmp_path / name / "events.txt").read_text().splitlines()]
    return case, events


def test_pattern_sequence(tmp_path):
    case, events = generate(tmp_path, CASE)
    slot_ns = [case.slot_start_ns(index) for index in range(6)]

    # Every pattern word is written and read back before the first COMMIT
    commits = [int(e[1]) for e in events if e[0] == "qspi_write" and e[2] == "004"]
    assert commits == [150_000, slot_ns[2] + 50_000, slot_ns[3] + 20_000]
    initial = [e for e in events if e[0] in ("qspi_write", "qspi_read") and int(e[1]) < commits[0]
               and 0x400 <= int(e[2], 16) < 0x480]
    written = {e[2]: e[3] for e in initial if e[0] == "qspi_write"}
    assert written == {e[2]: e[3] for e in initial if e[0] == "qspi_read"}
    assert written["410"] == "%08x" % patterns.bitmap(range(22, 29))
    assert written["44c"] == "00200222"

    # COMMIT_STATUS: bank 1 after the first COMMIT, bank 0 after the second, and the third pending on
    # carrier 0, whose slot 2 still uses bank 1 until its last release 150.96 us into slot 3
    status = {int(e[1]): e[3] for e in events if e[0] == "qspi_read" and e[2] == "030"}
    assert status[commits[0] + 1_000] == "00000f00"
    assert status[commits[1] + 1_000] == "00000000"
    assert status[commits[2] + 1_000] == "00000e01"
    assert case.timeline.commit_status(slot_ns[3] + 152_000) == 0xF00

    # CRS_ACTIVE keeps the old value while the COMMIT is pending
    active = {int(e[1]): e[3] for e in events if e[0] == "qspi_read" and e[2] == "104"}
    assert active[commits[2] + 2_000] == "%08x" % (0x8000_0000 | case.crs_initial[0].register())
    assert case.timeline.active_at(0, slot_ns[3] + 152_000).ports == 4

    # Each slot binds the tables committed before its start
    assert case.patterns_for(0, 1).prb[0] == PrbPattern(patterns.bitmap(range(20, 26)), 0x60)
    assert case.patterns_for(0, 3).prb[0] == PrbPattern(patterns.bitmap(range(40, 46)), 0x8)
    assert case.patterns_for(0, 3).re[3] == RePattern()
    assert case.patterns_for(0, 4).re[3] == RePattern(10, 5, patterns.STEP_ODD, 0x800, 0x2000)

    # Slot 1 loses PRBs 20 to 25 in symbols 5 and 6 and the TRS REs, slot 3 PRBs 40 to 45 in symbol 3
    entries = {(head[0], head[1]): words for head, words in read_frames(tmp_path / "case" / "expect0.txt", 4, 8)}
    assert entries[1, 5][6] & 0xFFFF == 51 * 12
    mask = frames.int_to_bits(sum(entries[1, 5][7 + n] << 32 * n for n in range(20)), 612)
    assert not any(mask[20 * 12:26 * 12]) and mask[19 * 12 + 0] == 1 and mask[19 * 12 + 1] == 0
    mask = frames.int_to_bits(sum(entries[3, 3][7 + n] << 32 * n for n in range(20)), 612)
    assert not any(mask[40 * 12:46 * 12]) and all(mask[:40 * 12])

    # A descriptor with bit 12 set goes out with bytes 30 and 31 and is rejected
    bad = {(head[0], head[1]): words for head, words in read_frames(tmp_path / "case" / "expect1.txt", 4, 8)}
    assert all(bad[3, k][-2] == EMPTY | BAD_DESCRIPTOR for k in range(14))


def test_reserve_zero_keeps_release_1_2_frames(tmp_path):
    plain = CASE.replace("0: {reserve: 0x0A3}", "0: {reserve: 0}")
    head, tail = plain.split("patterns:\n", 1)
    without = head + tail[tail.index("crs_changes:"):]
    generate(tmp_path, plain, "plain")
    generate(tmp_path, without, "without")
    for carrier in range(4):
        name = "expect%d.txt" % carrier
        assert (tmp_path / "plain" / name).read_text() == (tmp_path / "without" / name).read_text()


def test_refused_accesses(tmp_path):
    # A generated pattern write inside the pending window is refused by the board, so the case is refused
    inside = CASE.replace("pattern_changes:\n", "pattern_changes:\n  - {slot: 3, at_us: 100, carrier: 0, "
                          "re: {4: {first: 0, count: 1, subcarriers: [0], symbols: [0]}}}\n")
    with pytest.raises(scenario.ScenarioError, match="pending"):
        generate(tmp_path, inside, "inside")

    # A read close to the switch of the pending COMMIT, and a pattern write close to its take,
    # could go either way
    for access in ("read: 0x030, expect: 0", "write: 0x408, data: 1"):
        for at_us in ((151.16, 151.20) if "read" in access else (150.60, 150.68)):
            near = CASE + "host:\n  - {slot: 3, at_us: %s, %s}\n" % (at_us, access)
            with pytest.raises(scenario.ScenarioError, match="within"):
                generate(tmp_path, near, "near")

    # A case's own shadow write is refused while pending and taken after it
    raw = CASE + textwrap.dedent("""
        host:
          - {slot: 3, at_us: 60, write: 0x408, data: 0xFFFFFFFF}
          - {slot: 3, at_us: 61, read: 0x010, expect: 0x80, mask: 0x80}
          - {slot: 3, at_us: 300, write: 0x4C8, data: 0xFFFFFFFF}
    """)
    case, events = generate(tmp_path, raw, "raw")
    assert case.timeline.carriers[0].refused == [case.slot_start_ns(3) + 60_000]
    sweep = {e[2]: e[3] for e in events if e[0] == "qspi_read" and int(e[1]) > case.slot_start_ns(5)}
    assert sweep["408"] == "00000000" and sweep["4c8"] == "00037f7f"


def test_scenario_errors(tmp_path):
    for bad in ("patterns: {0: {prb: {4: {}}}}", "patterns: {0: {re: {0: {csi_rs: {row: 19, k: [0], l0: 2}}}}}",
                "patterns: {0: {prb: {0: {prb: 106, symbols: [1]}}}}",
                "patterns: {0: {re: {0: {step: sideways}}}}",
                "pattern_changes: [{slot: 1, at_us: 999.9, carrier: 0, prb: {}}]"):
        text = "slots: 3\n" + bad + "\n"
        with pytest.raises(scenario.ScenarioError):
            generate(tmp_path, text, "bad")
    with pytest.raises(scenario.ScenarioError, match="reserve"):
        generate(tmp_path, "slots: 3\ndescriptor: {reserve: 0x1000}\n", "bad")
