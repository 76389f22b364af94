"""Margining and clock fault keys of the scenario files"""

import textwrap

import pytest

from fallow_model import gen, scenario
from fallow_model.scenario import ScenarioError

from test_gen import read_frames

BASE = textwrap.dedent("""
    seed: 5
    slots: 7
    start: {frame: 20, slot: 0}
    crs:
      0: {ports: 2, vshift: 1, lte_rbs: 25, lte_dc: 150}
      1: {ports: 1, vshift: 2, lte_rbs: 25, lte_dc: 150}
      2: {ports: 4, vshift: 0, lte_rbs: 25, lte_dc: 150}
      3: {ports: 2, vshift: 3, lte_rbs: 25, lte_dc: 150}
    descriptor: {prb: 0-7, qm: 4, layers: 2, bg: 2, zc: 16, c: 2}
""")

SCAN = BASE + textwrap.dedent("""
    eye_model: 1
    lane_offset:
      - {link: 0, lane: 1, ps: -700}
      - {link: 0, lane: 6, ps: 2600}
    sender_test:
      - {link: 0, slot: 0, at_us: 140, duration_us: 2200}
    host_script:
      - {name: eye_scan, slot: 0, at_us: 150, link: 0, dwell: 1024}
""")


def generate(tmp_path, text, name="case"):
    path = tmp_path / (name + ".yaml")
    path.write_text(text)
    case = scenario.load(str(path))
    gen.generate(case, str(tmp_path / name))
    events = [line.split() for line in (tmp_path / name / "events.txt").read_text().splitlines()]
    params = dict(line.split() for line in (tmp_path / name / "params.txt").read_text().splitlines())
    return case, events, params


def flags(tmp_path, carrier, name="case"):
    """Flags of symbol 0 of every slot of one carrier."""
    return [head[3] for head, _ in read_frames(str(tmp_path / name / ("expect%d.txt" % carrier)), 4, 8)
            if head[1] == 0]


def test_eye_scan_events_params_and_frames(tmp_path):
    case, events, params = generate(tmp_path, SCAN)
    assert ["lane_offset", "0", "0", "1", "-700"] in events
    assert ["sender_test", "0", "180000", "2200000"] in events
    script = next(e for e in events if e[0] == "host_script")
    assert script[1:4] == ["190000", "eye_scan", "link=0"]
    assert "offsets=0,-700,0,0,0,0,2600,0" in script and any(arg.startswith("deadline=") for arg in script)
    assert params["eye_model"] == "1" and params["host_script"] == "1"

    # Link 0 cannot align before the scan ends in slot 1 or 2, and is exact from the second slot after
    deadline = int(script[-1].split("=")[1])
    last = case.slot_index(max(deadline, 2_380_000))
    assert last == 2 and flags(tmp_path, 0) == [2, 2, 1, 1, 0, 0, 0]
    assert flags(tmp_path, 2) == [2, 2, 0, 0, 0, 0, 0]

    # The scan checks its own trims, so the register sweep checks only that they are reached
    trims = {e[2]: e[3:] for e in events if e[0] == "qspi_read_mask" and "640" <= e[2] < "680"}
    assert trims["644"] == ["00010000", "00030000"] and trims["664"] == ["00010000", "000300ff"]

    # Slots 2 and 3 of link 0's carriers have no descriptor since power-up, so they carry the board's own numbers
    frames = [(h, w) for h, w in read_frames(str(tmp_path / "case" / "expect1.txt"), 4, 8) if h[0] in (2, 4) and h[1] == 0]
    assert [(w[0], w[1] & 0xFFFF) for h, w in frames] == [(0x0002_0001, 0), (0x0004_0001, 20)]
    assert frames[0][0][2] == 9 and frames[0][1][-2] == 1
    sweep = {e[2]: e[3] for e in events if e[0].startswith("qspi_read") and int(e[1]) > 6_000_000}
    assert sweep["01c"] == "00010004" and sweep["204"] == "x" and sweep["214"] == "00000000"


def test_cases_without_the_new_keys_get_no_new_lines(tmp_path):
    case, events, params = generate(tmp_path, BASE)
    assert not case.margining.used
    assert set(params) == {"ppm0", "ppm1", "lane_skew_seed", "r0", "slots", "warmup_slots", "run_ahead",
                           "switch_at_bind", "bank_reads", "binds_in_fill", "commits_in_fill", "guard_takes",
                           "resets_in_fill", "writes_in_fill"}
    assert all(e[0] in ("reset_pin", "strobe", "end") or e[0].startswith("qspi") for e in events)
    assert not any(e[0].startswith("qspi") and 0x600 <= int(e[2], 16) < 0x900 for e in events)


