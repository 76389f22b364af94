"""Host accesses, resets and unconfigured carriers in generated cases"""

import textwrap

import pytest

from fallow_model import commits, frames, gen, scenario
from fallow_model.nr import EMPTY

from test_gen import read_frames

BASE = textwrap.dedent("""
    seed: 3
    slots: 5
    start: {frame: 10, slot: 0}
    crs:
      0: {ports: 2, vshift: 1, lte_rbs: 25, lte_dc: 150}
      1: {ports: 4, vshift: 2, lte_rbs: 25, lte_dc: 150}
      2: {ports: 1, vshift: 3, lte_rbs: 25, lte_dc: 150}
      3: {ports: 0}
    descriptor: {prb: 0-3, qm: 4, layers: 2, bg: 2, zc: 16, c: 3}
""")


def generate(tmp_path, text, name="case"):
    path = tmp_path / (name + ".yaml")
    path.write_text(text)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / name))
    events = [line.split() for line in (tmp_path / name / "events.txt").read_text().splitlines()]
    return case, events


def between(events, start, end):
    return [e for e in events if e[0].startswith("qspi") and start <= int(e[1]) < end]


def test_core_reset_keeps_the_register_file(tmp_path):
    text = BASE + textwrap.dedent("""
        r0: 8550
        window: 150
        irq_mask: 0x20
        resets:
          - {kind: pll_a, slot: 2, at_us: 97, duration_us: 8}
        clock_stops:
          - {link: 1, slot: 2, at_us: 50, duration_us: 10}
    """)
    case, events = generate(tmp_path, text)
    start = 2_040_000 + 97_000

    # During the reset a read returns the register, and the R0 write is refused
    during = between(events, start, start + 8_000)
    assert during[0] == ["qspi_read", str(start + 50), "000", "%08x" % gen.ID_VALUE]
    assert during[1] == ["qspi_read_mask", str(start + 800), "018", "00000000", "00000040"]
    assert during[2] == ["qspi_write", str(start + 1_500), "008", "%08x" % 6550]

    # The first access after it writes a new CRS_SHADOW and nothing is loaded or committed
    probe = case.crs_initial[0].register() ^ 0x10
    assert during[3] == ["qspi_write_release", str(start + 2_200), "100", "%08x" % probe]
    after = between(events, start + 8_000, start + 30_000)
    writes = [e for e in after if e[0] == "qspi_write"]
    assert writes == [["qspi_write", str(start + 17_000), "100", "%08x" % case.crs_initial[0].register()]]

    # The kept registers, the core-reset and refused-write bits and CORE_RESET are read back
    reads = {e[2]: " ".join(e[3:]) for e in after if e[0].startswith("qspi_read")}
    assert reads["010"] == "000000a0 000000a0" and reads["02c"] == "00000001"
    assert reads["008"] == "%08x" % 8550 and reads["00c"] == "%08x" % 150 and reads["014"] == "00000020"
    assert reads["018"] == "00000040 00000040"
    assert reads["104"] == "%08x" % (0x8000_0000 | case.crs_initial[0].register())
    assert reads["1c4"] == "%08x" % (0x8000_0000 | case.crs_initial[3].register())

    # The sweep counts from the board reset alone, so the clock stop before the lock loss counts
    sweep = {e[2]: e[3] for e in between(events, 4_640_000, 5_000_000) if e[0] == "qspi_read"}
    assert sweep["02c"] == "00000001" and sweep["218"] == "00000001" and sweep["208"] == "00000000"
    assert sweep["01c"] == "%08x" % 0x00010004 and sweep["00c"] == "%08x" % 150
    assert sweep["100"] == "%08x" % case.crs_initial[0].register()

    # R0 and WINDOW are written and R0 read back in slot 0, and irq is unmasked for bit 5 only
    setup = between(events, 140_000, 160_000)
    assert ["qspi_write", "142000", "008", "%08x" % 8550] in setup
    assert ["qspi_read", "143000", "008", "%08x" % 8550] in setup
    assert ["qspi_write", "148000", "00c", "%08x" % 150] in setup
    assert ["qspi_write", "149000", "014", "00000020"] in setup

    # A short lock loss cannot hold the refused write
    with pytest.raises(scenario.ScenarioError, match="3 us"):
        generate(tmp_path, text.replace("duration_us: 8", "duration_us: 2"), "short")


