"""Board host procedures for link margining"""

from dataclasses import dataclass, field

LINK_TEST = 0x600
LINK_TEST_STATUS = 0x604
SNAPSHOT = 0x608
TX_CLOCK_TRIM = 0x60C
CLOCK_STATUS = 0x800
CLOCK_EVENTS = 0x804
CLOCK_MASK = 0x808

LANES = 8
TAPS = 128
# DELAYF start of each input link's lanes, in taps
RX_START = (11, 29)
LINE_RATE_BPS = 500_000_000
DWELL_BITS = 65_536

# Poll limits: a trim step or a snapshot takes well under a microsecond, an output link waits for
# the gap between two slots
RX_TIMEOUT_NS = 200_000
TX_TIMEOUT_NS = 2_500_000
TX_POLL_NS = 5_000


def tx_discarded(link):
    return 0x610 + 4 * link


def rx_trim(link, lane):
    return 0x640 + 0x20 * link + 4 * lane


def snap_lane(link, lane):
    return 0x680 + 0x20 * link + 4 * lane


def snap_bits(link):
    return 0x6C0 + 4 * link


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def trim_range(link):
    """Every trim of an input link's DELAYF range, lowest first."""
    return range(-RX_START[link], TAPS - RX_START[link])


class HostError(Exception):
    """A procedure that cannot go on, reported to the host as a failure."""


class Host:
    """What a procedure needs of the board host: register accesses and waits in board time.

    now_ns is the board time after the last access or wait.
    """

    now_ns = 0

    def write(self, address, data):
        raise NotImplementedError

    def read(self, address):
        raise NotImplementedError

    def wait_ns(self, ns):
        raise NotImplementedError

    def note(self, text):
        raise NotImplementedError

    def fail(self, text):
        raise NotImplementedError


@dataclass
class LaneCount:
    errors: int
    locked: bool
    dropped: bool
    no_pattern: bool

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFFFF, bool(value >> 16 & 1), bool(value >> 17 & 1), bool(value >> 18 & 1))

    @property
    def clean(self):
        """Error-free in the eye scan's sense."""
        return self.errors == 0 and self.locked and not self.dropped

    def __str__(self):
        flags = [name for name, on in (("locked", self.locked), ("dropped", self.dropped),
                                       ("no pattern", self.no_pattern)) if on]
        return "%d errors%s" % (self.errors, (", " + ", ".join(flags)) if flags else "")


@dataclass
class ScanResult:
    link: int
    trims: list
    before: list
    found: list
    clean: list = field(default_factory=list)
    bits: list = field(default_factory=list)

    def lane_map(self, lane):
        """One lane's scan as a line of characters, '.' error-free and 'x' not."""
        return "".join("." if tap[lane] else "x" for tap in self.clean)


# Register access helpers

def poll(host, address, value, mask, timeout_ns, what, interval_ns=0):
    """Read address until its masked bits equal value, or fail after timeout_ns."""
    start = host.now_ns
    while True:
        read = host.read(address)
        if read & mask == value:
            return read
        if host.now_ns - start > timeout_ns:
            host.fail("%s: %03x reads %08x after %.1f us, expected %08x in %08x"
                      % (what, address, read, (host.now_ns - start) / 1000, value, mask))
            raise HostError(what)
        if interval_ns:
            host.wait_ns(interval_ns)


def wait_until(host, t_ns):
    if t_ns > host.now_ns:
        host.wait_ns(t_ns - host.now_ns)


def set_bit(host, address, bit, on):
    value = host.read(address)
    value = value | 1 << bit if on else value & ~(1 << bit)
    host.write(address, value)


# Test modes

def rx_test(host, link, on):
    """Put an input link in test mode or take it out, and wait until the link has taken it."""
    set_bit(host, LINK_TEST, link, on)
    poll(host, LINK_TEST_STATUS, int(on) << link, 1 << link, RX_TIMEOUT_NS,
         "input link %d test mode %s" % (link, "on" if on else "off"))


def tx_test(host, link, on):
    """Put an output link in test mode or take it out, and wait until it sends accordingly.

    The link changes only between two slots, so this can take a slot.
    """
    set_bit(host, LINK_TEST, 4 + link, on)
    poll(host, LINK_TEST_STATUS, int(on) << (4 + link), 1 << (4 + link), TX_TIMEOUT_NS,
         "output link %d test mode %s" % (link, "on" if on else "off"), TX_POLL_NS)


def rx_in_test(host, link):
    return bool(host.read(LINK_TEST_STATUS) >> link & 1)


# Trims

