"""Link margining and clock faults of a scenario"""

from dataclasses import dataclass, field

from . import board, host as regs
from .board import FakeBoard, Lane
from .commits import ScenarioError, cycles_ns
from .host_runner import CLEAR_LEAD_NS, SCRIPTS, run as run_script
from .nr import R0_DEFAULT

KEYS = {"eye_model", "ref_start", "oscg_percent", "loopback", "lane_offset", "lane_eye", "sender_test",
        "bit_errors", "lane_stuck", "pll_stop", "ref_stop", "tx_clock_phase", "host_script"}
STOP_KINDS = {"pll_stop_a", "pll_stop_b", "ref_stop"}

# A script's deadline adds this share of the time its accesses take in the model, and a fixed lead
PLAN_SHARE = 0.15
PLAN_LEAD_NS = 2_000
# Requests of an output link this close to a symbol 0 release may take effect on either side
TX_MARGIN_NS = 3_000
# A lane closer than this to the closed region of its eye counts as failing in normal operation
LANE_MARGIN_TAPS = 2
# An output clock trim beyond this would bring the clock edge within the output eye check
TX_TRIM_LIMIT = 20
TX_PHASE_PS = 1_000
# An output channel carries a word every other column
LINK_WORD_NS = 40
# A PLL locks 5 us after its outputs start
LOCK_NS = 5_000
# A link realigns well within this after an outage, and is then ready for the next slot's input
REALIGN_NS = 50_000
# Resets of the transmit side, and how long after the lock returns it sends again
TX_RESET_KINDS = {"pin", "pll_b", "pll_stop_b", "ref_stop"}
TX_RESTART_NS = 6_000


@dataclass
class Script:
    name: str
    t: int
    entry: dict
    args: dict = field(default_factory=dict)
    tokens: list = field(default_factory=list)
    deadline: int = None
    end: int = None


@dataclass
class Margining:
    eye_model: bool = False
    ref_start_ns: int = None
    oscg_percent: float = None
    loopback: bool = False
    offsets: list = field(default_factory=list)
    eyes: list = field(default_factory=list)
    sender_tests: list = field(default_factory=list)
    bit_errors: list = field(default_factory=list)
    stuck: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    scripts: list = field(default_factory=list)
    rx_windows: list = field(default_factory=list)
    tx_windows: list = field(default_factory=list)
    outages: list = field(default_factory=list)
    trim_history: list = field(default_factory=list)
    board: FakeBoard = None
    used: bool = False

    def lane_at(self, t, link, lane):
        """The lane model of one input lane at time t."""
        model = Lane()
        for when, l, n, ps in sorted(self.offsets):
            if (l, n) == (link, lane) and when <= t:
                model.offset_ps = ps
        for when, l, n, ps in sorted(self.eyes):
            if (l, n) == (link, lane) and when <= t:
                model.eye_ps = ps
        return model

    def lanes_at(self, t):
        return {(link, lane): self.lane_at(t, link, lane) for link in (0, 1) for lane in range(regs.LANES)}

    def script_windows(self):
        return [(script.t, script.deadline) for script in self.scripts]

    def down(self, link, t):
        """True when an input link may be out of alignment at time t."""
        return any(l == link and start <= t <= end for l, start, end in self.outages)


def when(case, item, where):
    """Time of a scenario item: at_us into its slot, or from power-up when it names no slot."""
    if "slot" in item:
        if not 0 <= item["slot"] <= case.slots:
            raise ScenarioError("%s: no slot %s" % (where, item["slot"]))
        return case.slot_start_ns(item["slot"]) + int(item.get("at_us", 0) * 1000)
    return int(item.get("at_us", 0) * 1000)


def check_fields(item, required, optional, where):
    missing = set(required) - set(item)
    unknown = set(item) - set(required) - set(optional)
    if missing or unknown:
        raise ScenarioError("%s %s needs %s%s" % (where, item, ", ".join(sorted(required)),
                                                   (" and may have " + ", ".join(sorted(optional))) if optional else ""))


def check_lane(item, where):
    if item["link"] not in (0, 1) or item.get("lane", 0) not in range(regs.LANES):
        raise ScenarioError("%s %s: link 0 or 1 and lane 0 to 7" % (where, item))