def test_board_reset_leaves_carriers_unconfigured(tmp_path):
    reset = "resets: [{kind: %s, slot: 2, at_us: 300, duration_us: %d, marks_next: false, commit: {slot: %d, at_us: 990}}]\n"
    text = BASE.replace("slots: 5", "slots: 6") + reset % ("pin", 2, 3)
    case, events = generate(tmp_path, text)

    # Slot 3 is bound before the new COMMIT and goes out empty, slot 4 is rate-matched again
    assert not case.configured(3) and case.configured(4) and case.configured(2)
    for carrier in range(4):
        entries = read_frames(tmp_path / "case" / ("expect%d.txt" % carrier), 4, 8)
        slot3 = [words for (index, _, _, flags), words in entries if index == 3]
        assert all(words == frames.symbol_frame(carrier, 10, 3, k, EMPTY) for k, words in enumerate(slot3))
        assert any(len(words) > 9 for (index, _, _, _), words in entries if index == 4)

    # CRS_ACTIVE reads zero until the COMMIT and CONFIGURED after it
    commit = 3_040_000 + 990_000
    reads = [e for e in between(events, commit - 10_000, commit + 10_000)]
    assert [e[3] for e in reads if e[2] == "104"] == ["00000000", "%08x" % (0x8000_0000 | case.crs_initial[0].register())]
    assert ["qspi_write", str(commit), "004", "00000001"] in reads

    # Only a board reset takes a COMMIT, and not in its own slot
    for bad in (reset % ("pin", 2, 2), reset % ("pll_a", 4, 3)):
        with pytest.raises(scenario.ScenarioError, match="COMMIT"):
            generate(tmp_path, BASE.replace("slots: 5", "slots: 6") + bad, "bad")


def test_unconfigured_start_and_counts(tmp_path):
    text = BASE + textwrap.dedent("""
        warmup: 1
        commit: {slot: 2, at_us: 990}
        count_slots: true
        carriers:
          1: {slots: {2: absent}}
          2: {slots: {1: {c: 0}}}
    """)
    case, events = generate(tmp_path, text)

    # Every slot before the COMMIT is empty, the C = 0 slot included, and the rest carry data
    for carrier in range(4):
        entries = read_frames(tmp_path / "case" / ("expect%d.txt" % carrier), 4, 8)
        for (index, symbol, _, flags), words in entries:
            if index < 3:
                assert words == frames.symbol_frame(carrier, 10, index, symbol, EMPTY)
                assert flags == (2 if index == 0 else 0)
            else:
                assert words[7] == 0 or len(words) > 9

    # Counts: slots 0 to 2 empty and their codeblocks dropped, slots 3 and 4 bound
    sweep = {e[2]: e[3] for e in between(events, 4_640_000, 5_000_000) if e[0] == "qspi_read"}
    assert [sweep[a] for a in ("108", "110", "114")] == ["00000002", "00000009", "00000003"]
    assert [sweep[a] for a in ("148", "150", "154")] == ["00000002", "00000006", "00000003"]
    assert [sweep[a] for a in ("188", "190", "194")] == ["00000002", "00000006", "00000003"]
    assert all(sweep["%03x" % (0x100 + 0x40 * c + word)] == "00000000"
               for c in range(4) for word in (0x0C, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30))

    # CRS_ACTIVE reads zero before the COMMIT
    commit = 2_040_000 + 990_000
    assert ["qspi_read", str(commit - 5_000), "104", "00000000"] in events
    assert ["qspi_write", str(commit), "004", "00000001"] in events

    # Counting needs a case without faults, and no change may commit before the first COMMIT
    for extra in ("resets: [{kind: pll_b, slot: 2, at_us: 100, duration_us: 10}]\n",
                  "errors: [{carrier: 0, slot: 3, cb: 1, kind: crc}]\n",
                  "strobes: {missing: [3]}\n",
                  "counters: {slot_empty: {0: 3}}\n"):
        with pytest.raises(scenario.ScenarioError):
            generate(tmp_path, text + extra, "bad")
    with pytest.raises(scenario.ScenarioError, match="unconfigured"):
        generate(tmp_path, text + "crs_changes: [{slot: 1, carrier: 0, vshift: 2}]\n", "early")


