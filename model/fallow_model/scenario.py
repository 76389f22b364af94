"""Test scenario description"""

import random
from dataclasses import dataclass, field, replace

import yaml

from . import commits, margining as margining_module, patterns as pattern_module, remap
from .commits import ScenarioError
from .frames import int_to_bits
from .nr import MAX_PRB, SYMBOLS, CrsConfig, Descriptor

CARRIERS = 4
DESCRIPTOR_KEYS = {"prb", "s", "l", "dmrs", "cdm_groups", "mbsfn", "qm", "layers", "bg", "zc",
                   "kp", "fillers", "ncb", "rv", "c", "reserve"}
CYCLIC_KEYS = {"s", "l", "cdm_groups", "qm", "layers", "bg", "zc", "kp", "fillers", "ncb",
               "rv", "c", "reserve"}
ERROR_KINDS = {"crc", "lost_start"}
RESET_KINDS = {"pin", "pll_a", "pll_b"}
SENDER_RULES = {"at_strobe", "run_ahead"}
CORE_RESET_KINDS = {"pin", "pll_a", "pll_stop_a", "ref_stop"}
# Core resets alone that CORE_RESET counts
LOCK_LOSS_KINDS = {"pll_a", "pll_stop_a", "ref_stop"}
WINDOW_DEFAULT = 90
LINK_COLUMN_NS = 20
REG_R0 = 0x008
R0_RANGE = range(1000, 20001)

# A host R0 write this close to a slot start may be loaded by that slot or the next
R0_WRITE_MARGIN_NS = 2_000

# Per-carrier counter registers, offset from 0x100 + 0x40 c
COUNTERS = {"desc_bound": 0x08, "desc_dropped": 0x0C, "cb_dropped": 0x10, "slot_empty": 0x14,
            "slot_error": 0x18, "bad_desc": 0x1C, "frame_late": 0x20, "crc_error": 0x24,
            "overflow": 0x28, "missing_cb": 0x2C, "rx_dropped": 0x30}


@dataclass
class CarrierSlot:
    """What one carrier sends and expects in one slot."""
    carrier: int
    index: int
    frame: int
    slot: int
    desc: Descriptor = None
    raw: dict = field(default_factory=dict)
    buffers: list = field(default_factory=list)
    errors: dict = field(default_factory=dict)
    early: bool = False
    failed_early: bool = False
    dropped: tuple = None

    @property
    def bad(self):
        """True when rx must reject the descriptor."""
        if self.desc is None:
            return False
        return bool(self.desc.problems()) or any(not hasattr(self.desc, key) for key in self.raw)