def read_rx_trims(host, link):
    return [signed8(host.read(rx_trim(link, lane))) for lane in range(LANES)]


def write_rx_trims(host, link, trims):
    for lane, trim in enumerate(trims):
        host.write(rx_trim(link, lane), trim & 0xFF)


def wait_rx_trims(host, link):
    poll(host, LINK_TEST_STATUS, 1 << (8 + link), 1 << (8 + link), RX_TIMEOUT_NS,
         "input link %d trims applied" % link)


def apply_rx_trims(host, link, trims):
    """Set every lane's trim of an input link and wait until they are applied.

    A lane moves only while its link carries no frames, so a link out of test mode is put in test
    mode for the change and then realigns with the new trims.
    """
    entered = not rx_in_test(host, link)
    if entered:
        rx_test(host, link, True)
    write_rx_trims(host, link, trims)
    wait_rx_trims(host, link)
    if entered:
        rx_test(host, link, False)


def apply_tx_clock_trim(host, link, trim):
    """Set an output link's clock trim, in test mode because the clock lane moves only then."""
    entered = not host.read(LINK_TEST_STATUS) >> (4 + link) & 1
    if entered:
        tx_test(host, link, True)
    value = host.read(TX_CLOCK_TRIM) & 0xFFFF
    value = value & ~(0xFF << 8 * link) | (trim & 0xFF) << 8 * link
    host.write(TX_CLOCK_TRIM, value)
    poll(host, LINK_TEST_STATUS, 1 << (12 + link), 1 << (12 + link), RX_TIMEOUT_NS,
         "output link %d clock trim applied" % link)
    if entered:
        tx_test(host, link, False)


# Snapshots

def snapshot(host, link, clear):
    """Copy a link's counters at one word-clock edge, clearing them there when asked, and wait until done."""
    host.write(SNAPSHOT, link | int(clear) << 1)
    poll(host, SNAPSHOT, 1 << 8, 1 << 8, RX_TIMEOUT_NS, "input link %d snapshot" % link)


def read_snapshot(host, link):
    """Every lane's count and the bits observed per lane, as the last snapshot took them."""
    lanes = [LaneCount.from_register(host.read(snap_lane(link, lane))) for lane in range(LANES)]
    return lanes, host.read(snap_bits(link))


def measure(host, link, dwell_bits):
    """Clear a link's counters, dwell and read what they gathered."""
    snapshot(host, link, True)
    host.wait_ns(dwell_bits * 1_000_000_000 // LINE_RATE_BPS)
    snapshot(host, link, False)
    return read_snapshot(host, link)


# Eye scan

def eye_centre(clean):
    """Index of the centre of the widest error-free run that touches neither end, or None.

    The lower of two middles is taken, and the lower run on a tie. A run cut by an end of the
    range is never used, because its centre can be up to a quarter of an eye off.
    """
    best, start = None, None
    for index, good in enumerate(list(clean) + [False]):
        if good and start is None:
            start = index
        elif not good and start is not None:
            if start > 0 and index < len(clean) and (best is None or index - start > best[1] - best[0]):
                best = (start, index)
            start = None
    if best is None:
        return None
    return best[0] + (best[1] - best[0] - 1) // 2


def eye_scan(host, link, dwell_bits=DWELL_BITS):
    """Scan every lane of an input link over its whole DELAYF range and set each lane to its eye centre.

    A lane without an eye inside the range keeps its trim.
    """
    rx_test(host, link, True)
    before = read_rx_trims(host, link)
    taps = trim_range(link)
    result = ScanResult(link, list(before), before, [False] * LANES)
    host.note("eye scan of input link %d, trims %d to %d, %d bits a tap"
              % (link, taps[0], taps[-1], dwell_bits))

    for trim in taps:
        write_rx_trims(host, link, [trim] * LANES)
        wait_rx_trims(host, link)
        lanes, bits = measure(host, link, dwell_bits)
        result.clean.append([count.clean for count in lanes])
        result.bits.append(bits)
        if bits < dwell_bits:
            host.note("trim %d: %d bits observed, below the dwell" % (trim, bits))

    for lane in range(LANES):
        centre = eye_centre([tap[lane] for tap in result.clean])
        if centre is None:
            host.note("lane %d: no eye inside the range, trim kept at %d  %s"
                      % (lane, before[lane], result.lane_map(lane)))
            continue
        result.found[lane] = True
        result.trims[lane] = taps[centre]
        host.note("lane %d: trim %d  %s" % (lane, taps[centre], result.lane_map(lane)))

    write_rx_trims(host, link, result.trims)
    wait_rx_trims(host, link)
    rx_test(host, link, False)
    return result
