"""Case generator for the top-level testbench"""

import argparse
import os
import sys

from . import commits, frames, host as margin_regs, margining, remap, ratematch, scenario as scenario_module
from .nr import CORE_HZ, CUT, EMPTY, INPUT_ERROR, LATE, R0_DEFAULT, SYMBOL_START, SYMBOLS
from .slot import slot_frames

LINK_COLUMNS_PER_SLOT = 50_000
FRAME_OVERHEAD_COLUMNS = 4
FLAG_MAY_BE_MARKED = 1
FLAG_NOT_COMPARED = 2
FLAG_MAY_BE_ABSENT = 4
FLAG_EARLY = 8
FLAG_LATE = 16
FLAG_MAY_WAIT = 32
FLAG_INCOMPLETE = 64

# Releases this close to a re-acquisition may fall on either side of it
CUT_MARGIN_NS = 50

REG_ID = 0x000
REG_CONTROL = 0x004
REG_R0 = 0x008
REG_WINDOW = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_MASK = 0x014
REG_LINK_STATUS = 0x018
REG_VERSION = 0x01C
REG_CORE_RESET = 0x02C
REG_COMMIT_STATUS = 0x030
ID_VALUE = 0x46524D31
VERSION_VALUE = 0x00010004
CORE_RUNNING = 0x40
LINK_STATUS_UP = 0x7F
LINK_STATUS_NO_TX = 0x5F
CONFIGURED = 0x8000_0000
IRQ_CORE_RESET = 0x20
IRQ_REFUSED_WRITE = 0x80
R0_DROPPED = 9000
WINDOW_DEFAULT = scenario_module.WINDOW_DEFAULT


def crs_shadow(carrier):
    return 0x100 + 0x40 * carrier


def crs_active(carrier):
    return 0x104 + 0x40 * carrier


def active_value(crs):
    return 0 if crs is None else crs.register() | CONFIGURED


def qspi(kind, t, address, data, mask=None):
    if data is None:
        return t, "qspi_%s %d %03x x" % (kind, t, address)
    if mask is not None:
        return t, "qspi_%s_mask %d %03x %08x %08x" % (kind, t, address, data & mask, mask)
    return t, "qspi_%s %d %03x %08x" % (kind, t, address, data)


def load_events(case, t, crs, first=0):
    """Host writes that load the configuration from t on, ending before t + 8 us.

    R0 is read back after its write, because the sender takes a new R0 only
    from the board. WINDOW follows R0, against which the board checks it.
    CRS_SHADOW is written from carrier first on.
    """
    events = []
    if case.r0 != R0_DEFAULT:
        events.append(qspi("write", t, REG_R0, case.r0))
        events.append(qspi("read", t + 1_000, REG_R0, case.r0))
    for carrier in range(first, 4):
        events.append(qspi("write", t + 2_000 + 1_000 * carrier, crs_shadow(carrier), crs[carrier].register()))
    if case.window != WINDOW_DEFAULT:
        events.append(qspi("write", t + 6_000, REG_WINDOW, case.window))
    if case.irq_mask != 0:
        events.append(qspi("write", t + 7_000, REG_IRQ_MASK, case.irq_mask))
    return events


def active_read(case, carrier, t):
    """Read CRS_ACTIVE as the switches by then have set it."""
    sample = t + commits.READ_SAMPLE_NS
    case.timeline.check(sample, "a CRS_ACTIVE read", [carrier])
    return qspi("read", t, crs_active(carrier), active_value(case.timeline.active_at(carrier, sample)))


def status_read(case, t):
    sample = t + commits.READ_SAMPLE_NS
    case.timeline.check(sample, "a COMMIT_STATUS read")
    return qspi("read", t, REG_COMMIT_STATUS, case.timeline.commit_status(sample))


def pattern_events(case):
    """Pattern shadow writes before each COMMIT and their read-back."""
    events = []
    for t, kind, carrier, word, value in case.timeline.accesses:
        events.append(qspi(kind, t, commits.shadow_address(carrier, word), value))
    return events


def commit_events(case, commit, loaded_at):
    """COMMIT and the COMMIT_STATUS and CRS_ACTIVE reads around it.

    A COMMIT that comes well after the load is preceded by reads that find
    every carrier still unconfigured.
    """
    events = []
    if commit - loaded_at >= 20_000:
        for carrier in range(4):
            events.append(qspi("read", commit - 5_000 + 1_000 * carrier, crs_active(carrier), 0))
    events.append(qspi("write", commit, REG_CONTROL, 1))
    events.append(status_read(case, commit + 1_000))
    for carrier in range(4):
        events.append(active_read(case, carrier, commit + 2_000 + 1_000 * carrier))
    return events


