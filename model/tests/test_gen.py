"""Case generator, checked by decoding its own output"""

import glob
import os
import textwrap

import pytest

from fallow_model import frames, gen, ratematch, remap, scenario
from fallow_model.nr import CrsConfig, Descriptor

SCENARIO = textwrap.dedent("""
    seed: 9
    slots: 5
    start: {frame: 517, slot: 8}
    crs:
      0: {ports: 1, vshift: 3, lte_rbs: 6, lte_dc: 40}
      1: {ports: 2, vshift: 5, lte_rbs: 6, lte_dc: 30}
      2: {ports: 4, vshift: 1, lte_rbs: 15, lte_dc: 80}
    crs_changes:
      - {slot: 2, carrier: 1, ports: 4, vshift: 0}
    descriptor: {prb: 0-3, dmrs: [3], qm: 4, layers: 2, bg: 2, zc: 16, fillers: 24, c: 3,
                 rv: [0, 2, 3, 1]}
    carriers:
      0: {mbsfn: {subframes: [1, 8], frames: even}, ncb: 700}
      1: {qm: 8, layers: 1, c: 1, cdm_groups: 2, s: 2, l: 9}
      2: {slots: {3: absent, 4: {c: 0}}}
      3: {qm: 6, layers: 3, prb: "1,4-5", slots: {2: {bad: {qm: 3}}}}
    errors:
      - {carrier: 0, slot: 3, cb: 1, kind: crc}
      - {carrier: 3, slot: 3, cb: 0, kind: lost_start}
""")


def read_frames(path, header_fields, word_digits):
    entries, lines = [], open(path).read().split()
    i = 0
    while i < len(lines):
        assert lines[i] == "frame"
        head = [int(x) for x in lines[i + 1:i + 1 + header_fields]]
        count = head[2]
        start = i + 1 + header_fields
        words = [int(x, 16) for x in lines[start:start + count]]
        assert all(len(x) == word_digits for x in lines[start:start + count])
        entries.append((head, words))
        i = start + count
    return entries


def expected_words(carrier, frame, slot, symbol, desc, crs, blocks):
    """Rebuild one symbol frame with the standard selection loop and a plain scatter."""
    masks = [[remap.allowed(p, sc, k, desc, crs) for p in sorted(desc.prb) for sc in range(12)]
             for k in range(14)]
    q = sum(map(sum, masks))
    f = []
    for d, e in zip(blocks, ratematch.e_split(q, desc.c, desc.layers, desc.qm)):
        start, count = desc.filler_start, desc.fillers
        chosen = ratematch.select_reference(d, ratematch.k0(desc.bg, desc.rv, desc.ncb, desc.zc),
                                            e, lambda x: start <= x < start + count)
        rows = e // desc.qm
        f += [chosen[i * rows + j] for j in range(rows) for i in range(desc.qm)]
    groups = [f[j:j + desc.qm] for j in range(0, len(f), desc.qm)]
    used = sum(sum(mask) for mask in masks[:symbol]) * desc.layers
    data = []
    for allowed in masks[symbol]:
        if allowed:
            for _ in range(desc.layers):
                data += groups[used]
                used += 1
        else:
            data += [0] * desc.layers * desc.qm
    return frames.symbol_frame(carrier, frame, slot, symbol, 0, desc, masks[symbol], bytes(data))