def parse(case, text):
    """Read the margining and clock fault keys. Clock stops join the case's resets."""
    m = Margining()
    m.used = bool(KEYS & set(text))
    m.eye_model = bool(text.get("eye_model", 0))
    if "ref_start" in text:
        m.ref_start_ns = int(text["ref_start"] * 1000)
        if case.first_strobe_ns < m.ref_start_ns + 100_000:
            raise ScenarioError("the first strobe must come 100 us or more after the reference starts")
    if "oscg_percent" in text:
        m.oscg_percent = text["oscg_percent"]
        if not -15 <= m.oscg_percent <= 15:
            raise ScenarioError("oscg_percent must lie within the assumed tolerance of 15 percent")
    m.loopback = bool(text.get("loopback", 0))

    timed = ("slot", "at_us")
    for item in text.get("lane_offset") or []:
        check_fields(item, ("link", "lane", "ps"), timed, "lane_offset")
        check_lane(item, "lane_offset")
        m.offsets.append((when(case, item, "lane_offset"), item["link"], item["lane"], int(item["ps"])))
    for item in text.get("lane_eye") or []:
        check_fields(item, ("link", "lane", "ps"), timed, "lane_eye")
        check_lane(item, "lane_eye")
        if not m.eye_model or not 100 <= item["ps"] <= 1_950:
            raise ScenarioError("lane_eye needs eye_model 1 and an eye of 100 to 1,950 ps")
        m.eyes.append((when(case, item, "lane_eye"), item["link"], item["lane"], int(item["ps"])))
    for item in text.get("sender_test") or []:
        check_fields(item, ("link", "duration_us"), timed, "sender_test")
        check_lane(item, "sender_test")
        m.sender_tests.append((item["link"], when(case, item, "sender_test"), int(item["duration_us"] * 1000)))
    for item in text.get("bit_errors") or []:
        check_fields(item, ("link", "lane", "period", "count"), timed, "bit_errors")
        check_lane(item, "bit_errors")
        t = when(case, item, "bit_errors")
        end = t + 2 * item["period"] * item["count"]
        if not any(link == item["link"] and start <= t and end <= start + duration
                   for link, start, duration in m.sender_tests):
            raise ScenarioError("bit_errors %s must fall inside a sender_test of its link" % item)
        m.bit_errors.append((item["link"], item["lane"], t, item["period"], item["count"]))
    for item in text.get("lane_stuck") or []:
        check_fields(item, ("link", "lane", "duration_us", "level"), timed, "lane_stuck")
        check_lane(item, "lane_stuck")

        # A lane that sticks or comes back changes at any phase of its bit, which only the eye model takes
        if not m.eye_model:
            raise ScenarioError("lane_stuck needs eye_model 1")
        m.stuck.append((item["link"], item["lane"], when(case, item, "lane_stuck"), int(item["duration_us"] * 1000),
                        item["level"]))

    # Clock stops act on the core and the transmit side as the lock losses do
    for item in text.get("pll_stop") or []:
        check_fields(item, ("pll", "slot", "at_us", "duration_us"), ("marks_next",), "pll_stop")
        if item["pll"] not in ("A", "B"):
            raise ScenarioError("pll_stop names PLL A or B")
        case.resets.append({"kind": "pll_stop_" + item["pll"].lower(), **{k: v for k, v in item.items() if k != "pll"}})
    for item in text.get("ref_stop") or []:
        check_fields(item, ("slot", "at_us", "duration_us"), ("marks_next",), "ref_stop")
        case.resets.append({"kind": "ref_stop", **item})
    for reset in case.resets:
        if reset["kind"] in STOP_KINDS and (reset["slot"] < case.warmup or reset["duration_us"] < 3):
            raise ScenarioError("a clock stop must follow the warm-up and last 3 us or more")
    case.resets.sort(key=lambda item: (item["slot"], item["at_us"]))

    for item in text.get("tx_clock_phase") or []:
        check_fields(item, ("link",), timed + ("ps",), "tx_clock_phase")
        m.phases.append([item["link"], when(case, item, "tx_clock_phase"), item.get("ps")])
    for item in text.get("host_script") or []:
        if item.get("name") not in SCRIPTS or "slot" not in item:
            raise ScenarioError("host_script %s needs a name (%s) and a slot" % (item, ", ".join(sorted(SCRIPTS))))
        m.scripts.append(Script(item["name"], when(case, item, "host_script"), item))
    m.scripts.sort(key=lambda script: script.t)
    return m


