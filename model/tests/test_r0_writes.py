"""R0 that each slot loads after host writes"""

import textwrap

import pytest

from fallow_model import gen, scenario
from fallow_model.nr import CORE_HZ, SYMBOL_START

SCENARIO = textwrap.dedent("""
    seed: 4
    slots: 5
    r0: 20000
    descriptor: {prb: 0-3, s: 2, l: 8, qm: 4, layers: 2, bg: 2, zc: 16, c: 2}
    host:
      - {slot: 2, at_us: 500, write: 0x008, data: 1000}
      - {slot: 3, at_us: 400, write: 0x008, data: 25000}
""")


def load(tmp_path, text):
    path = tmp_path / "case.yaml"
    path.write_text(text)
    return scenario.load(str(path))


def test_slots_load_r0_at_their_start(tmp_path):
    case = load(tmp_path, SCENARIO)
    assert [case.r0_at(index) for index in range(6)] == [20000, 20000, 20000, 1000, 1000, 1000]
    assert case.r0_register(case.slot_start_ns(2) + 400_000) == 20000
    assert case.r0_register(case.slot_start_ns(2) + 600_000) == 1000


def test_sweep_and_end_follow_the_last_r0(tmp_path):
    case = load(tmp_path, SCENARIO)
    gen.generate(case, str(tmp_path / "out"))
    lines = open(tmp_path / "out" / "events.txt").read().split("\n")
    reads = [line.split() for line in lines if line.startswith("qspi_read ") and line.split()[2] == "008"]
    assert int(reads[0][3], 16) == 20000 and int(reads[-1][3], 16) == 1000
    end = int([line for line in lines if line.startswith("end ")][0].split()[1])
    assert end == case.slot_start_ns(5) + 1000 * 1_000_000_000 // CORE_HZ - 5_000


def test_cut_releases_take_each_slot_r0(tmp_path):
    text = SCENARIO.replace("slots: 5", "slots: 6") + "strobes:\n  moved: {from: 1, shift_us: 100}\n"
    text = text.replace("{slot: 2, at_us: 500, write: 0x008, data: 1000}",
                        "{slot: 2, at_us: 50, write: 0x008, data: 1000}")
    case = load(tmp_path, text)
    releases = gen.cut_releases(case)
    cut = case.slot_start_ns(4)
    for (index, symbol), kind in releases.items():
        release = case.slot_start_ns(index) + (case.r0_at(index) + SYMBOL_START[symbol]) * 1_000_000_000 // CORE_HZ
        assert (kind == "early") == (release >= cut + gen.CUT_MARGIN_NS)
    # Slot 2 keeps R0 = 20,000, so its symbol 13 is cut. Slot 3 starts with R0 = 1,000, so its
    # symbols 0 and 1 are released before the cut 100 us in.
    assert releases[2, 13] == "early" and (2, 12) not in releases
    assert (3, 0) not in releases and releases[3, 1] == "in_flight" and releases[3, 2] == "early"


def test_r0_write_at_a_slot_start_is_refused(tmp_path):
    with pytest.raises(scenario.ScenarioError):
        load(tmp_path, SCENARIO.replace("at_us: 500", "at_us: 999.5"))
