"""COMMIT takes, fills and switches of the pattern banks, to the cycle"""

import textwrap

import pytest
import yaml

from fallow_model import commits, scenario
from fallow_model.commits import CYCLE_NS, FILL_CYCLES, GUARD_CYCLES, WRITE_APPLY_NS

CYCLE_32 = FILL_CYCLES * CYCLE_NS

BASE = textwrap.dedent("""
    seed: 9
    slots: 7
    sender: run_ahead
    crs:
      0: {ports: 2, vshift: 0, lte_rbs: 25, lte_dc: 300}
      1: {ports: 1, vshift: 3, lte_rbs: 25, lte_dc: 300}
    patterns:
      0:
        prb:
          0: {prb: 12-15, symbols: [5, 6]}
      1:
        prb:
          0: {prb: 40-43, symbols: [9]}
    descriptor: {prb: 0-50, qm: 4, layers: 2, bg: 2, zc: 16, c: 3, reserve: 0x001}
""")

# R0 = 6,371 ends each slot's use 999.52 us after its start. The change 60 us into slot 3 waits
# for slot 3's bank and is taken 480 ns before strobe 4, and the CRS change at 999.39 us is written
# 16 cycles into that fill.
FILL_WRITE = BASE + textwrap.dedent("""
    r0: 6371
    pattern_changes:
      - {slot: 3, at_us: 20, carrier: 1, prb: {0: {prb: 40-45, symbols: [9]}}}
      - {slot: 3, at_us: 60, carrier: 0, prb: {0: {prb: 16-19, symbols: [5, 6]}}}
      - {slot: 5, at_us: 20, carrier: 1, prb: {0: {prb: 44-47, symbols: [9]}}}
    crs_changes:
      - {slot: 3, at_us: 60, carrier: 0, ports: 4, vshift: 2}
      - {slot: 3, at_us: 999.39, carrier: 0, ports: 1, vshift: 5}
    host:
      - {slot: 3, at_us: 20.391, write: 0x410, data: 0x00000001}
      - {slot: 3, at_us: 999.781, write: 0x490, data: 0x0000F000}
""")


def build(text):
    return scenario.build("case", yaml.safe_load(text))


def test_take_at_the_write_and_switch_32_cycles_later():
    case = build(BASE)
    banks = case.timeline.carriers[0]
    fill = banks.fills[0]
    write = case.commit_ns() + WRITE_APPLY_NS
    assert fill.take == write and fill.switch == write + CYCLE_32

    # COMMIT_STATUS shows the COMMIT until S - 1, and the bank and CRS change at S
    timeline = case.timeline
    assert timeline.commit_status(write - 1) == 0x000
    assert timeline.commit_status(write) == 0x00F
    assert timeline.commit_status(fill.switch - 1) == 0x00F
    assert timeline.commit_status(fill.switch) == 0xF00
    assert timeline.active_at(0, fill.switch - 1) is None
    assert timeline.active_at(0, fill.switch) == case.crs_initial[0]


def test_fill_write_sequence():
    case = build(FILL_WRITE)
    timeline = case.timeline
    slot = [case.slot_start_ns(index) for index in range(7)]
    fills = timeline.carriers[0].fills

    # A waits for slot 3's bank, B is written in A's fill and taken when the guard ends
    use_end = slot[3] + commits.cycles_ns(6371 + 83_578 + commits.RELEASE_DELAY_CYCLES)
    first, second = fills[2], fills[3]
    assert first.take == use_end
    b_write = slot[3] + 999_390 + WRITE_APPLY_NS
    assert first.take < b_write < first.switch
    assert second.take == first.switch + GUARD_CYCLES * CYCLE_NS
    assert second.take < slot[4] + commits.BIND_DELAY_NS < second.switch

    # Each switch applies the CRS of its own COMMIT, so slot 4 has A's CRS and slot 5 B's
    assert first.crs.ports == 4 and second.crs.ports == 1
    assert case.crs_for(0, 4).ports == 4 and case.crs_for(0, 5).ports == 1

    # The write straight after C1 reaches A's fill, the one in B's fill waits for the next COMMIT
    assert case.patterns_for(0, 4).prb[1].prbs == 1
    assert case.patterns_for(1, 5).prb[1].prbs == 0
    assert case.patterns_for(1, 6).prb[1].prbs == 0xF000

    assert timeline.predicted == {"commits_in_fill": 4, "writes_in_fill": 1, "resets_in_fill": 0,
                                  "guard_takes": 4, "binds_in_fill": 4}


