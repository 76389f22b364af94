"""Reserved resource patterns"""

from dataclasses import dataclass

from .nr import MAX_PRB, SYMBOLS

PRB_PATTERNS = 4
RE_PATTERNS = 8
WORDS = 32
STEP_EVERY, STEP_EVEN, STEP_ODD, STEP_NONE = 0, 1, 2, 3
STEP_NAMES = {"every": STEP_EVERY, "even": STEP_EVEN, "odd": STEP_ODD, "none": STEP_NONE}
WORD_MASK = 0xFFFF_FFFF
SYMBOL_MASK = 0x3FFF


def bitmap(items):
    value = 0
    for item in items:
        value |= 1 << item
    return value


@dataclass(frozen=True)
class PrbPattern:
    prbs: int = 0
    symbols: int = 0

    def words(self):
        return [self.prbs & WORD_MASK, self.prbs >> 32 & WORD_MASK, self.prbs >> 64 & WORD_MASK,
                self.prbs >> 96 & 0x3FF | (self.symbols & SYMBOL_MASK) << 16]

    @classmethod
    def from_words(cls, words):
        prbs = words[0] | words[1] << 32 | words[2] << 64 | (words[3] & 0x3FF) << 96
        return cls(prbs, words[3] >> 16 & SYMBOL_MASK)

    def covers(self, prb, symbol):
        return bool(self.prbs >> prb & 1 and self.symbols >> symbol & 1)


@dataclass(frozen=True)
class RePattern:
    first: int = 0
    count: int = 0
    step: int = STEP_EVERY
    subcarriers: int = 0
    symbols: int = 0

    def words(self):
        return [self.first & 0x7F | (self.count & 0x7F) << 8 | (self.step & 3) << 16,
                self.subcarriers & 0xFFF | (self.symbols & SYMBOL_MASK) << 16]

    @classmethod
    def from_words(cls, words):
        return cls(words[0] & 0x7F, words[0] >> 8 & 0x7F, words[0] >> 16 & 3,
                   words[1] & 0xFFF, words[1] >> 16 & SYMBOL_MASK)

    def on_step(self, prb):
        if self.step == STEP_EVERY:
            return True
        if self.step == STEP_NONE:
            return False
        return prb % 2 == (0 if self.step == STEP_EVEN else 1)

    def covers(self, prb, subcarrier, symbol):
        return (self.first <= prb < self.first + self.count and self.on_step(prb)
                and bool(self.subcarriers >> subcarrier & 1 and self.symbols >> symbol & 1))


@dataclass(frozen=True)
class PatternTable:
    """One carrier's patterns as the shadow words at 0x400 + 0x80 c hold them."""
    prb: tuple = (PrbPattern(),) * PRB_PATTERNS
    re: tuple = (RePattern(),) * RE_PATTERNS

    def words(self):
        result = []
        for pattern in self.prb + self.re:
            result += pattern.words()
        return result

    @classmethod
    def from_words(cls, words):
        prb = tuple(PrbPattern.from_words(words[4 * p:4 * p + 4]) for p in range(PRB_PATTERNS))
        re = tuple(RePattern.from_words(words[16 + 2 * r:18 + 2 * r]) for r in range(RE_PATTERNS))
        return cls(prb, re)

    def reserved(self, reserve, prb, subcarrier, symbol):
        for p in range(PRB_PATTERNS):
            if reserve >> p & 1 and self.prb[p].covers(prb, symbol):
                return True
        for r in range(RE_PATTERNS):
            if reserve >> (4 + r) & 1 and self.re[r].covers(prb, subcarrier, symbol):
                return True
        return False


def word_index(kind, index):
    """Index of a pattern's first shadow word, which sits at byte offset 4 x index."""
    return 4 * index if kind == "prb" else 16 + 2 * index


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError("%s must be %d to %d, not %s" % (name, low, high, value))


# Table 7.4.1.5.3-1 of 38.211: ports X, densities, k-bar as (k index, offset), l-bar as
# (l0 or l1, offset), k' and l'
CSI_RS_ROWS = {
    1: (3, (3,), ((0, 0), (0, 4), (0, 8)), (("l0", 0),), (0,), (0,)),
    2: (1, (1, 0.5), ((0, 0),), (("l0", 0),), (0,), (0,)),
    3: (2, (1, 0.5), ((0, 0),), (("l0", 0),), (0, 1), (0,)),
    4: (4, (1,), ((0, 0), (0, 2)), (("l0", 0),), (0, 1), (0,)),
    5: (4, (1,), ((0, 0),), (("l0", 0), ("l0", 1)), (0, 1), (0,)),
    6: (8, (1,), ((0, 0), (1, 0), (2, 0), (3, 0)), (("l0", 0),), (0, 1), (0,)),
    7: (8, (1,), ((0, 0), (1, 0)), (("l0", 0), ("l0", 1)), (0, 1), (0,)),
    8: (8, (1,), ((0, 0), (1, 0)), (("l0", 0),), (0, 1), (0, 1)),
    9: (12, (1,), tuple((i, 0) for i in range(6)), (("l0", 0),), (0, 1), (0,)),
    10: (12, (1,), ((0, 0), (1, 0), (2, 0)), (("l0", 0),), (0, 1), (0, 1)),
    11: (16, (1, 0.5), tuple((i, 0) for i in range(4)), (("l0", 0), ("l0", 1)), (0, 1), (0,)),
    12: (16, (1, 0.5), tuple((i, 0) for i in range(4)), (("l0", 0),), (0, 1), (0, 1)),
    13: (24, (1, 0.5), ((0, 0), (1, 0), (2, 0)), (("l0", 0), ("l0", 1), ("l1", 0), ("l1", 1)),
         (0, 1), (0,)),
    14: (24, (1, 0.5), ((0, 0), (1, 0), (2, 0)), (("l0", 0), ("l1", 0)), (0, 1), (0, 1)),
    15: (24, (1, 0.5), ((0, 0), (1, 0), (2, 0)), (("l0", 0),), (0, 1), (0, 1, 2, 3)),
    16: (32, (1, 0.5), tuple((i, 0) for i in range(4)), (("l0", 0), ("l0", 1), ("l1", 0), ("l1", 1)),
         (0, 1), (0,)),
    17: (32, (1, 0.5), tuple((i, 0) for i in range(4)), (("l0", 0), ("l1", 0)), (0, 1), (0, 1)),
    18: (32, (1, 0.5), tuple((i, 0) for i in range(4)), (("l0", 0),), (0, 1), (0, 1, 2, 3)),
}