def test_output_test_mode_lets_whole_slots_be_absent(tmp_path):
    text = BASE + textwrap.dedent("""
        host_script:
          - {name: tx_test, slot: 2, at_us: 400, link: 1, test: 1}
          - {name: tx_test, slot: 4, at_us: 50, link: 1, test: 0}
        tx_clock_phase:
          - {link: 1, slot: 5, at_us: 100}
    """)
    case, events, params = generate(tmp_path, text)
    assert flags(tmp_path, 2) == [2, 2, 0, 4, 0, 0, 0] and flags(tmp_path, 3) == [2, 2, 0, 4, 0, 0, 0]
    assert flags(tmp_path, 0) == [2, 2, 0, 0, 0, 0, 0]
    exit_script = [e for e in events if e[0] == "host_script"][1]
    assert "discarded=28" in exit_script
    assert ["tx_clock_phase", "1", "5140000", "1000"] in events
    assert ["qspi_read", "6728000", "614", "0000001c"] in events


def test_output_clock_trim_sets_the_expected_phase(tmp_path):
    text = BASE + textwrap.dedent("""
        host_script:
          - {name: tx_clock_trim, slot: 2, at_us: 400, link: 0, trim: -8}
        tx_clock_phase:
          - {link: 0, slot: 5, at_us: 100}
          - {link: 1, slot: 5, at_us: 200}
    """)
    case, events, params = generate(tmp_path, text)
    assert ["tx_clock_phase", "0", "5140000", "800"] in events
    assert ["tx_clock_phase", "1", "5240000", "1000"] in events
    with pytest.raises(ScenarioError, match="output eye"):
        generate(tmp_path, text.replace("trim: -8", "trim: -30"), "wide")


def test_clock_stops_reset_like_lock_losses(tmp_path):
    text = BASE + textwrap.dedent("""
        ref_stop:
          - {slot: 2, at_us: 300, duration_us: 150}
        pll_stop:
          - {pll: A, slot: 4, at_us: 200, duration_us: 20, marks_next: false}
          - {pll: B, slot: 5, at_us: 200, duration_us: 20, marks_next: false}
    """)
    case, events, params = generate(tmp_path, text)
    assert ["ref_stop", "2340000", "150000"] in events
    assert ["pll_stop", "A", "4240000", "20000"] in events and ["pll_stop", "B", "5240000", "20000"] in events
    assert flags(tmp_path, 1) == [2, 2, 5, 5, 5, 5, 0]

    # No register file access while PLL A's clock stands still, and the lock losses are counted
    for start, end in ((2_340_000, 2_496_000), (4_240_000, 4_265_000)):
        assert not any(e[0].startswith("qspi") and start <= int(e[1]) < end for e in events)
    assert ["qspi_read", "2500000", "02c", "00000001"] in events
    assert ["qspi_read", "4269000", "02c", "00000002"] in events
    assert ["qspi_read", "5250000", "018", "0000005f"] in events
    sweep = [e for e in events if e[0] == "qspi_read" and e[2] == "02c"]
    assert sweep[-1][3] == "00000002"


def test_pll_a_stop_pauses_a_fill(tmp_path):
    text = BASE + textwrap.dedent("""
        patterns:
          0: {prb: {0: {prb: 1-2, symbols: [4]}}}
        carriers:
          0: {reserve: 1}
        pattern_changes:
          - {slot: 3, at_us: 50, carrier: 0, prb: {0: {prb: 3-4, symbols: [5]}}}
        pll_stop:
          - {pll: A, slot: 3, at_us: 50.45, duration_us: 20}
    """)
    case, events, params = generate(tmp_path, text)
    fill = case.timeline.carriers[0].fills[-1]
    take = 3_040_000 + 50_000 + 310
    assert fill.take == take and fill.switch == pytest.approx(take + 32 * 1e9 / 90e6 + 20_000)
    assert params["resets_in_fill"] == "4"
    status = [e for e in events if e[0] == "qspi_read" and e[2] == "030"]
    assert status[1][1] == "3117450"