@dataclass
class Scenario:
    name: str
    seed: int
    slots: int
    warmup: int
    start_frame: int
    start_slot: int
    r0: int
    ppm: tuple
    lane_skew_seed: int
    first_strobe_ns: int
    crs_initial: list
    crs_changes: list
    carrier_slots: dict
    missing_strobes: set
    stray_strobes: list
    clock_stops: list
    resets: list = field(default_factory=list)
    lane_errors: list = field(default_factory=list)
    stale_frames: list = field(default_factory=list)
    rx_dropped: dict = field(default_factory=dict)
    counters: dict = field(default_factory=dict)
    host: list = field(default_factory=list)
    moved: dict = None
    sender: str = "at_strobe"
    window: int = WINDOW_DEFAULT
    irq_mask: int = 0
    commit: dict = None
    count_slots: bool = False
    late_frames: set = field(default_factory=set)
    wait_frames: set = field(default_factory=set)
    incomplete_frames: set = field(default_factory=set)
    pattern_initial: list = field(default_factory=lambda: [{} for _ in range(CARRIERS)])
    change_commits: list = field(default_factory=list)
    timeline: object = None
    margining: object = None
    r0_writes: list = field(default_factory=list)

    def numbering(self, index):
        absolute = self.start_frame * 10 + self.start_slot + index
        return (absolute // 10) % 1024, absolute % 10

    def strobe_ns(self, index):
        """Time of the strobe of slot index, where a moved strobe has already shifted."""
        t = self.first_strobe_ns + index * 1_000_000
        if self.moved and index >= self.moved["from"]:
            t += self.moved["shift_ns"]
        return t

    def slot_start_ns(self, index):
        """Start of a slot as the flywheel sees it.

        A strobe that moves by more than the window first looks like missing
        strobes with strays in between, and the third stray re-acquires. The
        flywheel keeps the old phase for the held slots, each with a missing
        strobe. After an earlier move the third stray (strobe from + 2)
        starts slot from + 2, which shortens slot from + 1 by the shift. After
        a later move the third stray (strobe from + 2) starts slot from + 3,
        so slot from + 2 lasts only the shift and every later slot n starts at
        strobe n - 1.
        """
        moved = self.moved
        if not moved or index < moved["from"]:
            return self.strobe_ns(index)
        if index < moved["from"] + moved["held"]:
            return self.first_strobe_ns + index * 1_000_000
        return self.strobe_ns(index if moved["shift_ns"] < 0 else index - 1)

    def r0_register(self, t):
        """R0 register value at time t: the case's R0, then every host write in range applied by t."""
        value = self.r0
        for applied, data in self.r0_writes:
            if applied <= t:
                value = data
        return value

    def r0_at(self, index):
        """R0 that the board loads at the start of slot index, for its bind deadline and releases."""
        return self.r0_register(self.slot_start_ns(index))

    def slot_index(self, t):
        """Index of the slot in progress at time t, 0 before the first strobe."""
        index = 0
        while index < self.slots and self.slot_start_ns(index + 1) <= t:
            index += 1
        return index

    def reset_end_ns(self, reset):
        """End of a reset, and for a clock stop the time PLL A's clock is back and locked."""
        end = self.reset_ns(reset) + int(reset["duration_us"] * 1000)
        if reset["kind"] in margining_module.STOP_KINDS:
            end += margining_module.LOCK_NS + (commits.STOP_RESTART_NS if reset["kind"] == "ref_stop" else 0)
        return end

    def shortened_slot(self):
        """Index of the slot that the re-acquisition cuts short, or None."""
        if not self.moved:
            return None
        return self.moved["from"] + self.moved["held"] - 1

    def core_resets(self):
        return [reset for reset in self.resets if reset["kind"] in CORE_RESET_KINDS]

    def board_resets(self):
        return [reset for reset in self.resets if reset["kind"] == "pin"]

    def reset_ns(self, reset):
        return self.slot_start_ns(reset["slot"]) + int(reset["at_us"] * 1000)

    def commit_ns(self):
        """Time of the host's first COMMIT, 110 us after the first strobe unless the case moves it."""
        if self.commit is None:
            return self.strobe_ns(0) + 110_000
        return self.slot_start_ns(self.commit["slot"]) + int(self.commit["at_us"] * 1000)

    def recommit_ns(self, reset):
        """Time of the COMMIT that configures the carriers again after a board reset."""
        if reset.get("commit"):
            return self.slot_start_ns(reset["commit"]["slot"]) + int(reset["commit"]["at_us"] * 1000)
        return self.reload_done_ns(reset)

    def reload_done_ns(self, reset):
        """Earliest COMMIT after a board reset: the configuration and the patterns are loaded again first."""
        count = sum(len(words) for words in self.generated_shadow(self.reset_ns(reset)).values())
        return self.reset_ns(reset) + int(reset["duration_us"] * 1000) + 10_000 + commits.lead_ns(count)

    def commit_times(self):
        """Start times of every COMMIT of the host: the first, one after each board reset, and each change."""
        times = [self.commit_ns()] + [self.recommit_ns(reset) for reset in self.board_resets()]
        times += [change["t"] for change in self.change_commits]
        return times

    def generated_shadow(self, before):
        """Nonzero pattern words that the host has written by a time, per carrier."""
        words = [dict(initial) for initial in self.pattern_initial]
        for change in self.change_commits:
            if change["t"] < before:
                for carrier, written in change["writes"].items():
                    words[carrier].update(written)
        return {carrier: {word: value for word, value in written.items() if value}
                for carrier, written in enumerate(words) if any(written.values())}

    def patterns_for(self, carrier, index):
        """Pattern table bound with the descriptor of a slot, None while unconfigured."""
        return self.timeline.table_for(carrier, index) if self.timeline else None

    def configured(self, index):
        """True when the carriers are configured as the descriptor of a slot is bound.

        The board reset leaves every carrier unconfigured until the switch of the next COMMIT,
        and a core reset alone keeps the configuration.
        """
        return self.crs_for(0, index) is not None

    def crs_for(self, carrier, index):
        """CRS configuration bound with the descriptor of a slot, None while unconfigured.

        A slot binds the CRS_ACTIVE of its bind cycle, which the switch of each COMMIT sets.
        The initial configuration switches during slot 0, after its descriptor is bound, unless
        the case moves that COMMIT, and every change switches after the descriptor of its own
        slot, so each takes effect one slot later, or two when it waits through the next bind.
        """
        return self.timeline.crs_for(carrier, index) if self.timeline else None

    def slot_counts(self):
        """Every per-carrier counter of a case without faults, over the whole case.

        An unconfigured carrier's slot is sent empty, its codeblocks are
        dropped and its descriptor is not counted as bound. A slot without a
        descriptor is empty, and one with C = 0 is bound and not empty. Nothing
        else is counted.
        """
        counts = {name: {c: 0 for c in range(CARRIERS)} for name in COUNTERS}
        for (carrier, index), entry in self.carrier_slots.items():
            if entry.desc is None:
                counts["slot_empty"][carrier] += 1
            elif not self.configured(index):
                counts["slot_empty"][carrier] += 1
                counts["cb_dropped"][carrier] += len(entry.buffers)
            elif entry.desc.c > 0 and sum(remap.re_counts(entry.desc, self.crs_for(carrier, index),
                                                          self.patterns_for(carrier, index))) < entry.desc.c:
                raise ScenarioError("count_slots: carrier %d slot %d has fewer REs than codeblocks"
                                    % (carrier, index))
            else:
                counts["desc_bound"][carrier] += 1
        return counts

    def latest_crs(self, carrier, before=None):
        """The CRS configuration that the host last loaded for a carrier, before a time if given."""
        crs = self.crs_initial[carrier]
        for change in self.crs_changes:
            commit = self.slot_start_ns(change["slot"]) + int(change["at_us"] * 1000)
            if carrier in change["configs"] and (before is None or commit < before):
                crs = change["configs"][carrier]
        return crs


def parse_prbs(spec):
    if spec == "all":
        return frozenset(range(MAX_PRB))
    if isinstance(spec, int):
        return frozenset([spec])
    if isinstance(spec, list):
        return frozenset(spec)
    prbs = set()
    for part in str(spec).split(","):
        low, _, high = part.strip().partition("-")
        prbs.update(range(int(low), int(high or low) + 1))
    return frozenset(prbs)


def resolve_mbsfn(value, frame, slot):
    if isinstance(value, dict):
        parity = value.get("frames", "all")
        in_frame = parity == "all" or (parity == "even") == (frame % 2 == 0)
        return in_frame and slot in value.get("subframes", [])
    return bool(value)


def build_descriptor(params, index, frame, slot):
    values = {}
    for key, value in params.items():
        if key in CYCLIC_KEYS and isinstance(value, list):
            value = value[index % len(value)]
        values[key] = value
    desc = Descriptor(frame=frame, slot=slot)
    desc.prb = parse_prbs(values.get("prb", "0"))
    desc.s = values.get("s", 0)
    desc.l = values.get("l", 14 - desc.s)
    desc.dmrs = frozenset(values.get("dmrs", [2]))
    desc.cdm2 = values.get("cdm_groups", 1) == 2
    desc.mbsfn = resolve_mbsfn(values.get("mbsfn", False), frame, slot)
    desc.qm = values.get("qm", 2)
    desc.layers = values.get("layers", 1)
    desc.bg = values.get("bg", 1)
    desc.zc = values.get("zc", 2)
    desc.kp = values.get("kp", desc.k - values.get("fillers", 0))
    ncb = values.get("ncb", "full")
    desc.ncb = desc.n if ncb == "full" else ncb
    desc.rv = values.get("rv", 0)
    desc.c = values.get("c", 1)
    desc.reserve = values.get("reserve", 0)
    return desc


def circular_buffer(seed, carrier, index, block, desc):
    """Pseudo-random codeblock with the filler positions zeroed."""
    generator = random.Random("%d/%d/%d/%d" % (seed, carrier, index, block))
    d = bytearray(int_to_bits(generator.getrandbits(desc.ncb), desc.ncb))
    start, count = desc.filler_start, desc.fillers
    if count > 0:
        d[start:start + count] = bytes(count)
    return bytes(d)


def crs_config(spec):
    return CrsConfig(ports=spec.get("ports", 0), vshift=spec.get("vshift", 0),
                     lte_rbs=spec.get("lte_rbs", 100), lte_dc=spec.get("lte_dc", 636))


def load(path):
    with open(path) as handle:
        text = yaml.safe_load(handle)
    name = str(path).rsplit("/", 1)[-1].rsplit(".", 1)[0]
    return build(name, text)


def build(name, text):
    unknown = set(text) - {"seed", "slots", "warmup", "start", "r0", "ppm", "lane_skew_seed",
                           "first_strobe_us", "crs", "crs_changes", "descriptor", "carriers",
                           "errors", "strobes", "clock_stops", "resets", "lane_errors",
                           "stale_frames", "sender", "rx_dropped", "counters", "host", "window",
                           "irq_mask", "commit", "count_slots", "late_frames", "patterns",
                           "pattern_changes"} - margining_module.KEYS
    if unknown:
        raise ScenarioError("unknown keys: %s" % ", ".join(sorted(unknown)))

    start = text.get("start", {})
    ppm = text.get("ppm", [0, 0])
    crs = text.get("crs", {})
    scenario = Scenario(
        name=name, seed=text.get("seed", 1), slots=text["slots"], warmup=text.get("warmup", 2),
        start_frame=start.get("frame", 0), start_slot=start.get("slot", 0),
        r0=text.get("r0", 7650), ppm=(ppm[0], ppm[1]),
        lane_skew_seed=text.get("lane_skew_seed", text.get("seed", 1)),
        first_strobe_ns=int(text.get("first_strobe_us", 40) * 1000),
        crs_initial=[crs_config(crs.get(c, {})) for c in range(CARRIERS)],
        crs_changes=[], carrier_slots={}, missing_strobes=set(), stray_strobes=[],
        clock_stops=[], sender=text.get("sender", "at_strobe"),
        window=text.get("window", WINDOW_DEFAULT), irq_mask=text.get("irq_mask", 0),
        commit=text.get("commit"), count_slots=bool(text.get("count_slots", False)))
    if scenario.sender not in SENDER_RULES:
        raise ScenarioError("sender must be one of %s" % ", ".join(sorted(SENDER_RULES)))
    if not (1000 <= scenario.r0 <= 20000 and 0 <= scenario.window < 6000
            and scenario.window + 16 < scenario.r0):
        raise ScenarioError("r0 must be 1,000 to 20,000 and window below 6,000 and both R0 - 16")
    if not 0 <= scenario.irq_mask <= 0xFF:
        raise ScenarioError("irq_mask has bits 7 to 0")
    if scenario.commit is not None:
        commit = scenario.commit
        before_first = commit["slot"] == 0 and 20 <= scenario.first_strobe_ns / 1000 + commit["at_us"] and commit["at_us"] <= -5

        # A COMMIT at a bind starts its write just before its slot's strobe, so that the write
        # lands on the bind of the descriptors that the run-ahead sender has sent ahead.
        if commit.get("at_bind"):
            if not (scenario.sender == "run_ahead" and 1 <= commit["slot"] < scenario.slots
                    and -2 <= commit["at_us"] <= 0):
                raise ScenarioError("a COMMIT at a bind needs the run-ahead sender and must start up to 2 us "
                                    "before the strobe of a slot after slot 0")
        elif not (before_first or (0 <= commit["slot"] < scenario.slots and 20 <= commit["at_us"] <= 990)):
            raise ScenarioError("the first COMMIT must come 20 to 990 us into a slot of the case, or 5 us or more "
                                "before the first strobe and 20 us or more after the start")

    # Gather CRS changes, one commit per slot and time
    by_time = {}
    current = list(scenario.crs_initial)
    for change in sorted(text.get("crs_changes", []), key=lambda item: (item["slot"], item.get("at_us", 50))):
        key = change["slot"], change.get("at_us", 50)
        entry = by_time.setdefault(key, {"slot": change["slot"], "at_us": key[1], "configs": {}})
        if not 20 <= entry["at_us"] <= 999.5:
            raise ScenarioError("CRS change in slot %d must commit 20 to 999.5 us after its strobe"
                                % change["slot"])
        carrier = change["carrier"]
        fields = {k: v for k, v in change.items() if k not in ("slot", "at_us", "carrier")}
        current[carrier] = replace(current[carrier], **fields)
        entry["configs"][carrier] = current[carrier]
    scenario.crs_changes = [by_time[key] for key in sorted(by_time)]

    # Resolve every carrier's descriptor for every slot
    defaults = text.get("descriptor", {})
    carriers = text.get("carriers", {})
    for carrier in range(CARRIERS):
        spec = dict(carriers.get(carrier, {}) or {})
        overrides = spec.pop("slots", {}) or {}
        renumber = spec.pop("renumber", None)
        unknown = set(spec) - DESCRIPTOR_KEYS - {"absent"}
        if unknown:
            raise ScenarioError("carrier %d: unknown keys %s"
                                % (carrier, ", ".join(sorted(unknown))))
        if renumber and not 2 <= renumber["offset"] % 10240 <= 10238:
            raise ScenarioError("carrier %d: a renumbering must move the count by 2 or more" % carrier)
        for index in range(scenario.slots):
            frame, slot = scenario.numbering(index)
            dropped = None

            # The board drops the first descriptor after a jump in the numbering and sends that
            # slot empty under its own count, and the second one at the same offset reloads it.
            if renumber and index >= renumber["from"]:
                if index == renumber["from"]:
                    dropped = (frame, slot)
                absolute = (frame * 10 + slot + renumber["offset"]) % 10240
                frame, slot = absolute // 10, absolute % 10
            entry = CarrierSlot(carrier, index, frame, slot, dropped=dropped)
            scenario.carrier_slots[carrier, index] = entry
            override = overrides.get(index, {})
            if spec.get("absent") or override == "absent":
                continue
            entry.early = bool(override.get("early", False))
            if entry.early and index == 0:
                raise ScenarioError("carrier %d: slot 0 cannot send its descriptor early" % carrier)
            params = {**defaults, **spec, **{k: v for k, v in override.items() if k not in ("bad", "early")}}
            entry.desc = build_descriptor(params, index, frame, slot)
            for key, value in (override.get("bad") or {}).items():
                if key == "prb":
                    value = parse_prbs(value)
                if hasattr(entry.desc, key):
                    setattr(entry.desc, key, value)
                entry.raw[key] = value
            desc = entry.desc
            if desc.ncb > 0 and 0 <= desc.c <= 64 and desc.bg in (1, 2):
                entry.buffers = [circular_buffer(scenario.seed, carrier, index, r, desc)
                                 for r in range(desc.c)]
            if not entry.raw and desc.problems():
                raise ScenarioError("carrier %d slot %d: invalid descriptor (%s)"
                                    % (carrier, index, ", ".join(desc.problems())))

    # Attach injected errors to their frames
    for error in text.get("errors", []):
        if error["kind"] not in ERROR_KINDS:
            raise ScenarioError("unknown error kind %s" % error["kind"])
        entry = scenario.carrier_slots[error["carrier"], error["slot"]]
        target = error.get("cb", "desc")
        if entry.desc is None or (target != "desc" and target >= len(entry.buffers)):
            raise ScenarioError("error on a frame that is not sent: %s" % error)
        entry.errors[target] = error["kind"]
        if error.get("exact"):
            entry.failed_early = True

    strobes = text.get("strobes", {}) or {}
    scenario.missing_strobes = set(strobes.get("missing", []))
    scenario.stray_strobes = list(strobes.get("stray", []))
    scenario.clock_stops = list(text.get("clock_stops", []))

    # A strobe moved by more than the window is followed after three strays
    if "moved" in strobes:
        moved = strobes["moved"]
        shift_ns = int(moved["shift_us"] * 1000)
        if not (-900_000 <= shift_ns <= -10_000 or 20_000 <= shift_ns <= 900_000):
            raise ScenarioError("a moved strobe must come 10 to 900 us earlier or 20 to 900 us later")
        held = 2 if shift_ns < 0 else 3
        if moved["from"] < 1 or moved["from"] + held + 1 > scenario.slots:
            raise ScenarioError("a moved strobe needs one slot before it and %d after it" % (held + 1))
        scenario.moved = {"from": moved["from"], "shift_ns": shift_ns, "held": held}

    for reset in text.get("resets", []):
        if reset["kind"] not in RESET_KINDS:
            raise ScenarioError("unknown reset kind %s" % reset["kind"])
        if reset["slot"] < scenario.warmup:
            raise ScenarioError("a reset must follow the warm-up")
        if reset.get("commit") and (reset["kind"] != "pin" or reset["commit"]["slot"] <= reset["slot"]
                                    or not 20 <= reset["commit"]["at_us"] <= 990):
            raise ScenarioError("only a board reset takes a COMMIT, 20 to 990 us into a later slot")
    scenario.resets = sorted(text.get("resets", []), key=lambda item: (item["slot"], item["at_us"]))
    scenario.margining = margining_module.parse(scenario, text)

    # Under loopback input link 1 takes output link 0's lanes, so its carriers get no input
    if scenario.margining.loopback:
        if any(error["carrier"] >= 2 for error in text.get("errors", [])) \
                or any(stop["link"] == 1 for stop in scenario.clock_stops):
            raise ScenarioError("under loopback input link 1 carries no frames")
        for (carrier, index), entry in scenario.carrier_slots.items():
            if carrier >= 2:
                entry.desc, entry.buffers, entry.raw, entry.early = None, [], {}, False

    # Gather the patterns and their changes, merged with the CRS changes that commit at the same time
    for carrier, spec in (text.get("patterns") or {}).items():
        check_carrier(carrier, "patterns")
        scenario.pattern_initial[carrier] = pattern_words(spec, scenario.crs_initial[carrier],
                                                          "carrier %d patterns" % carrier)
    scenario.change_commits = gather_changes(scenario, text.get("pattern_changes") or [])

    # A change commits as well, so none may fall where the carriers are meant to be unconfigured
    for change in scenario.change_commits:
        commit = change["t"]
        if commit < scenario.commit_ns() or any(
                scenario.reset_ns(reset) < commit < scenario.recommit_ns(reset)
                for reset in scenario.board_resets()):
            raise ScenarioError("change in slot %d commits while the carriers are unconfigured"
                                % change["slot"])
    for reset in scenario.board_resets():
        if scenario.recommit_ns(reset) < scenario.reload_done_ns(reset):
            raise ScenarioError("the COMMIT after the board reset in slot %d comes before the reload ends"
                                % reset["slot"])

    for error in text.get("lane_errors", []):
        if not (0 <= error["link"] <= 1 and 0 <= error["lane"] <= 7 and error["count"] >= 1):
            raise ScenarioError("bad lane error %s" % error)
    scenario.lane_errors = list(text.get("lane_errors", []))

    # A burst that takes a slot's descriptor leaves that slot empty with INPUT_ERROR
    for error in scenario.lane_errors:
        for lost in error.get("loses", []):
            entry = scenario.carrier_slots.get((lost["carrier"], lost["slot"]))
            if entry is None or entry.desc is None or lost["carrier"] // 2 != error["link"]:
                raise ScenarioError("lane error loses a descriptor that is not sent: %s" % lost)
            entry.failed_early = True

    for stale in text.get("stale_frames", []):
        if stale["slot"] + 1 >= scenario.slots:
            raise ScenarioError("stale frames of slot %d have no next slot" % stale["slot"])
    scenario.stale_frames = list(text.get("stale_frames", []))

    for carrier, count in text.get("rx_dropped", {}).items():
        if not (0 <= int(carrier) <= 3 and int(count) >= 0):
            raise ScenarioError("bad rx_dropped entry %s: %s" % (carrier, count))
    scenario.rx_dropped = {int(carrier): int(count) for carrier, count in text.get("rx_dropped", {}).items()}

    # Map the counts that the register sweep expects to their addresses
    for name, per_carrier in (text.get("counters") or {}).items():
        if name not in COUNTERS:
            raise ScenarioError("unknown counter %s" % name)
        for carrier, count in per_carrier.items():
            if not (0 <= int(carrier) <= 3 and int(count) >= 0):
                raise ScenarioError("bad %s entry %s: %s" % (name, carrier, count))
            scenario.counters[0x100 + 0x40 * int(carrier) + COUNTERS[name]] = int(count)

    # Check the extra host accesses, each a read with its expected value (and mask), a write or
    # an expected level of the irq pin
    for access in text.get("host") or []:
        kinds = [key for key in ("read", "write", "irq") if key in access]
        if len(kinds) != 1 or ("read" in access) != ("expect" in access) \
                or ("write" in access) != ("data" in access) or ("mask" in access and "read" not in access) \
                or access.get("irq", 0) not in (0, 1) or not 0 <= access["slot"] < scenario.slots:
            raise ScenarioError("bad host access %s" % access)
    scenario.host = list(text.get("host") or [])

    # Follow the host's R0 writes, which the board loads at the next slot start
    for access in scenario.host:
        if access.get("write") == REG_R0 and access["data"] in R0_RANGE:
            applied = scenario.slot_start_ns(access["slot"]) + int(access["at_us"] * 1000) + commits.WRITE_APPLY_NS
            scenario.r0_writes.append((applied, access["data"]))
    scenario.r0_writes.sort()
    if scenario.r0_writes and (scenario.board_resets() or scenario.core_resets()):
        raise ScenarioError("host R0 writes and resets together are not modelled")
    for applied, _ in scenario.r0_writes:
        if any(abs(applied - scenario.slot_start_ns(index)) < R0_WRITE_MARGIN_NS for index in range(scenario.slots + 1)):
            raise ScenarioError("a host R0 write applied at %.3f us falls too close to a slot start" % (applied / 1000))

    # Frames that a busy channel holds past their release go out whole with LATE. Two frames
    # released in one cycle leave in either order, so each of them is listed as optional. A frame
    # that waited and then runs out of written words is listed as incomplete.
    for late in text.get("late_frames") or []:
        carriers = late.get("carriers", list(range(CARRIERS)))
        if not 0 <= late["slot"] < scenario.slots or not 0 <= late["symbol"] <= 13 \
                or not set(carriers) <= set(range(CARRIERS)) \
                or set(late) - {"slot", "symbol", "carriers", "optional", "incomplete"} \
                or (late.get("optional") and late.get("incomplete")):
            raise ScenarioError("bad late frame %s" % late)
        frames = scenario.wait_frames if late.get("optional") else scenario.late_frames
        frames.update((carrier, late["slot"], late["symbol"]) for carrier in carriers)
        if late.get("incomplete"):
            scenario.incomplete_frames.update((carrier, late["slot"], late["symbol"]) for carrier in carriers)

    # Plan the host scripts on the register model, which fixes the links' outages
    margining_module.plan(scenario, scenario.margining)
    if scenario.margining.loopback and any(error["link"] == 1 for error in scenario.lane_errors):
        raise ScenarioError("under loopback input link 1 carries no frames")

    # Replay the COMMITs and pattern writes, which fixes the tables that every slot binds
    uncertain = uncertain_slots(scenario)
    scenario.timeline = commits.Timeline(scenario, uncertain, held_slots(scenario, uncertain))
    uses_patterns = any(entry.desc is not None and entry.desc.reserve & 0xFFF
                        for entry in scenario.carrier_slots.values())
    for access in scenario.host:
        if "write" in access and access["write"] == 0x004 and access["data"] & 1:
            raise ScenarioError("a COMMIT must come from crs_changes or pattern_changes")
        if "write" in access and access["write"] == 0x008 and uses_patterns:
            raise ScenarioError("the pending COMMITs are worked out for the case's own R0, so a case that "
                                "selects patterns must not write R0")

    # Let the model count the bound, empty and dropped slots only where nothing else changes them
    if scenario.count_slots:
        reason = count_blocker(scenario)
        if reason:
            raise ScenarioError("count_slots needs a case without %s" % reason)
        for name, per_carrier in scenario.slot_counts().items():
            for carrier, count in per_carrier.items():
                address = 0x100 + 0x40 * carrier + COUNTERS[name]
                if address in scenario.counters:
                    raise ScenarioError("%s of carrier %d is both listed and counted" % (name, carrier))
                scenario.counters[address] = count

    return scenario


def check_carrier(carrier, where):
    if carrier not in range(CARRIERS):
        raise ScenarioError("%s: no carrier %s" % (where, carrier))


def symbol_bitmap(symbols, where):
    symbols = list(symbols)
    if any(not 0 <= symbol < SYMBOLS for symbol in symbols):
        raise ScenarioError("%s: symbols must be 0 to 13" % where)
    return pattern_module.bitmap(symbols)


def parse_pattern(kind, spec, crs, where):
    """Turn one pattern of a scenario (raw fields or an lte_sync, ssb or csi_rs form) into its registers."""
    spec = dict(spec or {})
    try:
        if kind == "prb" and "lte_sync" in spec:
            form = spec["lte_sync"]
            return pattern_module.lte_sync_pattern(form.get("lte_dc", crs.lte_dc), form.get("lte_rbs", crs.lte_rbs),
                                                   form["subframe"])
        if kind == "prb" and "ssb" in spec:
            return pattern_module.ssb_pattern(**spec["ssb"])
        if kind == "re" and "csi_rs" in spec:
            return pattern_module.csi_rs_pattern(**spec["csi_rs"])
    except (TypeError, KeyError, ValueError) as error:
        raise ScenarioError("%s: %s" % (where, error))

    if kind == "prb":
        unknown = set(spec) - {"prb", "symbols"}
        prbs = parse_prbs(spec.get("prb", []))
        if unknown or any(not 0 <= p < MAX_PRB for p in prbs):
            raise ScenarioError("%s: a PRB pattern has prb (0 to 105) and symbols" % where)
        return pattern_module.PrbPattern(pattern_module.bitmap(prbs), symbol_bitmap(spec.get("symbols", []), where))
    unknown = set(spec) - {"first", "count", "step", "subcarriers", "symbols"}
    step = spec.get("step", "every")
    step = pattern_module.STEP_NAMES.get(step, step)
    first, count = spec.get("first", 0), spec.get("count", 0)
    subcarriers = list(spec.get("subcarriers", []))
    if unknown or step not in range(4) or not 0 <= first <= 127 or not 0 <= count <= 127 \
            or any(not 0 <= k < 12 for k in subcarriers):
        raise ScenarioError("%s: an RE pattern has first and count (0 to 127), step (every, even, odd or "
                            "none), subcarriers (0 to 11) and symbols" % where)
    return pattern_module.RePattern(first, count, step, pattern_module.bitmap(subcarriers),
                                    symbol_bitmap(spec.get("symbols", []), where))


def pattern_words(spec, crs, where):
    """Shadow words, by word index, of the patterns that a scenario lists for one carrier."""
    unknown = set(spec or {}) - {"prb", "re"}
    if unknown:
        raise ScenarioError("%s: unknown keys %s" % (where, ", ".join(sorted(unknown))))
    words = {}
    for kind, count in (("prb", pattern_module.PRB_PATTERNS), ("re", pattern_module.RE_PATTERNS)):
        for index, pattern_spec in ((spec or {}).get(kind) or {}).items():
            if index not in range(count):
                raise ScenarioError("%s: %s pattern %s must be 0 to %d" % (where, kind, index, count - 1))
            pattern = parse_pattern(kind, pattern_spec, crs, "%s %s %d" % (where, kind, index))
            first = pattern_module.word_index(kind, index)
            for n, value in enumerate(pattern.words()):
                words[first + n] = value
    return words


def gather_changes(scenario, pattern_changes):
    """Every COMMIT after the first that a change asks for, in time order.

    CRS changes commit once per slot as before. A pattern change commits at its at_us and
    shares the COMMIT of CRS changes at the same time.
    """
    merged = {}
    for change in scenario.crs_changes:
        key = change["slot"], change["at_us"]
        merged[key] = {"slot": change["slot"], "at_us": change["at_us"], "configs": change["configs"], "writes": {}}
    for change in pattern_changes:
        check_carrier(change.get("carrier"), "pattern change")
        unknown = set(change) - {"slot", "at_us", "carrier", "prb", "re"}
        at_us = change.get("at_us", 50)
        if unknown or not 0 <= change["slot"] < scenario.slots or not 20 <= at_us <= 999.5:
            raise ScenarioError("pattern change %s needs slot, at_us (20 to 999.5), carrier, prb and re" % change)
        key = change["slot"], at_us
        entry = merged.setdefault(key, {"slot": change["slot"], "at_us": at_us, "configs": {}, "writes": {}})
        commit = scenario.slot_start_ns(change["slot"]) + int(at_us * 1000)
        crs = scenario.latest_crs(change["carrier"], commit + 1)
        words = pattern_words({k: change[k] for k in ("prb", "re") if k in change}, crs,
                              "pattern change in slot %d" % change["slot"])
        entry["writes"].setdefault(change["carrier"], {}).update(words)
    changes = sorted(merged.values(), key=lambda item: scenario.slot_start_ns(item["slot"]) + int(item["at_us"] * 1000))
    previous = None
    for change in changes:
        change["t"] = scenario.slot_start_ns(change["slot"]) + int(change["at_us"] * 1000)
        count = sum(len(words) for words in change["writes"].values())
        if previous is not None and change["t"] - 8_000 - commits.block_ns(count) < previous + 8_000:
            raise ScenarioError("the COMMIT in slot %d at %s us comes too soon after the one before"
                                % (change["slot"], change["at_us"]))
        previous = change["t"]
    return changes


def uncertain_slots(scenario):
    """Slots whose last release may move: faults and errors touch them or the slot before."""
    touched = set()
    everyone = range(CARRIERS)

    def mark(carriers, first, last):
        touched.update((carrier, index) for carrier in carriers for index in range(first, last + 1))

    for reset in scenario.resets:
        if reset["kind"] in margining_module.STOP_KINDS:
            mark(everyone, reset["slot"], scenario.slot_index(scenario.reset_end_ns(reset)) + 1)
        else:
            mark(everyone, reset["slot"], reset["slot"] + 1)
    if scenario.margining:
        touched.update(margining_module.marked(scenario, scenario.margining))
        touched.update(margining_module.absent(scenario, scenario.margining))
    for fault in scenario.lane_errors + scenario.clock_stops + scenario.stale_frames:
        mark((2 * fault["link"], 2 * fault["link"] + 1), fault["slot"], fault["slot"] + 1)
    for index in scenario.missing_strobes:
        mark(everyone, index - 1, index)
    for stray in scenario.stray_strobes:
        mark(everyone, stray["slot"] - 1, stray["slot"])
    if scenario.moved:
        mark(everyone, scenario.moved["from"] - 1, scenario.moved["from"] + scenario.moved["held"] + 1)
    for (carrier, index), entry in scenario.carrier_slots.items():
        if entry.errors or entry.failed_early or entry.early:
            mark((carrier & ~1, carrier | 1), index, index + 1)
    for carrier, index, _ in scenario.late_frames | scenario.wait_frames:
        mark((carrier,), index, index)
    return touched


def held_slots(scenario, uncertain):
    """Slots whose descriptor reaches the board before the slot starts, so it binds at the strobe.

    The run-ahead sender sends a slot's descriptor once the slot before is sent on its link and
    R0 into that slot has passed. A descriptor sent early follows the last frame of the slot
    before. Either counts as held when it leaves 20 us or more before its slot starts and no
    fault touches the slot or the one before.
    """
    held = set()
    for (carrier, index), entry in scenario.carrier_slots.items():
        if entry.desc is None or index == 0 or (carrier, index) in uncertain or (carrier, index - 1) in uncertain:
            continue
        if not entry.early and scenario.sender != "run_ahead":
            continue
        columns = 0
        for partner in (carrier & ~1, carrier | 1):
            before = scenario.carrier_slots[partner, index - 1]
            if before.desc is not None:
                columns += 10 + sum(-(-len(buffer) // 64) + 6 for buffer in before.buffers)
        sent = scenario.slot_start_ns(index - 1) + columns * LINK_COLUMN_NS
        if not entry.early:
            sent = max(sent, scenario.slot_start_ns(index - 1) + commits.cycles_ns(scenario.r0_at(index - 1)))
        if sent + 20_000 < scenario.slot_start_ns(index):
            held.add((carrier, index))
    return held


def count_blocker(scenario):
    """Name what keeps the model from counting the slots of a case, or return None."""
    if scenario.resets:
        return "resets"
    if scenario.margining and scenario.margining.used:
        return "link margining"
    if scenario.clock_stops or scenario.lane_errors or scenario.stale_frames:
        return "link faults"
    if scenario.missing_strobes or scenario.stray_strobes or scenario.moved:
        return "strobe faults"
    for entry in scenario.carrier_slots.values():
        if entry.errors or entry.bad or entry.early or entry.dropped or entry.failed_early:
            return "input errors, bad, early or renumbered descriptors"
    return None
