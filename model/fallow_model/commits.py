"""Pattern banks and COMMIT timing of the host registers"""

from dataclasses import dataclass, field

from .nr import CORE_HZ, SYMBOL_START
from .patterns import WORDS, PatternTable

PATTERN_BASE = 0x400
PATTERN_ACCESS_NS = 600
RELEASE_DELAY_CYCLES = 8

# Register file timing, in core cycles from the take T of a COMMIT
CYCLE_NS = 1e9 / CORE_HZ
FILL_CYCLES = 32
GUARD_CYCLES = 4

# Offsets from the start of a host transaction (CS_n falling) to the core cycle that applies a
# write or samples the registers of a read, as the testbench's QSPI timing gives them (302 to
# 316 ns and about 150 ns, one core cycle either way with the clock phase).
WRITE_APPLY_NS = 310
READ_SAMPLE_NS = 152

# A descriptor held by the board is bound this long after its slot's strobe. One that arrives
# after the strobe is bound within BIND_SPREAD_NS of it.
BIND_DELAY_NS = 82
BIND_SPREAD_NS = 20_000
BIND_TOLERANCE_NS = 20

# Closest a host access, a bind or a reset may come to a take, switch or guard end, and to a
# window whose end depends on a fault
EDGE_MARGIN_NS = 67
ANCHORED_MARGIN_NS = 23
MARGIN_NS = 2_000

# PLL A's outputs return within this after the reference does
STOP_RESTART_NS = 1_000

# Bits that a pattern shadow word keeps, by word index
WORD_BITS = [0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF, 0x3FFF_03FF] * 4 + [0x0003_7F7F, 0x3FFF_0FFF] * 8


class ScenarioError(ValueError):
    pass


def cycles_ns(cycles):
    return cycles * 1_000_000_000 // CORE_HZ


def shadow_address(carrier, word):
    return PATTERN_BASE + 0x80 * carrier + 4 * word


def shadow_word(address):
    """(carrier, word) of an address in the pattern shadow region, or None."""
    if not PATTERN_BASE <= address < PATTERN_BASE + 0x200 or address % 4:
        return None
    offset = address - PATTERN_BASE
    return offset // 0x80, offset % 0x80 // 4


def block_ns(count):
    """Length of a block of host accesses that writes count pattern words and reads them back."""
    return 2 * count * PATTERN_ACCESS_NS


def lead_ns(count):
    return block_ns(count) + 1_000 if count else 0


def pattern_block(start, writes):
    """Write every (carrier, word, value) from start on, then read each back."""
    accesses = []
    for n, (carrier, word, value) in enumerate(writes):
        accesses.append((start + n * PATTERN_ACCESS_NS, "write", carrier, word, value))
    for n, (carrier, word, value) in enumerate(writes):
        t = start + (len(writes) + n) * PATTERN_ACCESS_NS
        accesses.append((t, "read", carrier, word, value & WORD_BITS[word]))
    return accesses


def word_list(per_carrier):
    """Flatten {carrier: {word: value}} (or a list by carrier) in carrier and word order."""
    if isinstance(per_carrier, list):
        per_carrier = dict(enumerate(per_carrier))
    return [(carrier, word, value) for carrier in sorted(per_carrier)
            for word, value in sorted(per_carrier[carrier].items())]


@dataclass
class Commit:
    """One COMMIT write as one carrier sees it."""
    write: float
    crs: object
    take: float = None
    switch: float = None
    uncertain: bool = False


@dataclass
class Fill:
    take: float
    switch: float
    bank: int
    crs: object
    table: PatternTable
    commits: list
    uncertain: bool = False
    forced: bool = False


@dataclass
class CarrierBanks:
    """Shadow, banks, current bank, fill and pending COMMIT of one carrier."""
    shadow: list = field(default_factory=lambda: [0] * WORDS)
    banks: list = field(default_factory=lambda: [PatternTable(), PatternTable()])
    current: int = 0
    active: object = None
    fill: Fill = None
    pending: list = field(default_factory=list)
    pending_crs: object = None
    last_switch: float = None
    users: list = field(default_factory=list)
    history: list = field(default_factory=lambda: [(-1, 0, None)])
    commits: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    tables: dict = field(default_factory=dict)
    refused: list = field(default_factory=list)
    touched: bool = False

    def clear(self):
        self.shadow = [0] * WORDS
        self.banks = [PatternTable(), PatternTable()]
        self.current = 0
        self.active = None
        self.fill = None
        self.pending = []
        self.pending_crs = None
        self.last_switch = None
        self.users = []

    def other_users(self, t):
        return [(end, uncertain) for bank, end, uncertain in self.users if bank != self.current and end > t]