def test_core_reset_in_a_fill():
    text = BASE + textwrap.dedent("""
        slots: 6
        pattern_changes:
          - {slot: 2, at_us: 300, carrier: 0, prb: {0: {prb: 16-19, symbols: [5, 6]}}}
        crs_changes:
          - {slot: 2, at_us: 300, carrier: 0, ports: 4, vshift: 1}
        resets:
          - {kind: pll_a, slot: 2, at_us: 300.45, duration_us: 3}
    """)
    case = build(text)
    fill = case.timeline.carriers[0].fills[1]
    assert fill.take < case.slot_start_ns(2) + 300_450 < fill.switch
    assert case.timeline.predicted["resets_in_fill"] == 4
    assert case.crs_for(0, 3).ports == 4 and case.patterns_for(0, 4).prb[0].prbs == 0xF0000

    # A reset at the take or the switch could fall on either side of it
    for at_us in (300.31, 300.666):
        with pytest.raises(scenario.ScenarioError, match="core reset"):
            build(text.replace("at_us: 300.45", "at_us: %s" % at_us))


def test_board_reset_stops_a_fill():
    text = BASE.replace("slots: 7", "slots: 6") + textwrap.dedent("""
        pattern_changes:
          - {slot: 2, at_us: 300, carrier: 0, prb: {0: {prb: 16-19, symbols: [5, 6]}}}
        resets:
          - {kind: pin, slot: 2, at_us: 300.45, duration_us: 2, commit: {slot: 4, at_us: 500}}
    """)
    case = build(text)
    timeline = case.timeline
    reset = case.slot_start_ns(2) + 300_450
    assert timeline.active_at(0, reset - 1) is not None and timeline.active_at(0, reset) is None
    assert timeline.commit_status(reset + 1) == 0
    assert not case.configured(3) and not case.configured(4) and case.configured(5)


def test_accesses_too_close_to_an_edge():
    # A pattern write within 67 ns of the pending take or of the switch after it
    for at_us in (999.522 - 0.310 + 0.05, 999.878 - 0.310 - 0.05):
        text = FILL_WRITE.replace("  - {slot: 3, at_us: 999.781", "  - {slot: 3, at_us: %.3f, write: 0x414, data: 1}\n"
                                  "  - {slot: 3, at_us: 999.781" % at_us)
        with pytest.raises(scenario.ScenarioError, match="pattern write .* within 67 ns"):
            build(text)

    # A COMMIT within 67 ns of the end of a slot's bank use, where it may or may not wait
    text = BASE + "r0: 20000\ncrs_changes:\n  - {slot: 3, at_us: 150.62, carrier: 0, ports: 4}\n"
    with pytest.raises(scenario.ScenarioError, match="COMMIT .* within 67 ns"):
        build(text)
    build(text.replace("150.62", "150.8"))

    # A COMMIT taken at once whose switch meets the next binds
    text = BASE + "crs_changes:\n  - {slot: 3, at_us: 999.42, carrier: 0, ports: 4}\n"
    with pytest.raises(scenario.ScenarioError, match="meets the bind"):
        build(text)


def test_pending_across_a_bind():
    # Two COMMITs between the same slot starts at R0 = 20,000: the second waits for the bank of
    # the slot bound before the first switch, across the next bind, which takes the first CRS
    text = BASE + textwrap.dedent("""
        r0: 20000
        crs_changes:
          - {slot: 3, at_us: 200, carrier: 0, ports: 4, vshift: 1}
          - {slot: 3, at_us: 400, carrier: 0, ports: 1, vshift: 2}
    """)
    case = build(text)
    fills = case.timeline.carriers[0].fills
    assert fills[1].take == case.slot_start_ns(3) + 200_000 + WRITE_APPLY_NS
    assert case.slot_start_ns(4) < fills[2].take < case.slot_start_ns(5)
    assert case.crs_for(0, 4).ports == 4 and case.crs_for(0, 5).ports == 1
    assert case.timeline.commit_status(case.slot_start_ns(4)) & 0x1