def core_resets_counted(case, reset):
    """CORE_RESET after a reset: the lock losses since the last board reset, up to this one."""
    t = case.reset_ns(reset)
    last = max([case.reset_ns(other) for other in case.board_resets() if case.reset_ns(other) <= t], default=-1)
    return sum(other["kind"] in scenario_module.LOCK_LOSS_KINDS and last < case.reset_ns(other) <= t
               for other in case.resets)


def probe_value(crs):
    """A CRS_SHADOW value that differs from the committed one in its v-shift."""
    return crs.register() ^ 0x10


def reset_host_events(case, reset):
    """Host accesses around a reset.

    A core reset alone keeps the register file. During it a read returns the
    register value and a write is refused and flagged, so the host writes R0
    and later reads the old value back. Its first access after the reset
    writes CRS_SHADOW of carrier 0 in the cycle in which the core reset is
    seen to release, without a COMMIT, and the host reads the kept registers
    and restores the shadow. It does not load the configuration again.

    The board reset clears the register file and the request path, so a write
    during it is lost. The host writes CRS_SHADOW of carrier 0 in the cycle the
    reset releases, loads the rest of the configuration and commits it, as
    late as the case says.
    """
    start = case.reset_ns(reset)
    duration = int(reset["duration_us"] * 1000)
    events = []
    if reset["kind"] in ("pll_b", "pll_stop_b"):
        events.append(qspi("read", start + duration // 2, REG_LINK_STATUS, LINK_STATUS_NO_TX))
        return events
    if reset["kind"] in ("pll_stop_a", "ref_stop"):
        return clock_stop_host_events(case, reset)
    if duration < (3_000 if reset["kind"] == "pll_a" else 1_500):
        raise scenario_module.ScenarioError("a PLL A lock loss must last at least 3 us, a board reset 1.5 us")
    t = start + duration + 2_000

    if reset["kind"] == "pll_a":
        if case.timeline.active_at(0, start) is None:
            raise scenario_module.ScenarioError("a PLL A lock loss needs configured carriers")
        crs = [case.latest_crs(carrier, start) for carrier in range(4)]
        refused = max(1000, case.r0 - 2000)
        events.append(qspi("read", start + 50, REG_ID, ID_VALUE))
        events.append(qspi("read", start + 800, REG_LINK_STATUS, 0, CORE_RUNNING))
        events.append(qspi("write", start + 1_500, REG_R0, refused))
        events.append(qspi("write_release", start + 2_200, crs_shadow(0), probe_value(crs[0])))
        refused_bits = IRQ_CORE_RESET | IRQ_REFUSED_WRITE
        events.append(qspi("read", t, REG_IRQ_STATUS, refused_bits, refused_bits))
        events.append(qspi("read", t + 1_000, REG_CORE_RESET, core_resets_counted(case, reset)))
        events.append(qspi("read", t + 2_000, REG_LINK_STATUS, CORE_RUNNING, CORE_RUNNING))
        events.append(qspi("read", t + 3_000, REG_R0, case.r0))
        events.append(qspi("read", t + 4_000, REG_WINDOW, case.window))
        events.append(qspi("read", t + 5_000, REG_IRQ_MASK, case.irq_mask))
        events.append(qspi("read", t + 6_000, crs_shadow(0), probe_value(crs[0])))
        events.append(qspi("write", t + 7_000, crs_shadow(0), crs[0].register()))
        for carrier in range(4):
            events.append(active_read(case, carrier, t + 8_000 + 1_000 * carrier))
        events.append(qspi("read", t + 12_000, REG_ID, ID_VALUE))
        return events

    crs = [case.latest_crs(carrier, start) for carrier in range(4)]
    events.append(qspi("read", start + 50, REG_ID, None))
    events.append(qspi("write", start + 700, REG_R0, R0_DROPPED))
    events.append(qspi("write_release", start + 1_200, crs_shadow(0), crs[0].register()))
    events.extend(load_events(case, t, crs, first=1))
    commit = case.recommit_ns(reset)
    reloaded = case.reload_done_ns(reset) - 8_000
    events.extend(commit_events(case, commit, reloaded))
    events.append(qspi("read", commit + 6_000, REG_R0, case.r0))
    events.append(qspi("read", commit + 7_000, REG_ID, ID_VALUE))
    return events


def clock_stop_host_events(case, reset):
    """Host accesses after PLL A's clock stopped.

    The register file cannot answer while the clock stands still, so the host waits until PLL A
    has locked again and then reads what a core reset alone leaves.
    """
    t = case.reset_end_ns(reset) + 3_000
    events = [qspi("read", t, REG_IRQ_STATUS, IRQ_CORE_RESET, IRQ_CORE_RESET),
              qspi("read", t + 1_000, REG_CORE_RESET, core_resets_counted(case, reset)),
              qspi("read", t + 2_000, REG_LINK_STATUS, CORE_RUNNING, CORE_RUNNING),
              qspi("read", t + 3_000, REG_R0, case.r0),
              qspi("read", t + 4_000, REG_WINDOW, case.window),
              qspi("read", t + 5_000, REG_IRQ_MASK, case.irq_mask)]
    for carrier in range(4):
        events.append(active_read(case, carrier, t + 6_000 + 1_000 * carrier))
    events.append(qspi("read", t + 10_000, REG_ID, ID_VALUE))
    return events


def after_clock_stops(case, t):
    """Move a register file access out of any clock stop of PLL A to when the core runs again."""
    for reset in case.resets:
        if reset["kind"] in ("pll_stop_a", "ref_stop") and case.reset_ns(reset) <= t < case.reset_end_ns(reset) + 2_000:
            t = case.reset_end_ns(reset) + 2_000
    return t


def host_events(case):
    # Check the ID early in slot 0, or before a COMMIT that comes ahead of the first strobe
    commit = case.commit_ns()
    at = case.timeline.initial_at
    events = [qspi("read", at, REG_ID, ID_VALUE)]

    # Load, commit and read back the initial configuration, the patterns first
    if case.strobe_ns(0) < commit < case.strobe_ns(0) + 110_000:
        raise scenario_module.ScenarioError("a COMMIT in slot 0 must come 110 us or more after the first strobe")
    at += case.timeline.initial_lead
    events.extend(pattern_events(case))
    events.extend(load_events(case, at + 2_000, case.crs_initial))
    events.extend(commit_events(case, commit, at + 2_000))

    # Expect both links aligned and every clock locked late in the warm-up
    if case.warmup >= 2 and not any(stop["slot"] < case.warmup for stop in case.clock_stops):
        t = case.slot_start_ns(case.warmup - 1) + 500_000
        margins = case.margining
        if not margins.used:
            events.append(qspi("read", t, REG_LINK_STATUS, LINK_STATUS_UP))
        elif not any(start <= t <= end for start, end in margins.script_windows()):
            mask = 0xFF & ~sum(1 << link for link in (0, 1) if margins.down(link, t))
            events.append(qspi("read", t, REG_LINK_STATUS, LINK_STATUS_UP & mask, mask))

    # Commit each change after its slot's descriptors are bound
    for change in case.change_commits:
        commit = change["t"]
        changed = sorted(change["configs"].items())
        for n, (carrier, crs) in enumerate(changed):
            t = commit - 8_000 + 1_000 * n
            events.append(qspi("write", t, crs_shadow(carrier), crs.register()))
        events.append(qspi("write", commit, REG_CONTROL, 1))
        events.append(status_read(case, after_clock_stops(case, commit + 1_000)))
        for n, (carrier, crs) in enumerate(changed):
            events.append(active_read(case, carrier, after_clock_stops(case, commit + 2_000 + 1_000 * n)))

    watched = {REG_COMMIT_STATUS, REG_IRQ_STATUS} | {crs_active(carrier) for carrier in range(4)}
    for access in case.host:
        t = case.slot_start_ns(access["slot"]) + int(access["at_us"] * 1000)
        if "read" in access and (access["read"] in watched or commits.shadow_word(access["read"])):
            case.timeline.check(t + commits.READ_SAMPLE_NS, "a read of %03x" % access["read"])
        if "read" in access:
            events.append(qspi("read", t, access["read"], access["expect"], access.get("mask")))
        elif "write" in access:
            events.append(qspi("write", t, access["write"], access["data"]))
        else:
            events.append((t, "irq %d %d" % (t, access["irq"])))

    for reset in case.resets:
        events.extend(reset_host_events(case, reset))
    events.extend(register_sweep(case))
    return events


def register_sweep(case):
    """Read every register in the last slot and try the writes that must be ignored.

    The strobe counters, the alignment and clock loss counters, CORE_RESET and
    the receive drops and counters that the scenario lists are checked, the
    other counters and the status bits depend on the run and are only read.
    Every count runs from the last board reset, which alone clears them.
    """
    t = case.slot_start_ns(case.slots - 1) + 600_000
    events = [qspi("write", t, REG_R0, 500), qspi("write", t + 1_000, REG_WINDOW, 7000),
              qspi("read", t + 2_000, REG_R0, case.r0_register(t)), qspi("read", t + 3_000, REG_WINDOW, case.window),
              qspi("write", t + 4_000, REG_WINDOW, case.window),
              qspi("write", t + 5_000, REG_IRQ_MASK, 0xFF), qspi("read", t + 6_000, REG_IRQ_MASK, 0xFF),
              qspi("read", t + 7_000, REG_IRQ_STATUS, None),
              qspi("write", t + 8_000, REG_IRQ_STATUS, 0xFF), qspi("read", t + 9_000, REG_IRQ_STATUS, None),
              qspi("write", t + 10_000, REG_IRQ_MASK, case.irq_mask),
              qspi("read", t + 11_000, REG_VERSION, VERSION_VALUE), qspi("read", t + 12_000, 0x002, 0)]
    t += 13_000
    addresses = [REG_LINK_STATUS, 0x020, 0x024, 0x028, REG_CORE_RESET]
    for carrier in range(4):
        addresses += [0x100 + 0x40 * carrier + 4 * word for word in range(14)]
    addresses += [0x200 + 0x10 * link + 4 * word for link in (0, 1) for word in range(4)]
    shadow = [case.latest_crs(carrier) for carrier in range(4)]

    # Count the strobe and link events since the last board reset
    last = max([reset["slot"] for reset in case.board_resets()], default=-1)
    last_ns = max([case.reset_ns(reset) for reset in case.board_resets()], default=-1)
    moved = case.moved if case.moved and case.moved["from"] > last else None
    counts = {0x020: sum(index > last for index in case.missing_strobes) + (moved["held"] if moved else 0),
              0x024: sum(stray["slot"] > last for stray in case.stray_strobes) + (2 if moved else 0),
              0x028: 1 if moved else 0,
              REG_CORE_RESET: sum(reset["kind"] in scenario_module.LOCK_LOSS_KINDS and case.reset_ns(reset) > last_ns
                                  for reset in case.resets)}
    for carrier, count in case.rx_dropped.items():
        counts[0x130 + 0x40 * carrier] = count
    counts.update(case.counters)
    for link in (0, 1):
        counts[0x204 + 0x10 * link] = sum(error["link"] == link and error["slot"] > last and error["count"] >= 4
                                          for error in case.lane_errors)
        # Three invalid code groups and the disparity error that may follow them drop the alignment
        if any(error["link"] == link and error["slot"] > last and error["count"] == 3 for error in case.lane_errors):
            counts[0x204 + 0x10 * link] = None
        if any(outage[0] == link for outage in case.margining.outages):
            counts[0x204 + 0x10 * link] = None
        counts[0x208 + 0x10 * link] = sum(stop["link"] == link and stop["slot"] > last
                                          for stop in case.clock_stops)
    for n, address in enumerate(addresses):
        expect = counts.get(address)
        if 0x100 <= address < 0x200 and (address & 0x3F) == 0:
            expect = shadow[(address - 0x100) // 0x40].register()
        elif 0x100 <= address < 0x200 and (address & 0x3F) == 0x34:
            expect = 0
        elif address >= 0x200 and (address & 0xF) == 0xC:
            expect = 0
        if 0x100 <= address < 0x200 and (address & 0x3F) == 4:
            events.append(active_read(case, (address - 0x100) // 0x40, t + 1_000 * n))
        else:
            events.append(qspi("read", t + 1_000 * n, address, expect))

    # Read COMMIT_STATUS and every pattern shadow that the case has written
    t += 1_000 * len(addresses)
    events.append(status_read(case, t))
    t += 1_000
    for carrier in range(4):
        if case.timeline.carriers[carrier].touched:
            for word, value in enumerate(case.timeline.shadow_at_end(carrier)):
                events.append(qspi("read", t, commits.shadow_address(carrier, word), value))
                t += commits.PATTERN_ACCESS_NS
    if case.margining.used:
        events.extend(margin_sweep(case, t + 1_000))
    return events


def margin_sweep(case, t):
    """Read the margining and clock monitor registers as the register model leaves them.

    The test modes, trims and applied bits are checked (the trims that an eye scan chose only for
    being reached, since the scan checks their values), TX_DISCARDED when no test-mode change of
    its link came near the start of a slot, and the clock status with every clock running. The
    snapshot registers and the clock events are only read.
    """
    model = case.margining.board
    expected = []

    def value(address, sample):
        model.advance(sample)
        return model.value(sample, address)

    expected.append((margin_regs.LINK_TEST, 0x33, None))
    expected.append((margin_regs.LINK_TEST_STATUS, 0x3_3333, None))
    expected.append((margin_regs.TX_CLOCK_TRIM, 0x33_FFFF, None))
    for link in (0, 1):
        expected.append((margin_regs.tx_discarded(link), None, margining.discarded(case, case.margining, link)))
    scanned = {script.args["link"] for script in case.margining.scripts if script.name == "eye_scan"}
    for link in (0, 1):
        for lane in range(margin_regs.LANES):
            expected.append((margin_regs.rx_trim(link, lane), 0x3_0000 if link in scanned else 0x3_00FF, None))
    for link in (0, 1):
        for lane in range(margin_regs.LANES):
            expected.append((margin_regs.snap_lane(link, lane), None, None))
        expected.append((margin_regs.snap_bits(link), None, None))
    expected += [(margin_regs.CLOCK_STATUS, 0xF, 0xF), (margin_regs.CLOCK_EVENTS, None, None),
                 (margin_regs.CLOCK_MASK, None, None)]

    events = []
    for n, (address, mask, fixed) in enumerate(expected):
        at = t + 1_000 * n
        if fixed is not None:
            events.append(qspi("read", at, address, fixed))
        elif mask is None:
            events.append(qspi("read", at, address, None))
        else:
            events.append(qspi("read", at, address, value(address, at + commits.READ_SAMPLE_NS) & mask, mask))
    return events


def timing_events(case):
    events = [(0, "reset_pin 0 1000")]
    for index in range(case.slots):
        if index not in case.missing_strobes:
            t = case.strobe_ns(index)
            events.append((t, "strobe %d" % t))
    for stray in case.stray_strobes:
        t = case.slot_start_ns(stray["slot"]) + int(stray["at_us"] * 1000)
        events.append((t, "strobe %d" % t))
    for stop in case.clock_stops:
        t = case.slot_start_ns(stop["slot"]) + int(stop["at_us"] * 1000)
        duration = int(stop["duration_us"] * 1000)
        events.append((t, "rx_clock_stop %d %d %d" % (stop["link"], t, duration)))
    for reset in case.resets:
        t = case.slot_start_ns(reset["slot"]) + int(reset["at_us"] * 1000)
        duration = int(reset["duration_us"] * 1000)
        if reset["kind"] == "pin":
            events.append((t, "reset_pin %d %d" % (t, duration)))
        elif reset["kind"] == "ref_stop":
            events.append((t, "ref_stop %d %d" % (t, duration)))
        elif reset["kind"] in ("pll_stop_a", "pll_stop_b"):
            events.append((t, "pll_stop %s %d %d" % (reset["kind"][-1].upper(), t, duration)))
        else:
            pll = "A" if reset["kind"] == "pll_a" else "B"
            events.append((t, "pll_unlock %s %d %d" % (pll, t, duration)))
    for error in case.lane_errors:
        t = case.slot_start_ns(error["slot"]) + int(error["at_us"] * 1000)
        events.append((t, "lane_error %d %d %d %d" % (error["link"], error["lane"], t, error["count"])))
    events.extend(margining.events(case, case.margining))

    # End before the flywheel releases the first frame of the slot after the last
    end = case.slot_start_ns(case.slots) + case.r0_at(case.slots) * 1_000_000_000 // CORE_HZ - 5_000
    events.append((end, "end %d" % end))
    return events


def absent_slots(case):
    """Return {(carrier, index)} of frames that may be missing or leave off their release time.

    A core reset clears every slot in flight and the timer acquires the strobe
    again, and a transmit reset drops the frames in flight of all four carriers,
    which share the transmit clock.
    """
    absent = set()
    for reset in case.resets:
        last = reset["slot"] + (1 if reset.get("marks_next", True) else 0)
        if reset["kind"] in margining.STOP_KINDS:
            last = case.slot_index(case.reset_end_ns(reset)) + (1 if reset.get("marks_next", True) else 0)
        for index in range(reset["slot"], last + 1):
            absent.update((carrier, index) for carrier in range(4))
    return absent


def cut_releases(case):
    """Return {(index, symbol): kind} for the releases around a re-acquisition.

    The re-acquiring strobe starts the slot after the shortened one, and every
    release of the shortened slot or the slot before it that is not yet due is
    issued then ("early"). Such a frame goes out as a short frame with the CUT
    status. A release within CUT_MARGIN_NS of the cut may fall on either side
    of it ("either"). The last release before the cut ("in_flight") goes out
    whole, but its data may still be in writing, and the writer then finishes
    it with zeros and ABORTED.
    """
    if not case.moved:
        return {}
    shortened = case.shortened_slot()
    cut = case.slot_start_ns(shortened + 1)
    releases, last = {}, None
    for index in (shortened - 1, shortened):
        for symbol in range(SYMBOLS):
            release = case.slot_start_ns(index) + (case.r0_at(index) + SYMBOL_START[symbol]) * 1_000_000_000 // CORE_HZ
            if release >= cut + CUT_MARGIN_NS:
                releases[index, symbol] = "early"
            elif release > cut - CUT_MARGIN_NS:
                releases[index, symbol] = "either"
            else:
                last = (index, symbol)
    if last is not None:
        releases[last] = "in_flight"
    return releases


def uncounted_slots(case):
    """Return the slot indices whose frames cannot be compared after a core reset.

    A run-ahead sender sends the descriptor of the slot after a reset's slot
    before the reset, which clears it. The board then has no slot count when
    that slot's first frames go out, so their numbers are unknown.
    """
    if case.sender != "run_ahead":
        return set()
    return {reset["slot"] + 1 for reset in case.core_resets()}


def marked_slots(case):
    """Return {(carrier, index)} of frames that may legitimately carry an error status."""
    marked = set(absent_slots(case))
    for error in case.lane_errors:
        for carrier in (2 * error["link"], 2 * error["link"] + 1):
            marked.add((carrier, error["slot"]))
            if error.get("marks_next", True):
                marked.add((carrier, error["slot"] + 1))
    for (carrier, index), entry in case.carrier_slots.items():
        if entry.errors and not entry.failed_early:
            for partner in (carrier & ~1, carrier | 1):
                marked.update({(partner, index), (partner, index + 1)})
    for stop in case.clock_stops:
        for carrier in (2 * stop["link"], 2 * stop["link"] + 1):
            marked.add((carrier, stop["slot"]))
            if stop.get("marks_next", True):
                marked.add((carrier, stop["slot"] + 1))
    for index in case.missing_strobes:
        marked.update((carrier, index) for carrier in range(4))
    marked.update(margining.marked(case, case.margining))
    return marked


def link_frames(case, link):
    """Frames of one input link in the sender's order, with the columns each slot uses."""
    lines, columns_per_slot = [], []
    for index in range(case.slots):
        pair = [case.carrier_slots[carrier, index] for carrier in (2 * link, 2 * link + 1)]

        # Queue both descriptors, then alternate the carriers' codeblocks
        queue = []
        for entry in pair:
            if entry.desc is not None and not entry.early:
                error = entry.errors.get("desc")
                raw = {k: v for k, v in entry.raw.items() if not hasattr(entry.desc, k)}
                columns = frames.descriptor_frame(entry.carrier, entry.desc, raw, error == "crc")
                queue.append((entry, error, columns))
        # Frames of the previous slot held back past its end come after the descriptors
        for stale in case.stale_frames:
            if stale["link"] == link and stale["slot"] + 1 == index:
                for old in (case.carrier_slots[c, index - 1] for c in (2 * link, 2 * link + 1)):
                    for block in range(max(0, len(old.buffers) - stale["count"]), len(old.buffers)):
                        columns = frames.codeblock_frame(old.carrier, old.desc, block, old.buffers[block])
                        queue.append((old, None, columns))
        for block in range(max(len(entry.buffers) for entry in pair)):
            for entry in pair:
                if block < len(entry.buffers):
                    error = entry.errors.get(block)
                    columns = frames.codeblock_frame(entry.carrier, entry.desc, block,
                                                     entry.buffers[block], error == "crc")
                    queue.append((entry, error, columns))

        # A descriptor sent early goes after the last frame of the slot before its own
        if index + 1 < case.slots:
            for carrier in (2 * link, 2 * link + 1):
                entry = case.carrier_slots[carrier, index + 1]
                if entry.early:
                    queue.append((entry, None, frames.descriptor_frame(entry.carrier, entry.desc)))

        # Write the frames and count their columns with start, end and two idles
        used = 0
        for entry, error, columns in queue:
            flags = 1 if error == "lost_start" else 0
            lines.append("frame %d %d %d %d" % (entry.carrier, index, len(columns), flags))
            lines.extend("%016x" % value for value in columns)
            used += len(columns) + FRAME_OVERHEAD_COLUMNS
        columns_per_slot.append(used)
    return lines, columns_per_slot


def cut_frame(carrier, entry, symbol, words):
    """The short frame that replaces a frame released early, with CUT added to its status."""
    return frames.symbol_frame(carrier, entry.frame, entry.slot, symbol, words[-2] | CUT)


def late_frame(words):
    """The whole frame with LATE added to its status and its CRC word made again."""
    words = list(words)
    words[-2] |= LATE
    words[-1] = frames.crc32(b"".join(w.to_bytes(4, "little") for w in words[:-1]))
    return words


def expected_frames(case, carrier, marked, absent, releases, discards=frozenset(), unnumbered=frozenset()):
    lines, summary = [], []
    for index in range(case.slots):
        entry = case.carrier_slots[carrier, index]
        crs = case.crs_for(carrier, index)
        if (carrier, index) in unnumbered:
            # A carrier that has had no descriptor since the reset numbers its slots by its own count
            words_list = [frames.symbol_frame(carrier, index // 10 % 1024, index % 10, k, EMPTY) for k in range(SYMBOLS)]
        elif crs is None:
            # An unconfigured carrier sends the slot empty, whatever its descriptor
            if (entry.errors or entry.bad or entry.dropped) and index >= case.warmup:
                raise scenario_module.ScenarioError("carrier %d slot %d: an unconfigured slot must be plain"
                                                    % (carrier, index))
            words_list = [frames.symbol_frame(carrier, entry.frame, entry.slot, k, EMPTY) for k in range(SYMBOLS)]
        elif entry.dropped:
            words_list = slot_frames(carrier, *entry.dropped)
        elif entry.failed_early:
            # An error before the first release fails the slot before any frame is written
            words_list = [frames.symbol_frame(carrier, entry.frame, entry.slot, k, EMPTY | INPUT_ERROR)
                          for k in range(SYMBOLS)]
        else:
            words_list = slot_frames(carrier, entry.frame, entry.slot, entry.desc, crs,
                                     entry.buffers, entry.bad, case.patterns_for(carrier, index))
        flags = 0
        if index < case.warmup or index in uncounted_slots(case):
            flags = FLAG_NOT_COMPARED
        elif (carrier, index) in absent:
            flags = FLAG_MAY_BE_MARKED | FLAG_MAY_BE_ABSENT
        elif (carrier, index) in marked:
            flags = FLAG_MAY_BE_MARKED
        if (carrier, index) in discards and not flags & FLAG_NOT_COMPARED:
            flags |= FLAG_MAY_BE_ABSENT
        cut = 0
        for symbol, words in enumerate(words_list):
            frame_flags = flags
            kind = releases.get((index, symbol))
            if flags & (FLAG_NOT_COMPARED | FLAG_MAY_BE_ABSENT) or kind is None:
                pass
            elif kind == "early":
                words = cut_frame(carrier, entry, symbol, words)
                frame_flags = FLAG_EARLY | flags
                cut += 1
            elif kind == "either":
                frame_flags = FLAG_MAY_BE_MARKED | FLAG_MAY_BE_ABSENT
            else:
                frame_flags = FLAG_MAY_BE_MARKED | flags
            if not flags & (FLAG_NOT_COMPARED | FLAG_MAY_BE_ABSENT) and (carrier, index, symbol) in case.late_frames:
                words = late_frame(words)
                frame_flags |= FLAG_LATE
                if (carrier, index, symbol) in case.incomplete_frames:
                    if len(words) <= 9:
                        raise scenario_module.ScenarioError("carrier %d slot %d symbol %d: a frame without data "
                                                            "cannot run out of written words" % (carrier, index, symbol))
                    frame_flags |= FLAG_INCOMPLETE
            elif not flags & (FLAG_NOT_COMPARED | FLAG_MAY_BE_ABSENT) and (carrier, index, symbol) in case.wait_frames:
                frame_flags |= FLAG_MAY_WAIT
            lines.append("frame %d %d %d %d" % (index, symbol, len(words), frame_flags))
            lines.extend("%08x" % w for w in words)
        if (carrier, index) in unnumbered:
            summary.append("  carrier %d slot %d: no input since the reset, numbered %d.%d%s"
                           % (carrier, index, index // 10 % 1024, index % 10,
                              " (warm-up)" if flags & FLAG_NOT_COMPARED else " (may be marked)"))
            continue
        summary.append(describe(entry, crs, flags, case.patterns_for(carrier, index)) + (" (%d released early)" % cut if cut else ""))
    return lines, summary


def describe(entry, crs, flags, patterns=None):
    tag = {0: "", FLAG_MAY_BE_MARKED: " (may be marked)", FLAG_NOT_COMPARED: " (warm-up)",
           FLAG_MAY_BE_MARKED | FLAG_MAY_BE_ABSENT: " (may be marked or absent)",
           FLAG_MAY_BE_ABSENT: " (may be absent)"}[flags]
    head = "  carrier %d slot %d (%d.%d)" % (entry.carrier, entry.index, entry.frame, entry.slot)
    desc = entry.desc
    if desc is None:
        return head + ": no descriptor" + tag
    if crs is None:
        return head + ": unconfigured, sent empty" + tag
    if entry.failed_early:
        return head + ": fails before its first release" + tag
    if entry.dropped:
        return head + ": descriptor dropped, numbered %d.%d" % (entry.frame, entry.slot) + tag
    if entry.bad:
        return head + ": bad descriptor (%s)" % ", ".join(sorted(entry.raw)) + tag
    counts = remap.re_counts(desc, crs, patterns)
    q = sum(counts)
    if desc.reserve:
        head += " reserve=%03x" % desc.reserve
    if desc.c == 0 or q < desc.c:
        return head + ": C=%d Q=%d, no data" % (desc.c, q) + tag
    lengths = ratematch.e_split(q, desc.c, desc.layers, desc.qm)
    k0 = ratematch.k0(desc.bg, desc.rv, desc.ncb, desc.zc)
    return head + ": G=%d C=%d E=%d..%d Ncb'=%d k0=%d rv%d Qm%d x%d%s" % (
        q * desc.layers * desc.qm, desc.c, min(lengths), max(lengths), desc.ncbp, k0,
        desc.rv, desc.qm, desc.layers, tag)


def bank_reads(case):
    """True when some slot scans with patterns, so the bank read check must see reads."""
    return any(entry.desc is not None and not entry.bad and entry.desc.c > 0 and entry.desc.reserve & 0xFFF
               and not entry.failed_early and case.patterns_for(carrier, index) is not None
               for (carrier, index), entry in case.carrier_slots.items())


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")


def generate(case, outdir):
    os.makedirs(outdir, exist_ok=True)
    print("case %s: %d slots, %d warm-up, start %d.%d" % (
        case.name, case.slots, case.warmup, case.start_frame, case.start_slot))

    # Write the event list and parameters
    events = sorted(host_events(case) + timing_events(case), key=lambda item: item[0])
    margining.check_host_events(case.margining, events)
    write_lines(os.path.join(outdir, "events.txt"), [line for _, line in events])
    write_lines(os.path.join(outdir, "params.txt"), [
        "ppm0 %d" % case.ppm[0], "ppm1 %d" % case.ppm[1],
        "lane_skew_seed %d" % case.lane_skew_seed, "r0 %d" % case.r0,
        "slots %d" % case.slots, "warmup_slots %d" % case.warmup,
        "run_ahead %d" % (case.sender == "run_ahead"),
        "switch_at_bind %d" % bool(case.commit and case.commit.get("at_bind")),
        "bank_reads %d" % bank_reads(case)] + case.timeline.fill_params() + margining.params(case.margining))
    print("  events.txt: %d events, params.txt written" % len(events))

    # Write the input link streams and check their load
    for link in (0, 1):
        lines, used = link_frames(case, link)
        write_lines(os.path.join(outdir, "link%d.txt" % link), lines)
        peak = max(used) / LINK_COLUMNS_PER_SLOT
        print("  link%d.txt: peak slot load %.1f%% of the link" % (link, 100 * peak))
        if peak > 0.97:
            raise scenario_module.ScenarioError("link %d is loaded above 97%%" % link)

    # Write the expected symbol frames
    marked = marked_slots(case)
    absent = absent_slots(case)
    releases = cut_releases(case)
    discards = margining.absent(case, case.margining)
    unnumbered = margining.unnumbered(case, case.margining)
    for carrier in range(4):
        lines, summary = expected_frames(case, carrier, marked, absent, releases, discards, unnumbered)
        write_lines(os.path.join(outdir, "expect%d.txt" % carrier), lines)
        print("  expect%d.txt" % carrier)
        for line in summary:
            print(line)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Turn a scenario file into testbench case files.")
    parser.add_argument("scenario")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    try:
        generate(scenario_module.load(args.scenario), args.outdir)
    except scenario_module.ScenarioError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