def test_loopback_leaves_link_1_without_input(tmp_path):
    text = BASE + textwrap.dedent("""
        loopback: 1
        host_script:
          - {name: loopback, slot: 2, at_us: 300, dwell: 2048}
    """)
    case, events, params = generate(tmp_path, text)
    assert params["loopback"] == "1"
    assert (tmp_path / "case" / "link1.txt").read_text().strip() == ""
    assert all(entry.desc is None for (carrier, _), entry in case.carrier_slots.items() if carrier >= 2)
    assert flags(tmp_path, 2)[2:] == [1] * 5
    assert ["qspi_read_mask", "1540000", "018", "0000007d", "000000fd"] in events
    with pytest.raises(ScenarioError, match="loopback"):
        generate(tmp_path, text + "lane_errors:\n  - {link: 1, lane: 0, slot: 3, at_us: 5, count: 6}\n", "errors")


def test_derived_arguments_of_the_counting_scripts(tmp_path):
    text = BASE + textwrap.dedent("""
        eye_model: 1
        sender_test:
          - {link: 1, slot: 2, at_us: 100, duration_us: 500}
        bit_errors:
          - {link: 1, lane: 4, slot: 2, at_us: 200, period: 1000, count: 20}
        lane_stuck:
          - {link: 1, lane: 6, slot: 2, at_us: 90, duration_us: 600, level: 0}
        lane_errors:
          - {link: 0, lane: 5, slot: 4, at_us: 5, count: 2, marks_next: false}
        host_script:
          - {name: prbs_check, slot: 2, at_us: 130, link: 1}
          - {name: code_errors, slot: 3, at_us: 900, links: [0], read: {slot: 4, at_us: 300}}
    """)
    case, events, params = generate(tmp_path, text)
    scripts = [e for e in events if e[0] == "host_script"]
    assert scripts[0][3:9] == ["link=1", "errors=4:20", "stuck=6", "errors_from=2240000", "errors_to=2280000",
                               scripts[0][8]]
    assert scripts[1][3:8] == ["links=0", "errors=0.5:2", "extra=0.5:1", "errors_from=4045000", "errors_to=4338000"]
    assert ["bit_errors", "1", "4", "2240000", "1000", "20"] in events
    assert ["lane_stuck", "1", "6", "2130000", "600000", "0"] in events
    assert flags(tmp_path, 2) == [2, 2, 1, 1, 0, 0, 0]
    # Fewer than four code errors keep the lane aligned, so no alignment loss is expected
    assert [e for e in events if e[0] == "qspi_read" and e[2] == "204"][-1][3] == "00000000"


@pytest.mark.parametrize("extra, message", [
    ("lane_offset:\n  - {link: 0, lane: 1, ps: 700}\n", "eye_model 1"),
    ("eye_model: 1\nhost_script:\n  - {name: eye_scan, slot: 2, at_us: 100, link: 0, dwell: 512}\n",
     "needs a sender_test"),
    ("lane_eye:\n  - {link: 0, lane: 1, ps: 1500}\n", "lane_eye needs eye_model 1"),
    ("host_script:\n  - {name: rx_test, slot: 0, at_us: 105, link: 0}\n", "falls in the host script"),
    ("host_script:\n  - {name: tx_test, slot: 2, at_us: 400, link: 0}\n"
     "  - {name: rx_test, slot: 2, at_us: 600, link: 0}\n", "starts before the one before it ends"),
    ("host_script:\n  - {name: format_disk, slot: 2}\n", "needs a name"),
    ("host_script:\n  - {name: registers, slot: 2, at_us: 10, ops: ['r:0x600:1']}\n", "fails on the register model"),
    ("sender_test:\n  - {link: 0, slot: 2, duration_us: 10}\n"
     "bit_errors:\n  - {link: 0, lane: 1, slot: 2, at_us: 5, period: 100, count: 100}\n", "inside a sender_test"),
    ("pll_stop:\n  - {pll: C, slot: 3, at_us: 10, duration_us: 5}\n", "PLL A or B"),
    ("ref_stop:\n  - {slot: 1, at_us: 10, duration_us: 5}\n", "follow the warm-up"),
    ("ref_start: 100\n", "100 us or more after the reference"),
    ("lane_stuck:\n  - {link: 0, lane: 1, slot: 2, duration_us: 5, level: 0}\n", "lane_stuck needs eye_model 1"),
])
def test_bad_margining_keys(tmp_path, extra, message):
    with pytest.raises(ScenarioError, match=message):
        generate(tmp_path, BASE + extra)