def test_generated_case(tmp_path, capsys):
    path = tmp_path / "case.yaml"
    path.write_text(SCENARIO)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / "out"))
    out = tmp_path / "out"
    assert "carrier 3 slot 2" in capsys.readouterr().out

    # Events are in time order and end after the last slot
    events = [line.split() for line in (out / "events.txt").read_text().splitlines()]
    times = [int(e[2] if e[0] == "rx_clock_stop" else e[1]) for e in events]
    assert times == sorted(times) and events[-1][0] == "end"
    assert sum(e[0] == "strobe" for e in events) == 5
    params = dict(line.split() for line in (out / "params.txt").read_text().splitlines())
    assert params["slots"] == "5" and params["warmup_slots"] == "2"

    # Decode both links and check every CRC
    received = {}
    for link in (0, 1):
        link_file = out / ("link%d.txt" % link)
        for (carrier, index, ncols, flags), columns in read_frames(link_file, 4, 16):
            assert carrier // 2 == link and len(columns) == ncols
            checked = frames.check_input_frame(columns)
            corrupt = (carrier, index) == (0, 3) and columns[0] >> 40 & 0xFF == 1
            assert (checked is None) == corrupt
            assert flags == (1 if (carrier, index) == (3, 3) and columns[0] >> 40 & 0xFF == 0
                             and columns[0] & 0xFF == 2 else 0)
            if checked is None:
                body = b"".join(c.to_bytes(8, "little") for c in columns[:-1])
                checked = body[:8], body[8:]
            header, payload = checked
            entry = received.setdefault((carrier, index), {"blocks": []})
            if header[0] == 1:
                entry["frame"] = int.from_bytes(header[2:4], "little")
                entry["slot"] = header[4]
                entry["desc"] = frames.parse_descriptor_payload(payload)
            else:
                ncb = entry["desc"]["ncb"]
                entry["blocks"].append(frames.int_to_bits(int.from_bytes(payload, "little"), ncb))
    assert (received[0, 0]["frame"], received[0, 0]["slot"]) == (517, 8)
    assert (received[0, 2]["frame"], received[0, 2]["slot"]) == (518, 0)
    assert [received[0, i]["desc"]["mbsfn"] for i in (0, 1, 2, 3)] == [False, False, False, True]
    assert (2, 3) not in received

    # Compare every expected frame with one rebuilt from the link contents
    crs_table = {0: CrsConfig(1, 3, 6, 40), 1: CrsConfig(2, 5, 6, 30), 2: CrsConfig(4, 1, 15, 80),
                 3: CrsConfig(0, 0, 100, 636)}
    for carrier in range(4):
        entries = read_frames(out / ("expect%d.txt" % carrier), 4, 8)
        assert len(entries) == 5 * 14
        for (index, symbol, nwords, flags), words in entries:
            assert frames.check_symbol_frame(words)
            assert words[0] == carrier | symbol << 8 | (8 + index) % 10 << 16
            if index < 2:
                assert flags == 2
                continue
            marked = (carrier < 2 and index in (3, 4)) or (carrier > 1 and index in (3, 4))
            assert flags == (1 if marked else 0)
            entry = received.get((carrier, index))
            if entry is None:
                assert words[7] == 1 and words[6] == 0
                continue
            desc = Descriptor(frame=entry["frame"], slot=entry["slot"], **entry["desc"])
            if desc.problems() or desc.c == 0 or not desc.s <= symbol < desc.s + desc.l:
                status = 5 if desc.problems() else 0
                assert words == frames.symbol_frame(carrier, desc.frame, desc.slot, symbol, status)
                continue
            crs = crs_table[carrier]
            if (carrier, index) == (1, 3) or (carrier, index) == (1, 4):
                crs = CrsConfig(4, 0, 6, 30)
            assert words == expected_words(carrier, desc.frame, desc.slot, symbol, desc, crs,
                                           entry["blocks"])


CASES = sorted(glob.glob(os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases",
                                     "ci_*.yaml")))


@pytest.mark.parametrize("path", CASES, ids=lambda path: os.path.basename(path))
def test_ci_case(path, tmp_path):
    case = scenario.load(path)
    gen.generate(case, str(tmp_path))
    for carrier in range(4):
        entries = read_frames(tmp_path / ("expect%d.txt" % carrier), 4, 8)
        assert len(entries) == 14 * case.slots
        for (index, symbol, nwords, flags), words in entries:
            assert frames.check_symbol_frame(words)
            assert words[0] & 0xFF == carrier and words[0] >> 8 & 0xFF == symbol
            assert (flags == 2) == (index < case.warmup or index in gen.uncounted_slots(case))
    for link in (0, 1):
        link_file = tmp_path / ("link%d.txt" % link)
        for (carrier, index, ncols, flags), columns in read_frames(link_file, 4, 16):
            expect_good = not case.carrier_slots[carrier, index].errors
            if expect_good:
                assert frames.check_input_frame(columns) is not None


FAULTS = textwrap.dedent("""
    seed: 4
    slots: 7
    start: {frame: 20, slot: 3}
    descriptor: {prb: 0-3, qm: 4, layers: 2, bg: 2, zc: 16, c: 3}
    resets:
      - {kind: pin, slot: 2, at_us: 300, duration_us: 2}
      - {kind: pll_b, slot: 3, at_us: 500, duration_us: 10, marks_next: false}
    lane_errors:
      - {link: 1, lane: 5, slot: 2, at_us: 400, count: 6, marks_next: false}
    stale_frames:
      - {link: 0, slot: 3, count: 2}
    strobes:
      moved: {from: 4, shift_us: -300}
""")


def event_time(fields):
    position = {"rx_clock_stop": 2, "pll_unlock": 2, "lane_error": 3}.get(fields[0], 1)
    return int(fields[position])


