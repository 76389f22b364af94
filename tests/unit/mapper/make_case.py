#!/usr/bin/env python3
"""Carrier core unit case: two slots of codeblocks and their expected symbol frames.

Without a seed the case is the fixed one below. With a seed every slot and CRS field is
drawn at random within the envelope. --first and --second set Qm and the layer count of each slot.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "mask"))
from make_vectors import draw_bank, pack_bank  # noqa: E402

CARRIER = 1
FRAME, SLOT = 517, 3
PRBS = [1, 2, 5]
S, L = 0, 4
DMRS = 1 << 2
CDM2, MBSFN = 0, 0
QM, LAYERS = 6, 2
BG, ZC, KP, NCB, RV = 2, 8, 70, 200, 3
BASES = [100, 8188, 3]
CRS_PORTS, VSHIFT, LTE_RBS, LTE_DC = 4, 4, 6, 30
QM_B, LAYERS_B = QM, LAYERS

# Pattern selection, the bank current at the bind and both banks' patterns. The testbench fills
# both banks before the first slot, and the fixed case selects none of their patterns.
RESERVE, BANK = 0, 0
BANKS = None

# A slot with data carries at most nPRB x 12 x Nl x Qm = 40,704 bits in a symbol.
MAX_SYMBOL_BITS = 40704


def fits(qm, layers):
    return len(PRBS) * 12 * layers * qm <= MAX_SYMBOL_BITS


def draw_coding(rng):
    while True:
        qm, layers = rng.choice([2, 4, 6, 8, 10]), rng.randint(1, 4)
        if fits(qm, layers):
            return qm, layers


def reserved(prb, sc, sym):
    bank = BANKS[BANK]
    for p, pattern in enumerate(bank["prb"]):
        if RESERVE >> p & 1 and pattern["prb"] >> prb & 1 and pattern["symbols"] >> sym & 1:
            return True
    for r, pattern in enumerate(bank["re"]):
        step = pattern["step"]
        on_step = step == 0 or (step == 1 and prb % 2 == 0) or (step == 2 and prb % 2 == 1)
        in_range = pattern["first"] <= prb < pattern["first"] + pattern["count"]
        if RESERVE >> (4 + r) & 1 and in_range and on_step and pattern["subcarriers"] >> sc & 1 \
                and pattern["symbols"] >> sym & 1:
            return True
    return False


def allowed(n, sym):
    prb, sc = divmod(n, 12)
    if prb not in PRBS or not S <= sym < S + L:
        return False
    if DMRS >> sym & 1 and (CDM2 or sc % 2 == 0):
        return False
    if RESERVE and reserved(prb, sc, sym):
        return False
    if CRS_PORTS == 0:
        return True
    if MBSFN:
        crs_symbols = {0, 1} if CRS_PORTS == 4 else {0}
    else:
        crs_symbols = {0, 1, 4, 7, 8, 11} if CRS_PORTS == 4 else {0, 4, 7, 11}
    if sym not in crs_symbols or n == LTE_DC:
        return True
    base = LTE_DC - 6 * LTE_RBS
    k = n - base if n < LTE_DC else n - base - 1
    if not 0 <= k < 12 * LTE_RBS:
        return True
    if CRS_PORTS == 1:
        hit = k % 6 == (VSHIFT if sym in (0, 7) else (VSHIFT + 3) % 6)
    else:
        hit = k % 3 == VSHIFT % 3
    return not hit


def randomize(rng):
    global PRBS, S, L, DMRS, CDM2, MBSFN, QM, LAYERS, QM_B, LAYERS_B, BG, ZC, KP, NCB, RV
    global CRS_PORTS, VSHIFT, LTE_RBS, LTE_DC
    PRBS = sorted(rng.sample(range(106), rng.choice([1, 2, 5, 11, 24, 106])))
    S = rng.randint(0, 9)
    L = rng.randint(1, min(5, 14 - S))
    DMRS = sum(1 << l for l in range(S, S + L) if rng.random() < 0.3)
    CDM2, MBSFN = rng.randint(0, 1), rng.randint(0, 1)
    QM, LAYERS = draw_coding(rng)
    QM_B, LAYERS_B = draw_coding(rng) if rng.random() < 0.5 else (QM, LAYERS)
    BG, ZC = rng.choice([1, 2]), rng.choice([4, 6, 8, 10, 12, 16])
    k, n = (10 * ZC, 50 * ZC) if BG == 2 else (22 * ZC, 66 * ZC)
    KP = rng.randint(2 * ZC, k)
    NCB = rng.randint(max(KP - 2 * ZC + k - KP, k - KP + 64), n)
    RV = rng.randint(0, 3)
    CRS_PORTS, VSHIFT = rng.choice([0, 1, 2, 4]), rng.randint(0, 5)
    LTE_RBS, LTE_DC = rng.choice([6, 15, 25, 50, 75, 100]), rng.randint(0, 1300)


def main(out, seed, first, second):
    global QM, LAYERS, QM_B, LAYERS_B, RESERVE, BANK, BANKS
    rng = random.Random(5 if seed is None else seed)
    if first:
        QM, LAYERS = first
        QM_B, LAYERS_B = first
    if second:
        QM_B, LAYERS_B = second
    out.mkdir(parents=True, exist_ok=True)
    while True:
        if seed is not None:
            randomize(rng)
        positions = [12 * p + sc for p in PRBS for sc in range(12)]
        q = sum(allowed(n, l) for l in range(S, S + L) for n in positions)
        if q > 0:
            break
    bases = BASES

    # Draw the selection and the banks from their own generator, so every seed keeps its earlier
    # slot fields, and aim a selected PRB pattern at the allocation. Redraw the banks while they
    # leave no RE.
    pick = random.Random(-1 if seed is None else -1 - seed)
    if seed is not None:
        RESERVE = pick.choice([0, 1 << pick.randrange(12), pick.randrange(4096)])
        BANK = pick.randint(0, 1)
    for _ in range(100):
        BANKS = [draw_bank(pick), draw_bank(pick)]
        chosen = [p for p in range(4) if RESERVE >> p & 1] or [pick.randrange(4)]
        aimed = BANKS[BANK]["prb"][pick.choice(chosen)]
        aimed["prb"] |= 1 << pick.choice(PRBS)
        aimed["symbols"] |= 1 << pick.randrange(S, S + L)
        q_patterns = sum(allowed(n, l) for l in range(S, S + L) for n in positions)
        if q_patterns > 0:
            break
    assert q_patterns > 0, "every RE of the case is reserved"
    reserved_count, q = q - q_patterns, q_patterns
    if seed is not None:
        bases, base = [], rng.randrange(8192)
        for _ in range(rng.randint(1, min(6, q))):
            bases.append(base)
            base = (base + 40 + rng.randrange(200)) % 8192
    c = len(bases)
    print(f"case: PRBs {PRBS}, symbols {S}..{S + L - 1}, DMRS {DMRS:04x} cdm2 {CDM2}, MBSFN {MBSFN}")
    print(f"      Qm {QM}, {LAYERS} layers, then Qm {QM_B}, {LAYERS_B} layers, bg {BG}, Zc {ZC}, "
          f"K' {KP}, Ncb {NCB}, rv {RV}, C {c}")
    assert fits(QM, LAYERS) and fits(QM_B, LAYERS_B)
    for qm, layers in {(QM, LAYERS), (QM_B, LAYERS_B)}:
        width = qm * layers
        span = max((p * width + width - 1) // 32 - p * width // 32 + 1 for p in range(32))
        print(f"      {width}-bit positions span up to {span} data words")
    print(f"      CRS ports {CRS_PORTS}, vshift {VSHIFT}, LTE RBs {LTE_RBS}, DC {LTE_DC}")
    print(f"      patterns selected {RESERVE:03x}, bank {BANK}, {reserved_count} REs reserved")
    k, nbuf = (10 * ZC, 50 * ZC) if BG == 2 else (22 * ZC, 66 * ZC)
    fillers = k - KP
    fs = KP - 2 * ZC
    ncbp = NCB - fillers
    rv_factor = {1: [0, 17, 33, 56], 2: [0, 13, 25, 43]}[BG][RV]
    k0 = (rv_factor * NCB // nbuf) * ZC
    k0p = k0 if k0 <= fs else fs if k0 < fs + fillers else k0 - fillers
    print(f"Q {q}, G {q * LAYERS * QM}, k0 {k0}, k0' {k0p}, Ncb' {ncbp}")

    store = [0] * 8192
    frames_a, beats_a = build_slot(SLOT, bases, q, k0p, ncbp, positions, store, rng, QM, LAYERS)
    frames_b, beats_b = build_slot(SLOT + 1, [(b + 4096) % 8192 for b in bases], q, k0p, ncbp,
                                   positions, store, rng, QM_B, LAYERS_B)

    # a CRC error reported after the first codeblock aborts the slot
    abort_beats = beats_a[:11] + [5 << 32 | FRAME | SLOT << 10 | 1 << 16]

    beats = beats_a + beats_b
    flat = [w for fr in frames_a + frames_b for w in fr]
    fill = [(32 * b + w, word) for b in (BANK, 1 - BANK)
            for w, word in enumerate(pack_bank(BANKS[b]))]
    (out / "fill.hex").write_text("".join(f"{a:02x}{d:08x}\n" for a, d in fill))
    (out / "store.hex").write_text("".join(f"{w:08x}\n" for w in store))
    (out / "beats_abort.hex").write_text("".join(f"{b:09x}\n" for b in abort_beats))
    (out / "beats.hex").write_text("".join(f"{b:09x}\n" for b in beats))
    (out / "expect.hex").write_text("".join(f"{w:08x}\n" for w in flat))
    (out / "case.txt").write_text(
        f"{len(beats)} {len(beats_a)} {len(abort_beats)} {sum(map(len, frames_a))} {len(frames_a)} {c}\n"
        f"{max(1500, len(positions) * max(LAYERS, LAYERS_B) + 600)}\n"
        f"{CRS_PORTS << 22 | VSHIFT << 19 | LTE_RBS << 12 | LTE_DC:07x}\n"
        f"{FRAME} {SLOT} {S} {L}\n"
        f"{len(flat)}\n"
        f"{RESERVE:03x} {BANK}\n")
    print(f"wrote two slots of {len(beats_a)} beats, {len(frames_a)} frames, "
          f"{sum(map(len, frames_a))} and {sum(map(len, frames_b))} words to {out}")


def build_slot(slot, bases, q, k0p, ncbp, positions, store, rng, qm, layers):
    c = len(bases)

    # select and interleave each codeblock
    stream = []
    for r, base in enumerate(bases):
        d = [rng.randint(0, 1) for _ in range(ncbp)]
        bits = d + d[:32]
        bits += [0] * (-len(bits) % 32)
        for w in range(len(bits) // 32):
            store[(base + w) % 8192] = sum(b << i for i, b in enumerate(bits[32 * w:32 * w + 32]))
        share = q // c if r <= c - q % c - 1 else -(-q // c)
        e = share * layers * qm
        sel = [d[(k0p + i) % ncbp] for i in range(e)]
        rows = e // qm
        f = [sel[i * rows + j] for j in range(rows) for i in range(qm)]
        stream += f
    groups = [stream[i:i + qm] for i in range(0, len(stream), qm)]

    # build the frames
    frames = []
    g = 0
    for sym in range(S, S + L):
        mask = [int(allowed(n, sym)) for n in positions]
        data = []
        for ok in mask:
            for _ in range(layers):
                data += groups[g] if ok else [0] * qm
                g += int(ok)
        words = lambda bits: [sum(b << i for i, b in enumerate(bits[j:j + 32]))
                              for j in range(0, len(bits), 32)]
        prb_bits = sum(1 << p for p in PRBS)
        npos = len(positions)
        mask_words, data_words = words(mask), words(data)
        header = [CARRIER | sym << 8 | slot << 16, FRAME | qm << 16 | layers << 24,
                  prb_bits & 0xFFFFFFFF, prb_bits >> 32 & 0xFFFFFFFF, prb_bits >> 64 & 0xFFFFFFFF,
                  prb_bits >> 96, npos | len(data_words) << 16]
        frames.append(header + mask_words + data_words + [0])
    assert g == len(groups)

    # write the event beats
    payload = bytearray(32)
    payload[0:14] = sum(1 << p for p in PRBS).to_bytes(14, "little")
    payload[14], payload[15] = S, L
    payload[16:18] = DMRS.to_bytes(2, "little")
    payload[18] = CDM2 | MBSFN << 1
    payload[19], payload[20], payload[21] = qm, layers, BG
    payload[22:24] = ZC.to_bytes(2, "little")
    payload[24:26] = KP.to_bytes(2, "little")
    payload[26:28] = NCB.to_bytes(2, "little")
    payload[28], payload[29] = RV, c
    payload[30:32] = RESERVE.to_bytes(2, "little")
    beats = [1 << 32 | FRAME | slot << 10]
    beats += [2 << 32 | int.from_bytes(payload[4 * i:4 * i + 4], "little") for i in range(8)]
    for r, base in enumerate(bases):
        beats += [3 << 32 | FRAME | slot << 10 | r << 14, 4 << 32 | base | ncbp << 13]
    return frames, beats


def coding(text):
    qm, layers = (int(v) for v in text.split(","))
    return qm, layers


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("seed", type=int, nargs="?")
    parser.add_argument("--first", type=coding, help="Qm,layers of both slots, or of the first")
    parser.add_argument("--second", type=coding, help="Qm,layers of the second slot")
    args = parser.parse_args()
    main(args.out, args.seed, args.first, args.second)