def test_host_checks(tmp_path):
    text = BASE + textwrap.dedent("""
        host:
          - {slot: 2, at_us: 100, irq: 1}
          - {slot: 2, at_us: 200, read: 0x010, expect: 0xB0, mask: 0xB0}
    """)
    case, events = generate(tmp_path, text)
    assert ["irq", "2140000", "1"] in events
    assert ["qspi_read_mask", "2240000", "010", "000000b0", "000000b0"] in events

    # The warm-up and the sweep read the core-running bit and the release number
    assert ["qspi_read", "1540000", "018", "0000007f"] in events
    assert ["qspi_read", "4651000", "01c", "00010004"] in events
    for bad in ("{slot: 2, at_us: 100, irq: 2}", "{slot: 2, at_us: 100, write: 0x14, data: 1, mask: 1}",
                "{slot: 2, at_us: 100, irq: 1, read: 0x10, expect: 0}"):
        with pytest.raises(scenario.ScenarioError):
            generate(tmp_path, BASE + "host: [%s]\n" % bad, "bad")


def test_commit_before_the_first_strobe(tmp_path):
    # A COMMIT ahead of the first strobe configures slot 0, which then carries data
    text = BASE + "commit: {slot: 0, at_us: -20}\n"
    case, events = generate(tmp_path, text)
    assert case.configured(0)
    assert ["qspi_read", "10000", "000", "%08x" % gen.ID_VALUE] in events
    assert ["qspi_write", "20000", "004", "00000001"] in events
    entries = read_frames(tmp_path / "case" / "expect0.txt", 4, 8)
    assert any(len(words) > 9 for (index, _, _, _), words in entries if index == 0)
    for bad in ("{slot: 0, at_us: -25}", "{slot: 0, at_us: -2}", "{slot: 0, at_us: 50}"):
        with pytest.raises(scenario.ScenarioError, match="COMMIT"):
            generate(tmp_path, BASE + "commit: %s\n" % bad, "bad")


def test_commit_at_a_bind(tmp_path):
    # A COMMIT whose switch meets the binds of its slot configures that slot
    text = BASE + "sender: run_ahead\ncommit: {slot: 2, at_us: -0.587, at_bind: true}\n"
    case, events = generate(tmp_path, text)
    assert not case.configured(1) and case.configured(2)
    assert ["qspi_write", str(2 * 1_000_000 + 40_000 - 587), "004", "00000001"] in events
    params = (tmp_path / "case" / "params.txt").read_text()
    assert "switch_at_bind 1" in params and "bank_reads 0" in params
    switch = case.timeline.carriers[0].fills[0].switch
    assert switch == case.slot_start_ns(2) + commits.BIND_DELAY_NS
    assert case.timeline.active_at(0, switch - 1) is None and case.timeline.active_at(0, switch) is not None
    for bad in ("sender: at_strobe\ncommit: {slot: 2, at_us: -0.587, at_bind: true}",
                "sender: run_ahead\ncommit: {slot: 0, at_us: -0.587, at_bind: true}",
                "sender: run_ahead\ncommit: {slot: 2, at_us: -3, at_bind: true}",
                "sender: run_ahead\ncommit: {slot: 2, at_us: -0.231, at_bind: true}"):
        with pytest.raises(scenario.ScenarioError, match="COMMIT at a bind"):
            generate(tmp_path, BASE + bad + "\n", "bad")
