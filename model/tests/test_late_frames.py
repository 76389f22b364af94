"""Frames expected to wait for a busy channel"""

import textwrap

import pytest

from fallow_model import frames, gen, scenario
from fallow_model.nr import LATE

SCENARIO = textwrap.dedent("""
    seed: 3
    slots: 3
    warmup: 1
    descriptor: {prb: 0-3, s: 2, l: 8, qm: 4, layers: 2, bg: 2, zc: 16, c: 2}
    late_frames:
      - {slot: 1, symbol: 0}
      - {slot: 2, symbol: 4, carriers: [3]}
""")


def read_expect(path):
    entries, tokens = {}, open(path).read().split()
    i = 0
    while i < len(tokens):
        index, symbol, count, flags = (int(x) for x in tokens[i + 1:i + 5])
        entries[index, symbol] = (flags, [int(x, 16) for x in tokens[i + 5:i + 5 + count]])
        i += 5 + count
    return entries


def test_late_frames_carry_late(tmp_path):
    path = tmp_path / "late.yaml"
    path.write_text(SCENARIO)
    gen.generate(scenario.load(str(path)), str(tmp_path / "out"))
    for carrier in range(4):
        entries = read_expect(tmp_path / "out" / ("expect%d.txt" % carrier))
        late = {(1, 0)} | ({(2, 4)} if carrier == 3 else set())
        for key, (flags, words) in entries.items():
            assert frames.check_symbol_frame(words)
            if key in late:
                assert flags == gen.FLAG_LATE and words[-2] & 0xFF == LATE
            else:
                assert not flags & gen.FLAG_LATE and not words[-2] & LATE
        # A data frame keeps its data and only gains the status bit
        if carrier == 3:
            assert len(entries[2, 4][1]) > 9


def test_bad_late_frame_is_refused(tmp_path):
    path = tmp_path / "bad.yaml"
    path.write_text(SCENARIO.replace("symbol: 4", "symbol: 14"))
    with pytest.raises(scenario.ScenarioError):
        scenario.load(str(path))


def test_optional_late_frames_keep_their_words(tmp_path):
    path = tmp_path / "optional.yaml"
    path.write_text(SCENARIO.replace("carriers: [3]}", "carriers: [3], optional: true}"))
    gen.generate(scenario.load(str(path)), str(tmp_path / "out"))
    plain = tmp_path / "plain.yaml"
    plain.write_text(SCENARIO.replace("  - {slot: 2, symbol: 4, carriers: [3]}\n", ""))
    gen.generate(scenario.load(str(plain)), str(tmp_path / "plain"))
    entries = read_expect(tmp_path / "out" / "expect3.txt")
    reference = read_expect(tmp_path / "plain" / "expect3.txt")
    flags, words = entries[2, 4]
    assert flags == gen.FLAG_MAY_WAIT and words == reference[2, 4][1] and not words[-2] & LATE
    assert entries[1, 0][0] == gen.FLAG_LATE
    for carrier in range(3):
        assert not any(flags & gen.FLAG_MAY_WAIT
                       for flags, _ in read_expect(tmp_path / "out" / ("expect%d.txt" % carrier)).values())


def test_unknown_late_frame_key_is_refused(tmp_path):
    path = tmp_path / "bad.yaml"
    path.write_text(SCENARIO.replace("symbol: 4,", "symbol: 4, maybe: true,"))
    with pytest.raises(scenario.ScenarioError):
        scenario.load(str(path))


def test_incomplete_late_frames_keep_their_data(tmp_path):
    path = tmp_path / "incomplete.yaml"
    path.write_text(SCENARIO.replace("carriers: [3]}", "carriers: [3], incomplete: true}"))
    gen.generate(scenario.load(str(path)), str(tmp_path / "out"))
    entries = read_expect(tmp_path / "out" / "expect3.txt")
    flags, words = entries[2, 4]
    assert flags == gen.FLAG_LATE | gen.FLAG_INCOMPLETE and len(words) > 9 and words[-2] & 0xFF == LATE
    assert frames.check_symbol_frame(words)
    assert entries[1, 0][0] == gen.FLAG_LATE
    for carrier in range(3):
        assert not any(flags & gen.FLAG_INCOMPLETE
                       for flags, _ in read_expect(tmp_path / "out" / ("expect%d.txt" % carrier)).values())


def test_incomplete_frame_without_data_is_refused(tmp_path):
    path = tmp_path / "empty.yaml"
    path.write_text(SCENARIO.replace("{slot: 1, symbol: 0}", "{slot: 1, symbol: 0, incomplete: true}"))
    with pytest.raises(scenario.ScenarioError):
        gen.generate(scenario.load(str(path)), str(tmp_path / "out"))


def test_optional_incomplete_frame_is_refused(tmp_path):
    path = tmp_path / "both.yaml"
    path.write_text(SCENARIO.replace("carriers: [3]}", "carriers: [3], optional: true, incomplete: true}"))
    with pytest.raises(scenario.ScenarioError):
        scenario.load(str(path))