def test_reset_and_fault_case(tmp_path):
    path = tmp_path / "faults.yaml"
    path.write_text(FAULTS)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / "out"))
    out = tmp_path / "out"

    # Strobes from slot 4 on come 300 us early, and the flywheel keeps slots 4 and 5
    events = [line.split() for line in (out / "events.txt").read_text().splitlines()]
    assert [event_time(e) for e in events] == sorted(event_time(e) for e in events)
    strobes = [int(e[1]) for e in events if e[0] == "strobe"]
    assert strobes == [40_000 + 1_000_000 * i - (300_000 if i >= 4 else 0) for i in range(7)]
    assert case.slot_start_ns(5) == 5_040_000 and case.slot_start_ns(6) == 5_740_000

    # The reset pin, the lock loss and the lane burst are timed from their slots
    assert ["reset_pin", "2340000", "2000"] in events
    assert ["pll_unlock", "B", "3540000", "10000"] in events
    assert ["lane_error", "1", "5", "2440000", "6"] in events

    # The first access after the board reset waits for its release, a read during it is not
    # checked, and the host loads and commits the configuration again
    accesses = [e for e in events if e[0].startswith("qspi")]
    assert ["qspi_read", "2340050", "000", "x"] in accesses
    first = [e for e in accesses if e[0] == "qspi_write_release"]
    assert len(first) == 1 and first[0][2] == "100"
    after = [e for e in accesses if 2_340_000 < int(e[1]) < 2_400_000]
    assert [e[2] for e in after if e[0] == "qspi_write"][-4:] == ["140", "180", "1c0", "004"]
    assert ["qspi_read", "2354000", "104", "%08x" % (0x8000_0000 | case.crs_initial[0].register())] in after

    # Flags: absent after resets, marked after the lane burst, and in the slot shortened to
    # 700 us symbols 9 to 13 released early as short CUT frames behind symbol 8 in flight
    for carrier in range(4):
        entries = read_frames(out / ("expect%d.txt" % carrier), 4, 8)
        flags = {index: f for (index, _, _, f), _ in entries}
        assert flags[2] == 5 and flags[3] == 5 and flags[4] == 0 and flags[6] == 0
        shortened = [(f, words) for (index, _, _, f), words in entries if index == 5]
        assert [f for f, _ in shortened] == [0] * 8 + [1] + [8] * 5
        for symbol, (_, words) in enumerate(shortened[9:], 9):
            assert len(words) == 9 and words[0] >> 8 & 0xFF == symbol and words[7] == 0x20
    flags = {index: f for (index, _, _, f), _ in read_frames(out / "expect2.txt", 4, 8)}
    assert flags[2] == 5

    # Stale codeblocks of slot 3 follow the descriptors of slot 4 with their own headers
    slot4 = [(carrier, columns) for (carrier, index, _, _), columns in read_frames(out / "link0.txt", 4, 16)
             if index == 4]
    kinds = [(columns[0] & 0xFF, columns[0] >> 32 & 0xFF, columns[0] >> 40 & 0xFF) for _, columns in slot4]
    old = case.numbering(3)[1]
    assert kinds[:2] == [(1, case.numbering(4)[1], 0)] * 2
    assert kinds[2:6] == [(2, old, 1), (2, old, 2), (2, old, 1), (2, old, 2)]


NUMBERING = textwrap.dedent("""
    seed: 5
    slots: 5
    start: {frame: 1023, slot: 8}
    descriptor: {prb: 0-3, qm: 4, layers: 2, bg: 2, zc: 16, c: 3}
    carriers:
      1: {renumber: {from: 3, offset: 7}}
      2: {slots: {3: {early: true}}}
    errors:
      - {carrier: 3, slot: 4, cb: 0, kind: crc, exact: true}
""")


def test_renumbered_early_and_exact_error(tmp_path):
    path = tmp_path / "numbering.yaml"
    path.write_text(NUMBERING)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / "out"))
    out = tmp_path / "out"

    # Carrier 1 numbers slot 3 as 0.8 instead of 0.1 and is expected empty under 0.1
    headers = {(index, columns[0] >> 40 & 0xFF): (columns[0] >> 16 & 0xFFFF, columns[0] >> 32 & 0xFF)
               for (carrier, index, _, _), columns in read_frames(out / "link0.txt", 4, 16)
               if carrier == 1 and columns[0] & 0xFF == 1}
    assert headers[2, 0] == (0, 0) and headers[3, 0] == (0, 8) and headers[4, 0] == (0, 9)
    expected = read_frames(out / "expect1.txt", 4, 8)
    slot3 = [words for (index, _, _, flags), words in expected if index == 3]
    assert all(words[0] >> 16 & 0xFF == 1 and words[7] == 1 for words in slot3)
    assert all(words[0] >> 16 & 0xFF == 9 for (index, _, _, _), words in expected if index == 4)

    # The descriptor of carrier 2 slot 3 is the last frame sent in slot 2
    link1 = read_frames(out / "link1.txt", 4, 16)
    slot2 = [(carrier, columns[0] & 0xFF, columns[0] >> 32 & 0xFF) for (carrier, index, _, _), columns in link1
             if index == 2]
    assert slot2[-1] == (2, 1, 1)
    assert not any(carrier == 2 and kind == 1 for (carrier, index, _, _), columns in link1
                   for kind in [columns[0] & 0xFF] if index == 3)

    # The exact error empties carrier 3 slot 4 with the input error status and marks nothing else
    for carrier in range(4):
        for (index, _, _, flags), words in read_frames(out / ("expect%d.txt" % carrier), 4, 8):
            assert flags == (2 if index < 2 else 0)
            if (carrier, index) == (3, 4):
                assert words[6] == 0 and words[7] == 3