class Timeline:
    """Replays every COMMIT, pattern write, bind and reset of a case in time order.

    A COMMIT is taken for a carrier in its write cycle T, or when it is pending, in the first
    cycle in which no fill runs, the switch guard has run out and the bank that is not current
    is free. The fill runs from T + 1 to T + 31 and the switch S = T + 32 makes the filled bank
    current and applies the CRS that the COMMIT took. A bind in S takes the new state. A COMMIT
    written while one is pending joins it and replaces the CRS to be taken, and a COMMIT during
    a fill or from S to S + 3 is pending. A pattern write is refused while a COMMIT is pending
    and otherwise reaches the shadow, after the snapshot of a fill under way. A slot uses the
    bank it was bound with until its last frame is released, when it has data and selects a
    pattern.

    Times are in ns: a write counts at its apply cycle, a read at its sample cycle and a bind at
    its slot's strobe plus BIND_DELAY_NS. Every access, bind and reset whose outcome a take,
    switch, guard end or use end decides must keep a margin from it (see edges), and MARGIN_NS
    from a window whose end depends on a fault.
    """

    def __init__(self, case, uncertain, held):
        self.case = case
        self.carriers = [CarrierBanks() for _ in range(4)]
        self.accesses = []
        self.binds = []
        self.resets = []
        self.checked = []
        self.predicted = {"commits_in_fill": 0, "writes_in_fill": 0, "resets_in_fill": 0,
                          "guard_takes": 0, "binds_in_fill": 0}
        self.forced_switch = None
        events = []

        # Board and core resets
        self.stops = []
        for reset in case.resets:
            kind = "board" if reset["kind"] == "pin" else "core" if reset["kind"] == "pll_a" else None
            if kind:
                events.append((case.reset_ns(reset), 0, kind, None))

            # PLL A's clock stops with its lock, so a fill pauses until the clock is back
            if reset["kind"] in ("pll_stop_a", "ref_stop"):
                pause = int(reset["duration_us"] * 1000) + (STOP_RESTART_NS if reset["kind"] == "ref_stop" else 0)
                events.append((case.reset_ns(reset), 0, "core", pause))

        # Binds of every slot that sends a descriptor
        for (carrier, index), entry in case.carrier_slots.items():
            if entry.desc is None or entry.dropped:
                continue
            start = case.slot_start_ns(index)
            end_cycles = case.r0_at(index) + SYMBOL_START[13] + RELEASE_DELAY_CYCLES
            use = (start + cycles_ns(end_cycles), (carrier, index) in uncertain)
            events.append((start + BIND_DELAY_NS, 1, "bind", (carrier, index, use, (carrier, index) in held)))

        # COMMITs with the CRS each takes, and the pattern writes before them. A COMMIT at a bind
        # is placed so that its switch falls exactly in the bind cycle, which the testbench checks.
        initial_start = self.initial_start()
        for t, kind, carrier, word, value in pattern_block(initial_start, word_list(case.pattern_initial)):
            self.add_access(events, t, kind, carrier, word, value)
        for n, commit in enumerate(case.commit_times()):
            crs = [case.latest_crs(carrier, commit + 1) for carrier in range(4)]
            apply = commit + WRITE_APPLY_NS
            if n == 0 and case.commit and case.commit.get("at_bind"):
                self.forced_switch = case.slot_start_ns(case.commit["slot"]) + BIND_DELAY_NS
                apply = self.forced_switch - FILL_CYCLES * CYCLE_NS
                if abs(commit + WRITE_APPLY_NS - apply) > BIND_TOLERANCE_NS:
                    raise ScenarioError("a COMMIT at a bind must start %.3f us before its strobe, so that its "
                                        "switch falls in the bind cycle"
                                        % ((WRITE_APPLY_NS - apply + case.slot_start_ns(case.commit["slot"])) / 1000))
            events.append((apply, 2, "commit", crs))
        for change in case.change_commits:
            writes = word_list(change["writes"])
            for access in pattern_block(change["t"] - 8_000 - block_ns(len(writes)), writes):
                self.add_access(events, *access)
        for reset in case.board_resets():
            writes = word_list(case.generated_shadow(case.reset_ns(reset)))
            start = case.reset_ns(reset) + int(reset["duration_us"] * 1000) + 10_000
            for access in pattern_block(start, writes):
                self.add_access(events, *access)

        # Pattern shadow writes of the case's own host accesses
        for access in case.host:
            if "write" in access and shadow_word(access["write"]) is not None:
                t = case.slot_start_ns(access["slot"]) + int(access["at_us"] * 1000)
                if any(case.reset_ns(reset) <= t < case.reset_ns(reset) + int(reset["duration_us"] * 1000)
                       for reset in case.board_resets()):
                    raise ScenarioError("a pattern write at %d ns falls in a board reset" % t)
                carrier, word = shadow_word(access["write"])
                events.append((t + WRITE_APPLY_NS, 3, "raw", (carrier, word, access["data"])))

        for t, _, kind, item in sorted(events, key=lambda event: event[:2]):
            self.apply(t, kind, item)
        end = max([t for t, _, _, _ in events], default=0) + 2 * MARGIN_NS
        for banks in self.carriers:
            self.advance(banks, end)
        self.check_binds()
        for t, what, carriers in self.checked:
            self.check_at(t, what, carriers)

    def initial_start(self):
        case = self.case
        count = len(word_list(case.pattern_initial))
        self.initial_lead = lead_ns(count)
        at = min(case.strobe_ns(0) + 100_000, case.commit_ns() - 10_000) - self.initial_lead
        if count and at < 5_000:
            raise ScenarioError("the initial patterns need %.1f us of host accesses before the first COMMIT"
                                % (self.initial_lead / 1000))
        self.initial_at = at
        return at + 1_000

    def add_access(self, events, t, kind, carrier, word, value):
        self.accesses.append((t, kind, carrier, word, value))
        if kind == "write":
            events.append((t + WRITE_APPLY_NS, 3, "write", (carrier, word, value)))
        else:
            events.append((t + READ_SAMPLE_NS, 3, "read", (carrier, word, value)))

    # Carrier state machine

    def advance(self, banks, t):
        """Run the switches and pending takes of one carrier up to and including time t."""
        while True:
            fill = banks.fill
            if fill is not None and fill.switch <= t:
                self.switch(banks)
                continue
            if fill is None and banks.pending:
                when, uncertain, guarded = self.take_time(banks)
                if when <= t:
                    if guarded:
                        self.predicted["guard_takes"] += 1
                    self.take(banks, when, banks.pending_crs, banks.pending, uncertain)
                    continue
            return

    def take_time(self, banks):
        """Earliest take of the pending COMMIT: after its write, the guard and the other bank's use."""
        first = banks.pending[0]
        terms = [(first.write + CYCLE_NS, first.uncertain, "write")]
        if banks.last_switch is not None:
            terms.append((banks.last_switch + GUARD_CYCLES * CYCLE_NS, False, "guard"))
        terms += [(end, uncertain, "use") for end, uncertain in banks.other_users(first.write)]
        when = max(term[0] for term in terms)
        uncertain = any(u for _, u, _ in terms) or any(c.uncertain for c in banks.pending)
        for start, end in self.stops:
            if start <= when < end:
                when, uncertain = end, True
        guarded = False
        if banks.last_switch is not None and when == banks.last_switch + GUARD_CYCLES * CYCLE_NS:
            if any(abs(t - when) < EDGE_MARGIN_NS for t, _, kind in terms if kind != "guard"):
                raise ScenarioError("a pending COMMIT is decided within %d ns of the end of the switch guard at %d ns"
                                    % (EDGE_MARGIN_NS, when))
            guarded = True
        return when, uncertain, guarded

    def pause(self, fill, pause):
        """Move a fill's switch by the time its clock stands still, which only the run fixes to the cycle."""
        fill.switch += pause
        fill.uncertain = True
        for commit in fill.commits:
            commit.switch = fill.switch
            commit.uncertain = True

    def take(self, banks, t, crs, commits, uncertain, forced=False):
        switch = self.forced_switch if forced else t + FILL_CYCLES * CYCLE_NS
        fill = Fill(t, switch, 1 - banks.current, crs, PatternTable.from_words(banks.shadow), list(commits),
                    uncertain, forced)
        for commit in commits:
            commit.take, commit.switch = fill.take, fill.switch
            commit.uncertain = commit.uncertain or uncertain
        banks.fill = fill
        banks.fills.append(fill)
        banks.pending = []
        banks.pending_crs = None

    def switch(self, banks):
        fill = banks.fill
        banks.banks[fill.bank] = fill.table
        banks.current = fill.bank
        banks.active = fill.crs
        banks.last_switch = fill.switch
        banks.history.append((fill.switch, banks.current, banks.active))
        banks.fill = None

    def apply(self, t, kind, item):
        for banks in self.carriers:
            self.advance(banks, t)

        if kind == "board":
            # The board reset stops a fill, which then never switches
            for banks in self.carriers:
                for commit in banks.pending + (banks.fill.commits if banks.fill else []):
                    commit.switch = t
                if banks.fill:
                    banks.fills.remove(banks.fill)
                banks.clear()
                banks.history.append((t, 0, None))
        elif kind == "core":
            # The use flags clear with the core reset, and a fill runs on through it
            self.resets.append(t)
            for banks in self.carriers:
                if banks.fill is not None:
                    self.predicted["resets_in_fill"] += 1
                    if item:
                        self.pause(banks.fill, item)
                banks.users = [(bank, min(end, t + 3 * CYCLE_NS), True) for bank, end, _ in banks.users]
            if item:
                self.stops.append((t, t + item))
        elif kind == "bind":
            carrier, index, (end, uncertain), held = item
            banks = self.carriers[carrier]
            self.binds.append((t, carrier, index, held))
            if banks.fill is not None and held:
                self.predicted["binds_in_fill"] += 1
            entry = self.case.carrier_slots[carrier, index]
            if banks.active is None:
                return
            banks.tables[index] = banks.banks[banks.current]
            if not entry.bad and entry.desc.reserve & 0xFFF:
                banks.users.append((banks.current, end, uncertain))
        elif kind == "commit":
            if any(start <= t < end for start, end in self.stops):
                raise ScenarioError("a COMMIT at %d ns falls while PLL A's clock is stopped" % t)
            self.checked.append((t, "a COMMIT", range(4)))
            for banks, crs in zip(self.carriers, item):
                self.commit(t, banks, crs)
        elif kind == "read":
            carrier, word, value = item
            self.checked.append((t, "a pattern read-back", [carrier]))
        else:
            carrier, word, value = item
            banks = self.carriers[carrier]
            banks.touched = True
            self.checked.append((t, "a pattern write", [carrier]))
            if banks.pending:
                if kind == "write":
                    raise ScenarioError("carrier %d: a pattern write at %d ns falls while its COMMIT is pending"
                                        % (carrier, t - WRITE_APPLY_NS))
                banks.refused.append(t - WRITE_APPLY_NS)
                return
            if banks.fill is not None:
                self.predicted["writes_in_fill"] += 1
            banks.shadow[word] = value & WORD_BITS[word]

    def commit(self, t, banks, crs):
        commit = Commit(t, crs)
        banks.commits.append(commit)
        if banks.pending:
            banks.pending.append(commit)
            banks.pending_crs = crs
            return
        if banks.fill is not None:
            self.predicted["commits_in_fill"] += 1
        forced = self.forced_switch is not None and t == self.forced_switch - FILL_CYCLES * CYCLE_NS
        guarded = banks.last_switch is not None and t < banks.last_switch + GUARD_CYCLES * CYCLE_NS
        if banks.fill is not None or guarded or banks.other_users(t):
            banks.pending = [commit]
            banks.pending_crs = crs
            return
        self.take(banks, t, crs, [commit], False, forced)

    # Checks of the timing margins

    def edges(self, carrier, kinds):
        """Times of the given kinds at which the carrier's state changes, each with its margin.

        A fill taken at a write sits a fixed number of cycles from that write, so accesses near it
        need ANCHORED_MARGIN_NS. A pending take follows a slot's use end, which the model places to
        within two cycles of the strobe, so it and everything after it need EDGE_MARGIN_NS.
        """
        banks = self.carriers[carrier]
        edges = []
        for fill in banks.fills:
            anchored = any(commit.write == fill.take for commit in fill.commits)
            margin = ANCHORED_MARGIN_NS if anchored else EDGE_MARGIN_NS
            if "take" in kinds and not anchored:
                edges.append((fill.take, margin))
            if "switch" in kinds:
                edges.append((fill.switch, margin))
            if "guard" in kinds:
                edges.append((fill.switch + GUARD_CYCLES * CYCLE_NS, margin))
        if "use" in kinds:
            edges += [(end, EDGE_MARGIN_NS) for _, end, _ in banks.users]
        return edges

    def windows(self, carrier):
        """Intervals from each COMMIT write to its switch, with their fault flag."""
        return [(commit.write, commit.switch if commit.switch is not None else float("inf"), commit.uncertain)
                for commit in self.carriers[carrier].commits]

    def check(self, t, what, carriers=range(4)):
        """Refuse a register read whose value would depend on the exact cycle of a switch."""
        self.check_at(t, what, carriers)

    def check_at(self, t, what, carriers):
        kinds = {"a COMMIT": ("take", "switch", "guard", "use"),
                 "a pattern write": ("take", "switch")}.get(what, ("switch",))
        for carrier in carriers:
            for edge, margin in self.edges(carrier, kinds):
                if abs(t - edge) < margin:
                    raise ScenarioError("carrier %d: %s at %d ns falls within %d ns of a take, switch or use end "
                                        "(%d ns)" % (carrier, what, t, margin, edge))
            for start, end, uncertain in self.windows(carrier):
                if uncertain and start - MARGIN_NS < t < end + MARGIN_NS and t != start:
                    raise ScenarioError("carrier %d: %s at %d ns falls within %d us of a COMMIT whose switch "
                                        "depends on a fault (%d to %d ns)"
                                        % (carrier, what, t, MARGIN_NS // 1000, start, end))

    def check_binds(self):
        """Keep every switch off the binds, but for a COMMIT placed on a bind, and every reset off the fills."""
        for t, carrier, index, held in self.binds:
            low, high = (t, t) if held else (t - BIND_DELAY_NS, t - BIND_DELAY_NS + BIND_SPREAD_NS)
            for (edge, margin), kind in [(edge, "switch") for edge in self.edges(carrier, ("switch",))] + \
                    [(edge, "take") for edge in self.edges(carrier, ("take",))]:
                if kind == "take" and not held:
                    continue
                if self.forced_switch is not None and edge == self.forced_switch:
                    continue
                if low - margin < edge < high + margin:
                    raise ScenarioError("carrier %d: the %s at %d ns meets the bind of slot %d"
                                        % (carrier, kind, edge, index))
        for t in self.resets:
            for carrier in range(4):
                for edge, margin in self.edges(carrier, ("take", "switch")):
                    if abs(t - edge) < margin:
                        raise ScenarioError("carrier %d: a core reset at %d ns meets the edge of a fill (%d ns)"
                                            % (carrier, t, edge))
                for fill in self.carriers[carrier].fills:
                    if abs(t - fill.take) < ANCHORED_MARGIN_NS:
                        raise ScenarioError("carrier %d: a core reset at %d ns meets the take of a fill (%d ns)"
                                            % (carrier, t, fill.take))

    # State as the host and the binds see it

    def state(self, carrier, t):
        banks = self.carriers[carrier]
        current, active = 0, None
        for when, bank, crs in banks.history:
            if when <= t:
                current, active = bank, crs
        pending = any(start <= t < end for start, end, _ in self.windows(carrier))
        return current, active, pending

    def active_at(self, carrier, t):
        """CRS_ACTIVE of a carrier at t, None while it is unconfigured."""
        return self.state(carrier, t)[1]

    def commit_status(self, t):
        value = 0
        for carrier in range(4):
            current, _, pending = self.state(carrier, t)
            value |= pending << carrier | current << (8 + carrier)
        return value

    def crs_for(self, carrier, index):
        """CRS bound with a slot, None while the carrier is unconfigured."""
        return self.active_at(carrier, self.case.slot_start_ns(index) + BIND_DELAY_NS)

    def table_for(self, carrier, index):
        """Pattern table bound with a slot, None while the carrier is unconfigured."""
        return self.carriers[carrier].tables.get(index)

    def shadow_at_end(self, carrier):
        return list(self.carriers[carrier].shadow)

    def fill_params(self):
        """Lines of params.txt that the testbench compares with what it sees."""
        return ["%s %d" % item for item in sorted(self.predicted.items())]
