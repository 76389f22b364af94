"""Register model of the link margining"""

from dataclasses import dataclass, field

from . import host as regs
from .host import LANES, Host

TAP_PS = 25
UI_PS = 2_000
EYE_PS = 1_100
# Window of the release 1.3 input check: a data change this close to a sampling edge fails the run
CHECK_PS = 850

# Host transaction lengths of the testbench's QSPI master (mode 0, 50 MHz, 100 ns between accesses)
WRITE_NS = 390
READ_NS = 550
WRITE_APPLY_NS = 310
READ_SAMPLE_NS = 152

# One level exchange round, and one delay step (four periods of 8 word-clock cycles)
ROUND_NS = 260
STEP_NS = 256
# A receive domain takes the levels again this soon after its forwarded clock returns
RESTART_NS = 1_000

FRAMES_PER_SLOT = 14
# Symbol 13 is released 83,578 core cycles after symbol 0, and its frame lasts at most about 52 us
SYMBOL13_NS = 83_578 * 1_000 // 90
SYMBOL13_FRAME_NS = 55_000


def data_late_ps(offset_ps, trim):
    """How late a lane's data reach its sampling edge, against the centred position."""
    return offset_ps + TAP_PS * trim


def edge_distance_ps(offset_ps, trim):
    """Distance from the sampling edge to the nearest data change."""
    return abs(data_late_ps(offset_ps, trim) % UI_PS - UI_PS // 2)


def closed_ps(eye_ps=EYE_PS):
    """Half width of the closed region around each data change."""
    return (UI_PS - eye_ps) // 2


def sample_clean(offset_ps, trim, eye_ps=EYE_PS):
    return edge_distance_ps(offset_ps, trim) > closed_ps(eye_ps)


def sample_margin_taps(offset_ps, trim, eye_ps=EYE_PS):
    """Taps from the sampling point to the edge of the closed region, negative inside it."""
    return (edge_distance_ps(offset_ps, trim) - closed_ps(eye_ps)) / TAP_PS


def model_scan(link, offset_ps, eye_ps=EYE_PS):
    """Error-free map of one lane over its link's trim range, as the lane model has it."""
    return [sample_clean(offset_ps, trim, eye_ps) for trim in regs.trim_range(link)]


def model_trim(link, offset_ps, eye_ps=EYE_PS):
    """The trim that the eye scan must choose for a lane of the lane model, or None when not found."""
    centre = regs.eye_centre(model_scan(link, offset_ps, eye_ps))
    return None if centre is None else regs.trim_range(link)[centre]


@dataclass
class Lane:
    offset_ps: int = 0
    eye_ps: int = EYE_PS


@dataclass
class TxLink:
    changes: list = field(default_factory=lambda: [(0, False)])
    trim: int = 0
    trim_written: float = 0
    trim_steps: int = 0

    def trim_ready(self):
        """When the clock trim is applied: it steps only in test mode."""
        if not self.trim_steps:
            return self.trim_written
        return self.active_from(self.trim_written) + ROUND_NS + STEP_NS * self.trim_steps

    def active(self, t):
        state = False
        for when, on in self.changes:
            if when <= t:
                state = on
        return state

    def active_from(self, t):
        """First time from t at which the link is in test mode, inf if never."""
        if self.active(t):
            return t
        return min([when for when, on in self.changes if on and when > t], default=float("inf"))


class FakeBoard(Host):
    """The margining registers of the board and a lane model behind them, in board time.

    A lane is sampled error-free when its data change no closer to the sampling edge than the
    closed region of its eye. In test mode a lane fed with the sender's PRBS-7 locks and counts the
    planted bit errors, a lane sampled in the closed region drops its lock, and a lane with no
    pattern (stuck, or carrying 8b/10b) never locks. Out of test mode the lane counts its code
    errors. Test modes, trims and snapshots take one round of the level exchange, and each trim
    tap one step, and wait while the link's forwarded clock is stopped (clock_stops, each link,
    start and end) or the transmit side is in reset (tx_resets, start and end). An output link changes its test mode only between two slots, from the symbol 0
    release of a slot (slot_releases) to the end of its last frame (last_frames, per output link,
    the longest frame otherwise), and after the later slot's last frame when two slots overlap.
    """

    def __init__(self, start_ns=0, lanes=None, sender_test=(), bit_errors=(), code_errors=(), stuck=(),
                 slot_releases=(), last_frames=None, clock_stops=(), tx_resets=(), loopback=False, registers=None):
        self.now_ns = start_ns
        self.lanes = {(link, lane): Lane() for link in (0, 1) for lane in range(LANES)}
        self.lanes.update(lanes or {})
        self.sender_test = list(sender_test)
        self.bit_errors = list(bit_errors)
        self.code_errors = list(code_errors)
        self.stuck = list(stuck)
        self.slot_releases = sorted(slot_releases)
        self.last_frames = last_frames or {link: [release + SYMBOL13_NS + SYMBOL13_FRAME_NS
                                                  for release in self.slot_releases] for link in (0, 1)}
        self.loopback = loopback
        self.clock_stops = list(clock_stops)
        self.tx_resets = list(tx_resets)
        self.registers = {regs.CLOCK_STATUS: 0xF}
        self.registers.update(registers or {})
        self.link_test = 0
        self.rx_taken = [[(0, False)], [(0, False)]]
        self.trims = [[0] * LANES for _ in range(2)]
        self.applied = [[0] * LANES for _ in range(2)]
        self.step_cursor = [start_ns, start_ns]
        self.tx = [TxLink(), TxLink()]
        self.snap_request = None
        self.snap_done = [0, 0]
        self.last_clear = [start_ns, start_ns]
        self.snap = [([0] * LANES, 0), ([0] * LANES, 0)]
        self.requests = []
        self.waited_ns = 0
        self.notes = []
        self.failures = []

    # Host interface

    def write(self, address, data):
        t = self.now_ns + WRITE_APPLY_NS
        self.advance(t)
        self.apply(t, address, data & 0xFFFF_FFFF)
        self.now_ns += WRITE_NS

    def read(self, address):
        t = self.now_ns + READ_SAMPLE_NS
        self.advance(t)
        value = self.value(t, address)
        self.now_ns += READ_NS
        return value

    def wait_ns(self, ns):
        self.now_ns += max(0, ns)
        self.waited_ns += max(0, ns)

    def note(self, text):
        self.notes.append(text)

    def fail(self, text):
        self.failures.append(text)

    # Input links

    def rx_running(self, link, t):
        """First time from t at which an input link's domain takes the levels."""
        for stopped, start, end in self.clock_stops:
            if stopped == link and start <= t < end + RESTART_NS:
                return end + RESTART_NS
        return t

    def rx_test_taken(self, link, t):
        state = False
        for when, on in self.rx_taken[link]:
            if when <= t:
                state = on
        return state

    def advance(self, t):
        """Step the lane delays of every link in test mode up to time t."""
        for link in (0, 1):
            cursor = self.step_cursor[link]
            if not self.rx_test_taken(link, t):
                self.step_cursor[link] = t
                continue
            steps = max(0, int((t - cursor) // STEP_NS))
            for lane in range(LANES):
                difference = self.trims[link][lane] - self.applied[link][lane]
                move = min(steps, abs(difference))
                self.applied[link][lane] += move if difference > 0 else -move
            self.step_cursor[link] = cursor + steps * STEP_NS

    def trims_applied(self, link, t):
        low, high = regs.trim_range(link)[0], regs.trim_range(link)[-1]
        return all(self.applied[link][lane] == min(max(self.trims[link][lane], low), high) for lane in range(LANES))

    def board_reset(self, t):
        """Clear every margining register and test mode, as the board reset does."""
        self.advance(t)
        self.apply(t, regs.LINK_TEST, 0)
        self.apply(t, regs.TX_CLOCK_TRIM, 0)
        self.trims = [[0] * LANES for _ in range(2)]
        self.applied = [[0] * LANES for _ in range(2)]

    def pattern_source(self, link, lane, start, end):
        """True when the lane carries PRBS-7 from start to end."""
        if self.loopback and link == 1:
            return lane < 4 and self.tx[0].active(start) and self.tx[0].active(end)
        return any(sender == link and first <= start and end <= last
                   for sender, first, last in self.sender_test)

    def lane_count(self, link, lane, start, end):
        """SNAP_LANE of one lane for counters cleared at start and copied at end."""
        if not self.rx_test_taken(link, start):
            errors = sum(count for l, n, t, count in self.code_errors if (l, n) == (link, lane) and start < t <= end)
            return min(errors, 0xFFFF) | 1 << 18
        stuck = any((l, n) == (link, lane) and first < end and start < last
                    for l, n, first, last, _ in self.stuck)
        if stuck or not self.pattern_source(link, lane, start, end):
            return 1 << 18
        model = self.lanes[link, lane]
        if not sample_clean(model.offset_ps, self.applied[link][lane], model.eye_ps):
            return min(0xFFFF, max(1, int(end - start) // 16)) | 1 << 17
        errors = 0
        for l, n, first, period, count in self.bit_errors:
            if (l, n) == (link, lane):
                errors += sum(start < first + 2 * period * k <= end for k in range(count))
        return min(errors, 0xFFFF) | 1 << 16

    def take_snapshot(self, link, t, clear):
        start = self.last_clear[link]
        lanes = [self.lane_count(link, lane, start, t) for lane in range(LANES)]
        self.snap[link] = (lanes, min(0xFFFF_FFFF, int(t - start) // 2))
        if clear:
            self.last_clear[link] = t

    # Output links

    def tx_boundary(self, link, t):
        """First time from t at which an output link may change its test mode."""
        for start, end in self.tx_resets:
            if start <= t < end:
                t = end
        # Follow the slots whose releases overlap. After R0 falls, the next slot's symbol 0 leaves
        # before this slot's last frame, and the link waits for the end of the later slot.
        boundary = None
        for release, end in zip(self.slot_releases, self.last_frames[link]):
            if release <= (t if boundary is None else boundary) < end:
                boundary = end
        return t + ROUND_NS if boundary is None else boundary

    def discarded(self, link, t):
        tx = self.tx[link]
        return FRAMES_PER_SLOT * 2 * sum(tx.active(release) for release in self.slot_releases if release <= t)

    # Register file

    def apply(self, t, address, data):
        if address == regs.LINK_TEST:
            for link in (0, 1):
                on = bool(data >> link & 1)
                if on != bool(self.link_test >> link & 1):
                    self.requests.append((t, "rx", link, on, self.waited_ns))
                    taken = self.rx_running(link, t + ROUND_NS)
                    self.rx_taken[link].append((taken, on))
                    if on:
                        self.step_cursor[link] = taken
                tx_on = bool(data >> (4 + link) & 1)
                if tx_on != bool(self.link_test >> (4 + link) & 1):
                    self.requests.append((t, "tx", link, tx_on, self.waited_ns))
                    self.tx[link].changes.append((self.tx_boundary(link, t), tx_on))
            self.link_test = data & 0x33
        elif regs.rx_trim(0, 0) <= address < regs.rx_trim(1, LANES):
            link, lane = (address - regs.rx_trim(0, 0)) // 0x20, (address - regs.rx_trim(0, 0)) % 0x20 // 4
            self.trims[link][lane] = regs.signed8(data)
        elif address == regs.TX_CLOCK_TRIM:
            for link in (0, 1):
                trim = regs.signed8(data >> 8 * link)
                tx = self.tx[link]
                if trim != tx.trim:
                    tx.trim_written, tx.trim_steps = t, abs(trim - tx.trim)
                    tx.trim = trim
        elif address == regs.SNAPSHOT:
            link = data & 1
            self.snap_done[link] = self.rx_running(link, t + ROUND_NS)
            self.take_snapshot(link, self.snap_done[link] - ROUND_NS // 2, bool(data & 2))
            self.snap_request = data & 3
        else:
            self.registers[address] = data

    def value(self, t, address):
        if address == regs.LINK_TEST:
            return self.link_test
        if address == regs.LINK_TEST_STATUS:
            value = 0
            for link in (0, 1):
                value |= self.rx_test_taken(link, t) << link
                value |= self.tx[link].active(t) << (4 + link)
                value |= self.trims_applied(link, t) << (8 + link)
                value |= (t >= self.tx[link].trim_ready()) << (12 + link)
                value |= (t >= self.snap_done[link]) << (16 + link)
            return value
        if address == regs.SNAPSHOT:
            request = self.snap_request or 0
            return request | (t >= self.snap_done[request & 1]) << 8
        if address == regs.TX_CLOCK_TRIM:
            return (self.tx[0].trim & 0xFF) | (self.tx[1].trim & 0xFF) << 8 \
                | (t >= self.tx[0].trim_ready()) << 16 | (t >= self.tx[1].trim_ready()) << 17
        if address in (regs.tx_discarded(0), regs.tx_discarded(1)):
            return self.discarded((address - regs.tx_discarded(0)) // 4, t)
        if regs.rx_trim(0, 0) <= address < regs.rx_trim(1, LANES):
            link, lane = (address - regs.rx_trim(0, 0)) // 0x20, (address - regs.rx_trim(0, 0)) % 0x20 // 4
            return (self.trims[link][lane] & 0xFF) | (self.applied[link][lane] == self.trims[link][lane]) << 16
        if regs.snap_lane(0, 0) <= address < regs.snap_lane(1, LANES):
            link, lane = (address - regs.snap_lane(0, 0)) // 0x20, (address - regs.snap_lane(0, 0)) % 0x20 // 4
            return self.snap[link][0][lane]
        if address in (regs.snap_bits(0), regs.snap_bits(1)):
            return self.snap[(address - regs.snap_bits(0)) // 4][1]
        return self.registers.get(address, 0)
