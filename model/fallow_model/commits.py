"""Pattern banks and COMMIT timing of the host registers"""

from .nr import CORE_HZ, SYMBOL_START
from .patterns import WORDS, PatternTable

PATTERN_BASE = 0x400
PATTERN_ACCESS_NS = 600
MARGIN_NS = 2_000
RELEASE_DELAY_CYCLES = 8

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


class CarrierBanks:
    """Shadow, banks, current bank and pending COMMIT of one carrier."""

    def __init__(self):
        self.clear()
        self.history = [(-1, 0, None)]
        self.windows = []
        self.tables = {}
        self.refused = []
        self.touched = False

    def clear(self):
        self.shadow = [0] * WORDS
        self.banks = [PatternTable(), PatternTable()]
        self.current = 0
        self.active = None
        self.pending_end = None
        self.pending_crs = None
        self.users = []

    def take(self, t, crs):
        target = 1 - self.current
        self.banks[target] = PatternTable.from_words(self.shadow)
        self.current = target
        self.active = crs
        self.pending_end = None
        self.history.append((t, self.current, self.active))

    def settle(self, t):
        """Take a pending COMMIT whose bank has come free by t."""
        if self.pending_end is not None and self.pending_end <= t:
            self.take(self.pending_end, self.pending_crs)

    def pending(self, t):
        return self.pending_end is not None and self.pending_end > t


class Timeline:
    """Replays every COMMIT, pattern write and bind of a case in time order.

    A slot uses the bank it was bound with from its bind until its last frame
    is released, when it has data and selects a pattern. A COMMIT whose other
    bank is in use stays pending until the last such slot ends. Around the end
    of a pending COMMIT the exact cycle decides what a read returns, so the
    case must keep its reads and pattern writes MARGIN_NS away from it.
    """

    def __init__(self, case, uncertain):
        self.case = case
        self.carriers = [CarrierBanks() for _ in range(4)]
        self.accesses = []
        events = []

        # Board and core resets
        for reset in case.resets:
            kind = "board" if reset["kind"] == "pin" else "core" if reset["kind"] == "pll_a" else None
            if kind:
                events.append((case.reset_ns(reset), 0, kind, None))

        # Binds of every slot that sends a descriptor
        end_cycles = case.r0 + SYMBOL_START[13] + RELEASE_DELAY_CYCLES
        for (carrier, index), entry in case.carrier_slots.items():
            if entry.desc is None or entry.dropped:
                continue
            start = case.slot_start_ns(index)
            use = (start + cycles_ns(end_cycles), (carrier, index) in uncertain)
            events.append((start, 1, "bind", (carrier, index, use)))

        # COMMITs with the CRS each takes, and the pattern writes before them
        initial_start = self.initial_start()
        for t, kind, carrier, word, value in pattern_block(initial_start, word_list(case.pattern_initial)):
            self.add_access(events, t, kind, carrier, word, value)
        for commit in case.commit_times():
            crs = [case.latest_crs(carrier, commit + 1) for carrier in range(4)]
            events.append((commit, 2, "commit", crs))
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
                events.append((t, 3, "raw", (carrier, word, access["data"])))

        for t, _, kind, item in sorted(events, key=lambda event: event[:2]):
            self.apply(t, kind, item)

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
            events.append((t, 3, "write", (carrier, word, value)))
        else:
            events.append((t, 3, "read", (carrier, word, value)))

    def apply(self, t, kind, item):
        for banks in self.carriers:
            banks.settle(t)
            if kind in ("board", "core") and banks.pending(t):
                start, _, uncertain = banks.windows[-1]
                banks.windows[-1] = (start, t, uncertain)

        if kind == "board":
            for banks in self.carriers:
                banks.clear()
                banks.history.append((t, 0, None))
        elif kind == "core":
            # The use flags leave with the core reset, so a pending COMMIT is taken at once
            for banks in self.carriers:
                banks.users = [(bank, min(end, t), uncertain) for bank, end, uncertain in banks.users]
                if banks.pending(t):
                    banks.take(t, banks.pending_crs)
        elif kind == "bind":
            carrier, index, (end, uncertain) = item
            banks = self.carriers[carrier]
            if banks.pending(t):
                raise ScenarioError("carrier %d: a COMMIT is still pending when slot %d binds" % (carrier, index))
            entry = self.case.carrier_slots[carrier, index]
            if banks.active is None:
                return
            banks.tables[index] = banks.banks[banks.current]
            if not entry.bad and entry.desc.reserve & 0xFFF:
                banks.users.append((banks.current, end, uncertain))
        elif kind == "commit":
            for carrier, banks in enumerate(self.carriers):
                self.commit(t, carrier, banks, item[carrier])
        elif kind == "read":
            carrier, word, value = item
            self.check(t, "a pattern read-back", [carrier])
        else:
            carrier, word, value = item
            banks = self.carriers[carrier]
            banks.touched = True
            self.check(t, "a pattern write", [carrier])
            if banks.pending(t):
                if kind == "write":
                    raise ScenarioError("carrier %d: a pattern write at %d ns falls while its COMMIT is pending"
                                        % (carrier, t))
                banks.refused.append(t)
            else:
                banks.shadow[word] = value & WORD_BITS[word]

    def commit(self, t, carrier, banks, crs):
        if banks.pending(t):
            if banks.pending_end - t < MARGIN_NS:
                raise ScenarioError("carrier %d: a COMMIT at %d ns meets the end of the pending one" % (carrier, t))
            banks.pending_crs = crs
            return
        other = 1 - banks.current
        live = [(end, uncertain) for bank, end, uncertain in banks.users if bank == other and end > t]
        if not live:
            banks.take(t, crs)
            return
        end = max(end for end, _ in live)
        banks.pending_end, banks.pending_crs = end, crs
        banks.windows.append((t, end, any(uncertain for _, uncertain in live)))

    def check(self, t, what, carriers=range(4)):
        """Refuse an access whose outcome would depend on the exact end of a pending COMMIT."""
        for carrier in carriers:
            for start, end, uncertain in self.carriers[carrier].windows:
                if abs(t - end) < MARGIN_NS or (uncertain and start - MARGIN_NS < t < end + MARGIN_NS):
                    raise ScenarioError("carrier %d: %s at %d ns falls within %d us of the end of a pending "
                                        "COMMIT (%d ns)" % (carrier, what, t, MARGIN_NS // 1000, end))

    def state(self, carrier, t):
        banks = self.carriers[carrier]
        current, active = 0, None
        for when, bank, crs in banks.history:
            if when <= t:
                current, active = bank, crs
        pending = any(start <= t < end for start, end, _ in banks.windows)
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

    def table_for(self, carrier, index):
        """Pattern table bound with a slot, None while the carrier is unconfigured."""
        return self.carriers[carrier].tables.get(index)

    def shadow_at_end(self, carrier):
        return list(self.carriers[carrier].shadow)
