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
            assert (flags == 2) == (index < case.warmup)
    for link in (0, 1):
        link_file = tmp_path / ("link%d.txt" % link)
        for (carrier, index, ncols, flags), columns in read_frames(link_file, 4, 16):
            expect_good = not case.carrier_slots[carrier, index].errors
            if expect_good:
                assert frames.check_input_frame(columns) is not None
