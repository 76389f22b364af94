"""PRBS-7 lane pattern and lane checker"""

# Seeds of the output lanes, loaded at test-mode entry
TX_SEEDS = (0x01, 0x22, 0x44, 0x08)

BITS_PER_WORD = 4
SEED_BITS = 7
VERIFY_WORDS = 8
WINDOW_WORDS = 8
DROP_ERRORS = 4
ERRORS_MAX = 0xFFFF

SEED, VERIFY, LOCKED = "seed", "verify", "locked"


def next_bit(state):
    """The bit that follows a state of x^7 + x^6 + 1, s[0] the most recent bit."""
    return (state >> 5 ^ state >> 6) & 1


def shift(state, bit):
    return (state << 1 | bit) & 0x7F


class Generator:
    """Free-running PRBS-7 source: each bit is b[n - 6] XOR b[n - 7]."""

    def __init__(self, seed):
        if not 0 < seed < 0x80:
            raise ValueError("a PRBS-7 seed is 1 to 127")
        self.state = seed

    def bit(self):
        bit = next_bit(self.state)
        self.state = shift(self.state, bit)
        return bit

    def bits(self, count):
        return [self.bit() for _ in range(count)]

    def word(self):
        """Four bits of one word-clock cycle, element 0 the earliest."""
        return self.bits(BITS_PER_WORD)


def sequence(seed, count):
    return Generator(seed).bits(count)


class Checker:
    """One input lane's checker.

    In test mode it seeds its own generator from the lane, refusing the all-zero seed, verifies
    32 bits, and once locked counts every bit that differs from its prediction. Four or more
    errors in one 8-word window drop the lock. In normal mode it counts code errors. The snapshot
    fields follow SNAP_LANE.
    """

    def __init__(self, test_mode=True):
        self.test_mode = test_mode
        self.errors = 0
        self.dropped = False
        self.seen_lock = False
        self.restart()

    def restart(self):
        self.mode = SEED
        self.state = 0
        self.count = 0
        self.window_errors = 0

    @property
    def locked(self):
        return self.mode == LOCKED

    def set_test_mode(self, test_mode):
        if test_mode != self.test_mode:
            self.test_mode = test_mode
            self.restart()

    def count_errors(self, number):
        self.errors = min(ERRORS_MAX, self.errors + number)

    def word(self, bits, code_error=False):
        """Take one word of four received bits, bits[0] the earliest."""
        if not self.test_mode:
            if code_error:
                self.count_errors(1)
            return

        # Seed from the lane, at least seven bits, never from all zeros
        if self.mode == SEED:
            for bit in bits:
                self.state = shift(self.state, bit)
            self.count += BITS_PER_WORD
            if self.count >= SEED_BITS and self.state:
                self.mode, self.count = VERIFY, 0
            return

        # Predict every bit from the own generator
        mismatches = 0
        for bit in bits:
            predicted = next_bit(self.state)
            mismatches += bit != predicted
            self.state = shift(self.state, predicted)

        if self.mode == VERIFY:
            if mismatches:
                self.restart()
                return
            self.count += 1
            if self.count == VERIFY_WORDS:
                self.mode, self.count = LOCKED, 0
                self.seen_lock = True
            return

        # Locked: count each bit error once, drop after a burst
        self.count_errors(mismatches)
        self.window_errors += mismatches
        self.count += 1
        if self.window_errors >= DROP_ERRORS:
            self.dropped = True
            self.restart()
        elif self.count == WINDOW_WORDS:
            self.count, self.window_errors = 0, 0

    def words(self, bits, code_errors=()):
        """Take a bit sequence word by word, a trailing part word is left out."""
        for n in range(len(bits) // BITS_PER_WORD):
            self.word(bits[BITS_PER_WORD * n:BITS_PER_WORD * (n + 1)], n in code_errors)

    def clear(self):
        self.errors = 0
        self.dropped = False
        self.seen_lock = self.locked

    def snapshot(self):
        """(errors, locked, dropped, no_pattern) as SNAP_LANE shows them."""
        return self.errors, self.locked, self.dropped, not (self.seen_lock or self.locked)

    def register(self):
        errors, locked, dropped, no_pattern = self.snapshot()
        return errors | locked << 16 | dropped << 17 | no_pattern << 18
