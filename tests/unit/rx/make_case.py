#!/usr/bin/env python3
"""rx_link unit case generator"""

import argparse
import random
import zlib

# 5b/6b and 3b/4b code groups, IEEE 802.3 clause 36, as (RD-, RD+) strings written abcdei / fghj
SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
FOUR = [("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
        ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001")]
ALT7 = ("0111", "1000")
K28_FOUR = [("0100", "1011"), ("1001", "0110"), ("0101", "1010"), ("0011", "1100"),
            ("0010", "1101"), ("1010", "0101"), ("0110", "1001"), ("1000", "0111")]

K28_5, K27_7, K29_7 = 0xBC, 0xFB, 0xFD

# Largest data symbol of a slot with data, nPRB x 12 x Nl x Qm
MAX_SYMBOL_BITS = 40704


def disparity(bits):
    return bits.count("1") - bits.count("0")


def encode(byte, k, rd):
    """Return (code group string a..j, new rd); rd is 0 for negative."""
    x, y = byte & 31, byte >> 5
    if k and x == 28:
        six = "001111" if rd == 0 else "110000"
        four = K28_FOUR[y][rd]
        return six + four, rd ^ 1 if disparity(four) == 0 else rd
    six = SIX[x][rd]
    mid = rd
    if disparity(six) != 0:
        mid ^= 1
    if y == 7 and (k or (mid == 0 and x in (17, 18, 20)) or (mid == 1 and x in (11, 13, 14))):
        four = ALT7[mid]
    else:
        four = FOUR[y][mid]
    out = mid
    if disparity(four) != 0:
        out ^= 1
    return six + four, out


def self_check():
    # spot values and the run-length limit of the code
    assert encode(K28_5, True, 0)[0] == "0011111010"
    assert encode(K28_5, True, 1)[0] == "1100000101"
    assert encode(0xB5, False, 0)[0] == "1010101010"
    assert encode(K27_7, True, 0)[0] == "1101101000"
    stream, rd = "", 0
    rng = random.Random(1)
    for _ in range(5000):
        group, rd = encode(rng.randrange(256), False, rd)
        stream += group
    assert "111111" not in stream and "000000" not in stream


def crc_column(columns):
    data = b"".join(c.to_bytes(8, "little") for c in columns)
    return zlib.crc32(data)


class Code:
    """Codeblock sizes of one slot, as 38.212 section 5.3.2 derives them."""

    def __init__(self, bg, zc, kp, ncb):
        self.bg, self.zc, self.kp, self.ncb = bg, zc, kp, ncb
        k = (22 if bg == 1 else 10) * zc
        self.fs, self.f = kp - 2 * zc, k - kp

    @staticmethod
    def random(rng):
        while True:
            bg = rng.choice((1, 2))
            zc = rng.choice((2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 26))
            k, n = (22 if bg == 1 else 10) * zc, (66 if bg == 1 else 50) * zc
            kp = rng.randrange(2 * zc, k + 1)
            low = max(k - 2 * zc, k - kp + 64)
            if low <= n:
                return Code(bg, zc, kp, rng.randrange(low, n + 1))


def descriptor_payload(c_count, code, qm=6):
    p = bytearray(32)
    p[0:14] = (0x3FF).to_bytes(14, "little")
    p[14], p[15] = 2, 12
    p[16:18] = (1 << 2).to_bytes(2, "little")
    p[18], p[19], p[20], p[21] = 0, qm, 2, code.bg
    p[22:24] = code.zc.to_bytes(2, "little")
    p[24:26] = code.kp.to_bytes(2, "little")
    p[26:28] = code.ncb.to_bytes(2, "little")
    p[28], p[29] = 1, c_count
    return bytes(p)


def header(kind, carrier, frame, slot, index, length):
    return kind | carrier << 8 | frame << 16 | slot << 32 | index << 40 | length << 48


def frame_columns(head, payload_columns, bad_crc=False, burst=False):
    body = [head] + payload_columns
    crc = crc_column(body)
    if bad_crc:
        crc ^= 1
    return (body + [crc], burst)


def codeblock_bits(rng, code):
    d = [rng.randrange(2) for _ in range(code.ncb)]
    for k in range(code.fs, code.fs + code.f):
        d[k] = 0
    return d


def bits_to_columns(bits):
    columns = []
    for c in range((len(bits) + 63) // 64):
        v = 0
        for b, bit in enumerate(bits[64 * c:64 * c + 64]):
            v |= bit << b
        columns.append(v)
    return columns


def stored_words(d, code):
    compact = d[:code.fs] + d[code.fs + code.f:]
    compact = compact + compact[:32]
    compact += [0] * (-len(compact) % 32)
    return [sum(bit << b for b, bit in enumerate(compact[32 * w:32 * w + 32]))
            for w in range(len(compact) // 32)]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--out", required=True)
    ap.add_argument("--seed", type=int, default=7)
    ap.add_argument("--overflow", action="store_true",
                    help="fill the ring past its size instead of the normal case")
    ap.add_argument("--tight", action="store_true",
                    help="put exactly two idle columns between frames, the sender's minimum")
    ap.add_argument("--code", help="bg,zc,kp,ncb for every descriptor instead of random sizes")
    ap.add_argument("--break-expect", action="store_true",
                    help="flip one expected store bit so the testbench must fail")
    args = ap.parse_args()
    self_check()
    rng = random.Random(args.seed)

    frames = []          # (carrier, columns)
    beats = {0: [], 1: []}
    store = {0: {}, 1: {}}

    def tag(frame, slot):
        return frame | slot << 10

    codes = {}

    def add_descriptor(carrier, frame, slot, count, qm=6, patch=(), bad=None):
        if args.code:
            code = Code(*(int(v) for v in args.code.split(",")))
        else:
            code = Code.random(rng) if args.seed != 7 else Code(2, 8, 60, 400)
        codes[carrier, frame, slot] = code
        p = bytearray(descriptor_payload(count, code, qm))
        for index, value in patch:
            p[index] = value
        cols = [int.from_bytes(p[8 * i:8 * i + 8], "little") for i in range(4)]
        frames.append(frame_columns(header(1, carrier, frame, slot, 0, 4), cols))
        if bad is None:
            prbs = bin(int.from_bytes(p[0:14], "little") & ((1 << 106) - 1)).count("1")
            bad = p[19] not in (2, 4, 6, 8, 10) or \
                (p[29] > 0 and prbs * 12 * p[20] * p[19] > MAX_SYMBOL_BITS)
        beats[carrier].append(0x1 << 32 | bad << 14 | tag(frame, slot))
        for i in range(8):
            beats[carrier].append(0x2 << 32 | int.from_bytes(p[4 * i:4 * i + 4], "little"))

    base = {0: 0, 1: 0}
    dropped = {0: 0, 1: 0}

    def add_codeblock(carrier, frame, slot, index, commit, bad_crc=False, burst=False, source=None):
        code = codes[carrier, frame, slot]
        # A frame that arrives intact and is not stored counts as dropped.
        if not commit and not bad_crc and not burst:
            dropped[carrier] += 1
        d = codeblock_bits(source or rng, code)
        cols = bits_to_columns(d)
        frames.append(frame_columns(header(2, carrier, frame, slot, index, len(cols)), cols,
                                    bad_crc, burst))
        if commit:
            words = stored_words(d, code)
            for w, value in enumerate(words):
                store[carrier][base[carrier] + w] = value
            beats[carrier].append(0x3 << 32 | index << 14 | tag(frame, slot))
            beats[carrier].append(0x4 << 32 | (code.ncb - code.f) << 13 | base[carrier])
            base[carrier] += len(words)

    def error(carrier, frame, slot, cause):
        beats[carrier].append(0x5 << 32 | cause << 16 | tag(frame, slot))

    quiet_after = -1
    fixed_gap = {}
    if args.overflow:
        # twelve codeblocks of the largest size into a ring that takes ten, with nothing released
        args.code = "1,384,8448,25344"
        add_descriptor(0, 7, 0, 12)
        for index in range(12):
            add_codeblock(0, 7, 0, index, index < 10)
        error(0, 7, 0, 3)
    else:
        add_descriptor(0, 5, 3, 3)
        add_descriptor(1, 5, 3, 2)
        add_codeblock(0, 5, 3, 0, True)
        add_codeblock(1, 5, 3, 1, False)
        error(1, 5, 3, 4)
        add_codeblock(0, 5, 3, 1, True)
        add_codeblock(1, 5, 3, 0, False)
        add_codeblock(0, 5, 3, 2, False, bad_crc=True)
        error(0, 5, 3, 1)
        add_descriptor(0, 5, 4, 2)
        add_descriptor(1, 5, 4, 1, qm=5)
        add_codeblock(1, 5, 4, 0, False)
        add_codeblock(0, 5, 4, 0, True)
        error(0, 5, 4, 4)
        add_descriptor(0, 5, 5, 0)

        # a quiet stretch in which the testbench resets the crossing of carrier 1
        quiet_after = len(frames) - 1

        # one broken field per descriptor, then a good one (bg2 Zc 8 K' 60 Ncb 400 underneath)
        base_fields = ((21, 2), (22, 8), (23, 0), (24, 60), (25, 0), (26, 144), (27, 1))
        broken = [((14, 14),), ((15, 0),), ((14, 7), (15, 8)), ((20, 5),), ((21, 3),),
                  ((22, 0x81), (23, 1)), ((24, 15),), ((26, 0x91), (27, 1)), ((26, 83), (27, 0)),
                  ((13, 0x04),), ((28, 4),), ((29, 65),), ((31, 0x10),), ((17, 0x40),), ((18, 0x04),)]
        for n, patch in enumerate(broken):
            add_descriptor(1, 9, n % 10, 0, patch=base_fields + patch, bad=True)
        add_descriptor(1, 9, 5, 0, patch=base_fields + ((30, 0xFF), (31, 0x0F)), bad=False)

        # 1024QAM around the symbol limit: 4 layers over 84 PRBs, 85 PRBs spread to the last
        # bitmap bit, 106 PRBs with C = 0, and 3 layers over 106 PRBs
        # These frames draw from their own generator and have fixed gaps, so the random lane
        # phases and the frames before them stay as they were.
        def prb_patch(prbs):
            bitmap = sum(1 << b for b in prbs)
            return tuple(enumerate(bitmap.to_bytes(14, "little"))) + ((20, 4),)

        limit_rng = random.Random(args.seed + 1)
        limit_first = len(frames)
        add_descriptor(1, 9, 6, 1, qm=10, patch=prb_patch(range(84)))
        add_codeblock(1, 9, 6, 0, True, source=limit_rng)
        spread = list(range(0, 106, 2)) + list(range(1, 63, 2)) + [105]
        add_descriptor(1, 9, 7, 1, qm=10, patch=prb_patch(spread))
        add_descriptor(1, 9, 8, 0, qm=10, patch=prb_patch(range(106)))
        add_descriptor(1, 9, 9, 1, qm=10, patch=prb_patch(range(106)) + ((20, 3),))
        add_codeblock(1, 9, 9, 0, True, source=limit_rng)
        fixed_gap.update({n: 3 for n in range(limit_first, len(frames))})

        # invalid code groups on lane 2 inside a codeblock drop the lane lock; the slot is lost
        # and the next slot is received after the lanes realign
        add_descriptor(0, 6, 0, 2)
        add_codeblock(0, 6, 0, 0, True)
        add_codeblock(0, 6, 0, 1, False, burst=True)
        error(0, 6, 0, 2)

        # the alignment loss that follows reaches both carriers with no slot open
        error(0, 0x3FF, 0xF, 2)
        error(1, 0x3FF, 0xF, 2)
        add_descriptor(0, 6, 1, 1)
        add_codeblock(0, 6, 1, 0, True)

        # codeblocks of a slot other than the last descriptor's, both sides of it
        codes[0, 6, 0] = codes[0, 6, 2] = codes[0, 6, 1]
        add_codeblock(0, 6, 0, 1, False)
        add_codeblock(0, 6, 2, 0, False)

    # column stream: idles to lock, frames with idle gaps
    IDLE = [(K28_5, True)] * 8
    stream = [IDLE] * 60
    noisy = set()
    for n, (cols, burst) in enumerate(frames):
        if burst:
            noisy.update(range(len(stream) + 2, len(stream) + 10))
        stream.append([(K27_7, True)] * 8)
        for v in cols:
            stream.append([((v >> (8 * i)) & 0xFF, False) for i in range(8)])
        stream.append([(K29_7, True)] * 8)
        if n == quiet_after:
            quiet = len(stream) * 10 // 4
            stream += [IDLE] * 40
        if burst:
            stream += [IDLE] * 30
        elif args.tight:
            stream += [IDLE] * 2
        else:
            stream += [IDLE] * (fixed_gap[n] if n in fixed_gap else rng.randrange(2, 5))
    stream += [IDLE] * 40

    # serialize each lane with its own delay of 0 to 4 bits
    lanes = []
    delays = [rng.randrange(5) for _ in range(8)]
    phase = rng.randrange(10)
    for i in range(8):
        rd, bits = 0, []
        for n, column in enumerate(stream):
            group, rd = encode(column[i][0], column[i][1], rd)
            if i == 2 and n in noisy:
                group = "0000000000"
            bits += [int(b) for b in group]
        lanes.append([rng.randrange(2) for _ in range(phase + delays[i])] + bits)
    cycles = min(len(l) for l in lanes) // 4

    with open(f"{args.out}/lanes.hex", "w") as f:
        for t in range(cycles):
            word = 0
            for i in range(8):
                for k in range(4):
                    word |= lanes[i][4 * t + k] << (4 * i + k)
            f.write(f"{word:08x}\n")
    # The lanes hold still after the stream, so the link loses alignment with no slot open.
    for c in (0, 1):
        error(c, 0x3FF, 0xF, 2)

    for c in (0, 1):
        with open(f"{args.out}/beats{c}.hex", "w") as f:
            f.writelines(f"{b:09x}\n" for b in beats[c])
        items = sorted(store[c].items())
        if args.break_expect and c == 0:
            items[3] = (items[3][0], items[3][1] ^ 0x100)
        with open(f"{args.out}/store{c}.hex", "w") as f:
            f.writelines(f"{a:04x} {v:08x}\n" for a, v in items)
    with open(f"{args.out}/status.txt", "w") as f:
        window = f"{quiet + 30} {quiet + 60}" if quiet_after >= 0 else "-1 -1"
        f.write(f"{1 if noisy else 0}\n{window}\n{1 if args.overflow else 0}\n")
        f.write(f"{dropped[0]} {dropped[1]}\n")
    sizes = ", ".join(sorted({f"Ncb {c.ncb} F {c.f} at {c.fs}" for c in codes.values()}))
    print(f"codes: {sizes}")
    print(f"case: {len(frames)} frames, {cycles} cycles, lane delays {delays}, phase {phase}")
    print(f"dropped codeblocks: {dropped[0]} and {dropped[1]}")


if __name__ == "__main__":
    main()