def test_sender_rule(tmp_path):
    text = "slots: 3\ndescriptor: {prb: 0-3, qm: 4, bg: 2, zc: 16, c: 2}\n"
    rules = {}
    for name, extra in (("default", ""), ("early", "sender: run_ahead\n"), ("strobe", "sender: at_strobe\n")):
        path = tmp_path / (name + ".yaml")
        path.write_text(text + extra)
        gen.generate(scenario.load(str(path)), str(tmp_path / name))
        params = dict(line.split() for line in (tmp_path / name / "params.txt").read_text().splitlines())
        rules[name] = params["run_ahead"]
    assert rules == {"default": "0", "early": "1", "strobe": "0"}

    # The link streams do not depend on the rule
    for link in (0, 1):
        name = "link%d.txt" % link
        assert (tmp_path / "early" / name).read_text() == (tmp_path / "default" / name).read_text()

    path = tmp_path / "bad.yaml"
    path.write_text(text + "sender: early\n")
    with pytest.raises(scenario.ScenarioError):
        scenario.load(str(path))


LATE_STROBE = textwrap.dedent("""
    seed: 6
    slots: 7
    start: {frame: 3, slot: 1}
    descriptor: {prb: 0-3, qm: 4, layers: 2, bg: 2, zc: 16, c: 3}
    strobes:
      moved: {from: 2, shift_us: 300}
""")


def test_late_strobe(tmp_path):
    path = tmp_path / "late.yaml"
    path.write_text(LATE_STROBE)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / "out"))
    out = tmp_path / "out"

    # Strobes from slot 2 on come 300 us late, and the flywheel keeps slots 2 to 4
    events = [line.split() for line in (out / "events.txt").read_text().splitlines()]
    strobes = [int(e[1]) for e in events if e[0] == "strobe"]
    assert strobes == [40_000 + 1_000_000 * i + (300_000 if i >= 2 else 0) for i in range(7)]
    starts = [case.slot_start_ns(index) for index in range(8)]
    assert starts == [40_000, 1_040_000, 2_040_000, 3_040_000, 4_040_000, 4_340_000, 5_340_000, 6_340_000]
    assert case.shortened_slot() == 4
    assert events[-1] == ["end", str(6_340_000 + 85_000 - 5_000)]

    # The shortened slot sends symbol 3 whole, maybe aborted, and releases symbols 4 to 13 early
    for carrier in range(4):
        flags = [(index, f) for (index, _, _, f), _ in read_frames(out / ("expect%d.txt" % carrier), 4, 8)]
        assert [f for index, f in flags if index != 4] == [2] * 28 + [0] * 56
        assert [f for index, f in flags if index == 4] == [0, 0, 0, 1] + [8] * 10

    # Three missing strobes, two strays and one re-acquisition
    reads = {e[2]: e[3] for e in events if e[0] == "qspi_read" and e[2] in ("020", "024", "028")}
    assert reads == {"020": "00000003", "024": "00000002", "028": "00000001"}

    # The shift must exceed the window by far and leave four slots after the move
    for moved in ("{from: 2, shift_us: 10}", "{from: 4, shift_us: 300}", "{from: 2, shift_us: 950}"):
        path.write_text(LATE_STROBE.replace("{from: 2, shift_us: 300}", moved))
        with pytest.raises(scenario.ScenarioError):
            scenario.load(str(path))


def test_run_ahead_reset(tmp_path):
    text = textwrap.dedent("""
        slots: 6
        sender: run_ahead
        descriptor: {prb: 0-3, qm: 4, bg: 2, zc: 16, c: 2}
        resets:
          - {kind: pin, slot: 2, at_us: 300, duration_us: 2}
          - {kind: pll_b, slot: 4, at_us: 300, duration_us: 10, marks_next: false}
    """)
    flags = {}
    for rule in ("run_ahead", "at_strobe"):
        path = tmp_path / (rule + ".yaml")
        path.write_text(text.replace("run_ahead", rule))
        gen.generate(scenario.load(str(path)), str(tmp_path / rule))
        entries = read_frames(tmp_path / rule / "expect0.txt", 4, 8)
        flags[rule] = [f for (index, symbol, _, f), _ in entries if symbol == 0]

    # The slot after a core reset is not compared with the run-ahead sender only
    assert flags["run_ahead"] == [2, 2, 5, 2, 5, 0]
    assert flags["at_strobe"] == [2, 2, 5, 5, 5, 0]