def csi_rs_pattern(row, k, l0, l1=None, density=1, parity=None, crb_offset=0, rb_start=0,
                   rb_count=MAX_PRB):
    """RE pattern of one CSI-RS resource (38.211 section 7.4.1.5.3).

    k lists k_0, k_1, ... in subcarriers of the PRB. rb_start and rb_count are carrier PRB
    indices, and crb_offset is the common resource block of carrier PRB 0, which turns the
    CRB parity of a density-0.5 resource ("even" or "odd") into the PRB step.
    """
    if row not in CSI_RS_ROWS:
        raise ValueError("CSI-RS row must be 1 to 18, not %s" % row)
    _, densities, k_bar, l_bar, k_prime, l_prime = CSI_RS_ROWS[row]
    if density not in densities:
        raise ValueError("row %d takes density %s, not %s" % (row, " or ".join(map(str, densities)), density))
    k = list(k)
    if len(k) != 1 + max(i for i, _ in k_bar):
        raise ValueError("row %d takes %d values of k" % (row, 1 + max(i for i, _ in k_bar)))
    uses_l1 = any(name == "l1" for name, _ in l_bar)
    if uses_l1 and l1 is None:
        raise ValueError("row %d needs l1" % row)
    start = {"l0": l0, "l1": l1}

    subcarriers = {k[i] + offset + kp for i, offset in k_bar for kp in k_prime}
    symbols = {start[name] + offset + lp for name, offset in l_bar for lp in l_prime}
    if min(subcarriers) < 0 or max(subcarriers) > 11:
        raise ValueError("row %d with k %s leaves the PRB" % (row, k))
    if min(symbols) < 0 or max(symbols) >= SYMBOLS:
        raise ValueError("row %d with l0 %s and l1 %s leaves the slot" % (row, l0, l1))

    if density == 0.5:
        if parity not in ("even", "odd"):
            raise ValueError("density 0.5 needs the CRB parity even or odd")
        wanted = 0 if parity == "even" else 1
        step = STEP_EVEN if (wanted - crb_offset) % 2 == 0 else STEP_ODD
    else:
        step = STEP_EVERY
    check_range("rb_start", rb_start, 0, MAX_PRB - 1)
    check_range("rb_count", rb_count, 1, MAX_PRB - rb_start)
    return RePattern(rb_start, rb_count, step, bitmap(subcarriers), bitmap(symbols))


def prb_range_pattern(first, last, symbols):
    """PRB and symbol pattern over carrier PRBs first to last, clipped to the carrier."""
    first, last = max(first, 0), min(last, MAX_PRB - 1)
    if first > last:
        raise ValueError("the pattern lies outside the carrier")
    return PrbPattern(bitmap(range(first, last + 1)), bitmap(symbols))


def lte_sync_pattern(lte_dc, lte_rbs, subframe):
    """PRB and symbol pattern of the LTE PSS, SSS and PBCH of an FDD cell.

    36.211 sections 6.11.1.2 and 6.11.2.2 place the PSS and SSS in the last two symbols of
    slots 0 and 10 (symbols 6 and 5 of subframes 0 and 5), and section 6.6.4 the PBCH in the
    first four symbols of slot 1 (symbols 7 to 10 of subframe 0), all on the 72 subcarriers
    around the DC. LTE subcarriers sit on the NR grid as for the CRS, with the DC at NR
    subcarrier lte_dc, so they span NR subcarriers lte_dc - 36 to lte_dc + 36.
    """
    check_range("lte_rbs", lte_rbs, 6, 110)
    check_range("lte_dc", lte_dc, 0, 0xFFF)
    if subframe == 0:
        symbols = range(5, 11)
    elif subframe == 5:
        symbols = (5, 6)
    else:
        raise ValueError("LTE sends PSS and SSS in subframes 0 and 5 only, not %s" % subframe)
    return prb_range_pattern((lte_dc - 36) // 12, (lte_dc + 36) // 12, symbols)


def ssb_pattern(first_prb, first_symbol, subcarrier_offset=0):
    """PRB and symbol pattern of an SS/PBCH block (38.211 section 7.4.3.1).

    The block's 240 subcarriers start at subcarrier subcarrier_offset (k_SSB) of carrier PRB
    first_prb, so they cover 20 PRBs, or 21 with a nonzero offset, over 4 symbols.
    """
    check_range("subcarrier_offset", subcarrier_offset, 0, 11)
    count = 20 if subcarrier_offset == 0 else 21
    check_range("first_prb", first_prb, 0, MAX_PRB - count)
    check_range("first_symbol", first_symbol, 0, SYMBOLS - 4)
    return PrbPattern(bitmap(range(first_prb, first_prb + count)),
                      bitmap(range(first_symbol, first_symbol + 4)))