# Script arguments

def token(key, value):
    if isinstance(value, (list, tuple)):
        value = ",".join(str(item) for item in value)
    elif isinstance(value, bool):
        value = int(value)
    return "%s=%s" % (key, value)


def script_args(case, m, script):
    """Arguments of a script, with what the case implies filled in from the lane model and the faults."""
    entry = script.entry
    args = {key: value for key, value in entry.items() if key not in ("name", "slot", "at_us", "read", "ops")}
    name, t = script.name, script.t
    read = when(case, entry["read"], "host_script read") if "read" in entry else None

    if name == "eye_scan":
        if not m.eye_model:
            raise ScenarioError("an eye scan needs eye_model 1")
        lanes = [m.lane_at(t, args["link"], lane) for lane in range(regs.LANES)]
        args.setdefault("offsets", [lane.offset_ps for lane in lanes])
        args.setdefault("eyes", [lane.eye_ps for lane in lanes])
    elif name == "prbs_check":
        link = args["link"]
        planted = [(lane, start, start + 2 * period * count, count)
                   for l, lane, start, period, count in m.bit_errors if l == link and start > t
                   and (read is None or start < read)]
        errors = {}
        for lane, _, _, count in planted:
            errors[lane] = errors.get(lane, 0) + count
        args.setdefault("errors", ["%d:%d" % item for item in sorted(errors.items())])
        args.setdefault("stuck", sorted({lane for l, lane, start, duration, _ in m.stuck
                                         if l == link and start < (read or float("inf")) and t < start + duration}))
        if read is None and not planted:
            raise ScenarioError("prbs_check at %d ns needs planted errors or a read time" % t)
        args.setdefault("errors_from", min([start for _, start, _, _ in planted], default=read))
        args.setdefault("errors_to", read - CLEAR_LEAD_NS if read else max(end for _, _, end, _ in planted))
    elif name == "code_errors":
        if read is None:
            raise ScenarioError("code_errors at %d ns needs a read time" % t)
        links = args.setdefault("links", [0, 1])
        errors, bursts, first = {}, {}, read
        for error in case.lane_errors:
            start = case.slot_start_ns(error["slot"]) + int(error["at_us"] * 1000)
            if error["link"] in links and t < start < read:
                key = (error["link"], error["lane"])
                errors[key] = errors.get(key, 0) + error["count"]
                bursts[key] = bursts.get(key, 0) + 1
                first = min(first, start)
        args.setdefault("errors", ["%d.%d:%d" % (link, lane, count) for (link, lane), count in sorted(errors.items())])
        args.setdefault("extra", ["%d.%d:%d" % (link, lane, count) for (link, lane), count in sorted(bursts.items())])
        args.setdefault("errors_from", first)
        args.setdefault("errors_to", read - CLEAR_LEAD_NS)
    elif name == "tx_clock_trim" and abs(args["trim"]) > TX_TRIM_LIMIT:
        raise ScenarioError("an output clock trim of %d taps would fail the output eye check" % args["trim"])
    return args


# Planning on the register model

MARGIN_REGISTERS = range(0x600, 0x900)


