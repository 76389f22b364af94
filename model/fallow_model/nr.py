"""Slot descriptor and NR numerology"""

from dataclasses import dataclass, field

SYMBOLS = 14
MAX_PRB = 106
MAX_SYMBOL_BITS = 40_704
SLOT_CYCLES = 90_000
CORE_HZ = 90_000_000
R0_DEFAULT = 7650

# Symbol k starts floor(samples * 375 / 128) core cycles into the slot, with
# 2,208 samples at 30.72 MHz for symbols 0 and 7 and 2,192 for the rest.
SYMBOL_START = [0, 6468, 12890, 19312, 25734, 32156, 38578,
                45000, 51468, 57890, 64312, 70734, 77156, 83578]

# Output trailer status bits
EMPTY = 0x01
INPUT_ERROR = 0x02
BAD_DESCRIPTOR = 0x04
LATE = 0x08
ABORTED = 0x10
CUT = 0x20


def symbol_starts():
    samples, starts = 0, []
    for k in range(SYMBOLS):
        starts.append(samples * 375 // 128)
        samples += 2208 if k in (0, 7) else 2192
    return starts


@dataclass
class CrsConfig:
    ports: int = 0
    vshift: int = 0
    lte_rbs: int = 0
    lte_dc: int = 0

    def register(self):
        return (self.ports & 7) | (self.vshift & 7) << 4 | (self.lte_rbs & 0x7F) << 8 \
            | (self.lte_dc & 0xFFF) << 16


@dataclass
class Descriptor:
    frame: int = 0
    slot: int = 0
    prb: frozenset = field(default_factory=frozenset)
    s: int = 0
    l: int = 14
    dmrs: frozenset = field(default_factory=frozenset)
    cdm2: bool = False
    mbsfn: bool = False
    qm: int = 2
    layers: int = 1
    bg: int = 1
    zc: int = 2
    kp: int = 44
    ncb: int = 132
    rv: int = 0
    c: int = 1
    reserve: int = 0

    @property
    def k(self):
        return (22 if self.bg == 1 else 10) * self.zc

    @property
    def n(self):
        return (66 if self.bg == 1 else 50) * self.zc

    @property
    def fillers(self):
        return self.k - self.kp

    @property
    def filler_start(self):
        return self.kp - 2 * self.zc

    @property
    def ncbp(self):
        return self.ncb - self.fillers

    def problems(self):
        """Return the rx validation failures (an empty list for a good descriptor)."""
        found = []
        if any(p < 0 or p >= MAX_PRB for p in self.prb):
            found.append("prb")
        if self.qm not in (2, 4, 6, 8, 10):
            found.append("qm")
        elif self.c > 0 and len(self.prb) * 12 * self.layers * self.qm > MAX_SYMBOL_BITS:
            found.append("symbol_bits")
        if not 1 <= self.layers <= 4:
            found.append("layers")
        if not (0 <= self.s <= 13 and 1 <= self.l and self.s + self.l <= 14):
            found.append("symbols")
        if any(d < 0 or d > 13 for d in self.dmrs):
            found.append("dmrs")
        if not 0 <= self.rv <= 3:
            found.append("rv")
        if not 0 <= self.c <= 64:
            found.append("c")
        if not 0 <= self.reserve <= 0xFFF:
            found.append("reserve")
        if self.bg not in (1, 2):
            found.append("bg")
            return found
        if not 2 <= self.zc <= 384:
            found.append("zc")
        if not 2 * self.zc <= self.kp <= self.k:
            found.append("kp")
        if not self.filler_start + self.fillers <= self.ncb <= self.n:
            found.append("ncb")
        if self.ncbp < 64:
            found.append("ncbp")
        return found