def last_frame_ends(case, link):
    """When the last frame of each slot has left an output link, at most: symbol 13 of the longer
    carrier, a word every 40 ns on its channel, from its release."""
    ends = []
    for index, release in enumerate(symbol0_releases(case)):
        words = 9
        for carrier in (2 * link, 2 * link + 1):
            entry = case.carrier_slots.get((carrier, index))
            desc = entry.desc if entry else None
            if desc is not None and desc.s <= 13 < desc.s + desc.l:
                npos = 12 * len(desc.prb)
                words = max(words, 9 + -(-npos // 32) + -(-npos * desc.qm * desc.layers // 32))
        ends.append(release + board.SYMBOL13_NS + (words + 4) * LINK_WORD_NS + TX_MARGIN_NS)
    return ends


def symbol0_releases(case):
    """Symbol 0 release of every slot, with the board's R0 of that slot (the default in slot 0)."""
    return [case.slot_start_ns(index) + cycles_ns(R0_DEFAULT if index == 0 else case.r0_at(index))
            for index in range(case.slots + 2)]


def plan(case, m):
    """Run every host script on the register model, fix its deadline and find what it does to the links."""
    code_errors = [(error["link"], error["lane"], case.slot_start_ns(error["slot"]) + int(error["at_us"] * 1000),
                    error["count"]) for error in case.lane_errors]
    model = FakeBoard(start_ns=0, sender_test=[(link, t, t + d) for link, t, d in m.sender_tests],
                      bit_errors=m.bit_errors, code_errors=code_errors,
                      stuck=[(link, lane, t, t + d, level) for link, lane, t, d, level in m.stuck],
                      slot_releases=symbol0_releases(case),
                      last_frames={link: last_frame_ends(case, link) for link in (0, 1)},
                      clock_stops=[(stop["link"], case.slot_start_ns(stop["slot"]) + int(stop["at_us"] * 1000),
                                    case.slot_start_ns(stop["slot"]) + int((stop["at_us"] + stop["duration_us"]) * 1000))
                                   for stop in case.clock_stops],
                      tx_resets=[(case.reset_ns(reset), case.reset_end_ns(reset) + TX_RESTART_NS)
                                 for reset in case.resets if reset["kind"] in TX_RESET_KINDS], loopback=m.loopback)
    m.board = model
    rx_open = [None, None]
    tx_open = [None, None]

    # Host writes of the case reach the model too, but for those that a reset refuses or loses
    steps = [(script.t, 1, script) for script in m.scripts]
    for access in case.host:
        if "write" in access and access["write"] in MARGIN_REGISTERS:
            t = case.slot_start_ns(access["slot"]) + int(access["at_us"] * 1000)
            if not any(reset["kind"] in ("pin", "pll_a", "pll_stop_a", "ref_stop")
                       and case.reset_ns(reset) <= t < case.reset_end_ns(reset) for reset in case.resets):
                steps.append((t, 2, access))
    steps += [(case.reset_ns(reset), 0, None) for reset in case.board_resets()]

    for t, order, script in sorted(steps, key=lambda step: step[:2]):
        if script is None:
            model.board_reset(t)
            continue
        if order == 2:
            model.now_ns = max(model.now_ns, t)
            model.write(script["write"], script["data"])
            continue
        if script.t < model.now_ns:
            raise ScenarioError("host script %s at %d ns starts before the one before it ends (%d ns)"
                                % (script.name, script.t, model.now_ns))
        script.args = script_args(case, m, script)
        script.tokens = [token(key, value) for key, value in script.args.items()] + \
            [str(op) for op in script.entry.get("ops", [])]
        model.now_ns = script.t
        model.lanes = m.lanes_at(script.t)
        if script.name in ("eye_scan", "prbs_check") and not any(
                link == script.args["link"] and t <= script.t < t + d for link, t, d in m.sender_tests):
            raise ScenarioError("host script %s at %d ns needs a sender_test of its link" % (script.name, script.t))
        requests, failures, waited = len(model.requests), len(model.failures), model.waited_ns
        run_script(model, script.name, script.tokens)
        if len(model.failures) > failures:
            raise ScenarioError("host script %s at %d ns fails on the register model: %s"
                                % (script.name, script.t, "; ".join(model.failures[failures:])))

        # Host accesses may take longer in the run than in the model, waits may end sooner
        script.end = model.now_ns
        accesses = script.end - script.t - (model.waited_ns - waited)
        script.deadline = script.end + int(accesses * PLAN_SHARE) + PLAN_LEAD_NS
        if script.name in ("eye_scan", "prbs_check") and not any(
                link == script.args["link"] and t <= script.t and script.deadline <= t + d
                for link, t, d in m.sender_tests):
            raise ScenarioError("host script %s at %d ns needs a sender_test of its link until %d ns"
                                % (script.name, script.t, script.deadline))
        script.tokens.append(token("deadline", script.deadline))
        m.trim_history.append((script.deadline, [list(trims) for trims in model.trims]))

        # Test-mode changes, each placed anywhere its script may have made it. The model takes the
        # last frame of a slot as long as it can be, so a change after a wait may come earlier.
        for t, kind, link, on, waited_then in model.requests[requests:]:
            spread = (t - script.t - (waited_then - waited)) * PLAN_SHARE + TX_MARGIN_NS
            early = board.SYMBOL13_FRAME_NS if waited_then > waited else 0
            low = max(script.t, t - spread - early)
            high = min(script.deadline, t + spread)
            if kind == "rx":
                if on:
                    rx_open[link] = low
                elif rx_open[link] is not None:
                    m.rx_windows.append((link, rx_open[link], high, list(model.applied[link])))
                    rx_open[link] = None
            elif on:
                tx_open[link] = (low, high)
            elif tx_open[link] is not None:
                m.tx_windows.append((link, tx_open[link], (low, high)))
                tx_open[link] = None
    end = case.slot_start_ns(case.slots)

    # Let each exit from an output test mode check the frames discarded so far
    for script in m.scripts:
        if script.name == "tx_test" and not script.args.get("test", 1) and "discarded" not in script.args:
            count = discarded(case, m, script.args["link"], script.deadline)
            if count is not None:
                script.tokens.insert(-1, token("discarded", count))
    for link in (0, 1):
        if rx_open[link] is not None:
            m.rx_windows.append((link, rx_open[link], end, None))
        if tx_open[link] is not None:
            m.tx_windows.append((link, tx_open[link], (end, end)))

    # Output clock phase at each check, from the trims in force then
    for phase in m.phases:
        link, t, ps = phase
        trim = 0
        for script in m.scripts:
            if script.name == "tx_clock_trim" and script.args["link"] == link:
                if script.t <= t <= script.deadline:
                    raise ScenarioError("tx_clock_phase at %d ns falls in a clock trim" % t)
                if script.deadline < t:
                    trim = script.args["trim"]
        if ps is None:
            phase[2] = TX_PHASE_PS + board.TAP_PS * trim

    m.outages = outages(case, m)


def lane_ok(m, model, trim):
    """A lane that samples clear of its closed region, by a margin, in normal operation."""
    if not m.eye_model:
        return board.edge_distance_ps(model.offset_ps, trim) >= board.CHECK_PS
    return board.sample_margin_taps(model.offset_ps, trim, model.eye_ps) >= LANE_MARGIN_TAPS


def outages(case, m):
    """Intervals in which an input link may be out of alignment: test mode, the sender's pattern,
    a stuck lane, a lane outside its eye at the trims in force, and the whole run under loopback."""
    result = [(link, t, t + d) for link, t, d in m.sender_tests]
    result += [(link, start, end) for link, start, end, _ in m.rx_windows]
    result += [(link, t, t + d) for link, _, t, d, _ in m.stuck]
    end = case.slot_start_ns(case.slots) + 1_000_000
    if m.loopback:
        result.append((1, 0, end))

    for link in (0, 1):
        # Trims in force: from each exit of test mode, and again from the registers after a clock stop
        in_force = [(0, [0] * regs.LANES)]
        for l, _, exit_ns, applied in m.rx_windows:
            if l == link and applied:
                in_force.append((exit_ns, applied))
        for stop in case.clock_stops:
            if stop["link"] == link:
                t = case.slot_start_ns(stop["slot"]) + int((stop["at_us"] + stop["duration_us"]) * 1000)
                written = [trims for deadline, trims in m.trim_history if deadline <= t]
                if written:
                    in_force.append((t, written[-1][link]))
        in_force.sort(key=lambda item: item[0])

        points = sorted({0} | {t for t, l, _, _ in m.offsets + m.eyes if l == link}
                        | {t for t, _ in in_force})
        for n, start in enumerate(points):
            stop = points[n + 1] if n + 1 < len(points) else end
            trims = [trims for t, trims in in_force if t <= start][-1]
            bad = [lane for lane in range(regs.LANES) if not lane_ok(m, m.lane_at(start, link, lane), trims[lane])]
            if bad and not m.eye_model:
                raise ScenarioError("input link %d lanes %s fail the release 1.3 input check at %d ns; "
                                    "the case needs eye_model 1" % (link, bad, start))
            if bad:
                result.append((link, start, stop))
    return sorted(result)


# Expected frames

def marked(case, m):
    """{(carrier, index)} of slots that an input link out of alignment may cost, with the slot after."""
    slots = set()
    for link, start, end in m.outages:
        for index in range(case.slot_index(start), min(case.slot_index(end + REALIGN_NS) + 1, case.slots - 1) + 1):
            slots.update({(2 * link, index), (2 * link + 1, index)})
    return slots


def unnumbered(case, m):
    """{(carrier, index)} of slots before a carrier's first descriptor, when its link is out of
    alignment from power-up. The carrier then sends them empty under its own count, which starts
    at frame 0 slot 0 with the first strobe."""
    slots = set()
    for link, start, end in m.outages:
        if start <= case.slot_start_ns(0):
            for index in range(0, min(case.slot_index(end + REALIGN_NS), case.slots - 1) + 1):
                slots.update({(2 * link, index), (2 * link + 1, index)})
    return slots


def absent(case, m):
    """{(carrier, index)} of slots whose frames an output link in test mode may discard."""
    releases = symbol0_releases(case)
    slots = set()
    for link, (on_low, _), (_, off_high) in m.tx_windows:
        for index in range(case.slots):
            if on_low - TX_MARGIN_NS < releases[index] <= off_high + TX_MARGIN_NS:
                slots.update({(2 * link, index), (2 * link + 1, index)})
    return slots


def discarded(case, m, link, until=None):
    """TX_DISCARDED of an output link at the end of the run (or once test mode has been left by until),
    None when a change met a slot's start or a transmit reset."""
    releases = symbol0_releases(case)
    count = 0
    for l, on, off in m.tx_windows:
        if l != link or (until is not None and off[0] > until):
            continue
        for low, high in (on, off):
            if any(low - TX_MARGIN_NS < release <= high + TX_MARGIN_NS for release in releases):
                return None
        if any(reset["kind"] in TX_RESET_KINDS and on[0] <= case.reset_end_ns(reset)
               and case.reset_ns(reset) <= off[1] for reset in case.resets):
            return None
        count += sum(on[1] < release <= off[0] for release in releases[:case.slots]) * 2 * board.FRAMES_PER_SLOT
    return count


# Events and parameters

def events(case, m):
    lines = []
    for t, link, lane, ps in m.offsets:
        lines.append((t, "lane_offset %d %d %d %d" % (t, link, lane, ps)))
    for t, link, lane, ps in m.eyes:
        lines.append((t, "lane_eye %d %d %d %d" % (t, link, lane, ps)))
    for link, t, duration in m.sender_tests:
        lines.append((t, "sender_test %d %d %d" % (link, t, duration)))
    for link, lane, t, period, count in m.bit_errors:
        lines.append((t, "bit_errors %d %d %d %d %d" % (link, lane, t, period, count)))
    for link, lane, t, duration, level in m.stuck:
        lines.append((t, "lane_stuck %d %d %d %d %d" % (link, lane, t, duration, level)))
    for link, t, ps in m.phases:
        lines.append((t, "tx_clock_phase %d %d %d" % (link, t, ps)))
    for script in m.scripts:
        lines.append((script.t, "host_script %d %s %s" % (script.t, script.name, " ".join(script.tokens))))
    return lines


def params(m):
    lines = []
    if m.eye_model:
        lines.append("eye_model 1")
    if m.ref_start_ns is not None:
        lines.append("ref_start %d" % m.ref_start_ns)
    if m.oscg_percent is not None:
        lines.append("oscg_percent %s" % m.oscg_percent)
    if m.loopback:
        lines.append("loopback 1")
    if m.scripts:
        lines.append("host_script 1")
    return lines


def check_host_events(m, events):
    """Keep every QSPI access of the event list out of the host scripts, which would hold it back."""
    for start, deadline in m.script_windows():
        for t, line in events:
            if line.startswith("qspi") and start <= t <= deadline:
                raise ScenarioError("%s falls in the host script from %d to %d ns" % (line, start, deadline))
