#!/usr/bin/env python3
"""RE mask unit vectors: random symbols, CRS and DMRS settings, pattern banks and selections.

The expected masks follow the RE availability rule of the interface specification. DMRS and CRS
come from the reference model, and the reserved-resource rule is written out below.
"""

import argparse
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from fallow_model import remap  # noqa: E402

PRBS, SUBCARRIERS, SYMBOLS = 106, 12, 14
PRB_PATTERNS, RE_PATTERNS = 4, 8
STEP_EVERY, STEP_EVEN, STEP_ODD = 0, 1, 2


def random_bits(rng, width, density):
    return sum(1 << i for i in range(width) if rng.random() < density)


def draw_prb_pattern(rng):
    return {"prb": random_bits(rng, PRBS, rng.choice([0.03, 0.2, 0.6, 1.0])),
            "symbols": random_bits(rng, SYMBOLS, rng.choice([0.3, 0.7, 1.0]))}


def draw_re_pattern(rng):
    shape = rng.random()
    if shape < 0.15:
        first, count = rng.randrange(128), rng.randrange(128)
    elif shape < 0.3:
        first, count = rng.choice([(0, 0), (0, 1), (105, 1), (105, 22), (106, 5), (0, 127),
                                   (104, 2), (1, 0)])
    else:
        first = rng.randrange(106)
        count = rng.randint(1, 106 - first)
    return {"first": first, "count": count, "step": rng.randrange(4),
            "subcarriers": random_bits(rng, SUBCARRIERS, rng.choice([0.1, 0.3, 0.7])),
            "symbols": random_bits(rng, SYMBOLS, rng.choice([0.3, 0.7, 1.0]))}


def draw_bank(rng):
    return {"prb": [draw_prb_pattern(rng) for _ in range(PRB_PATTERNS)],
            "re": [draw_re_pattern(rng) for _ in range(RE_PATTERNS)]}


# Pack a bank as pattern_bank_t: PRB patterns above RE patterns, highest index first
def pack_bank(bank):
    word = 0
    for pattern in reversed(bank["prb"]):
        word = word << 120 | pattern["prb"] << 14 | pattern["symbols"]
    for pattern in reversed(bank["re"]):
        word = (word << 42 | pattern["first"] << 35 | pattern["count"] << 28 |
                pattern["step"] << 26 | pattern["subcarriers"] << 14 | pattern["symbols"])
    return word


def on_step(step, prb):
    return step == STEP_EVERY or (step == STEP_EVEN and prb % 2 == 0) or \
        (step == STEP_ODD and prb % 2 == 1)


def reserved(prb, sc, symbol, bank, reserve):
    """An RE is reserved by a selected PRB pattern or a selected RE pattern."""
    for p, pattern in enumerate(bank["prb"]):
        if reserve >> p & 1 and pattern["prb"] >> prb & 1 and pattern["symbols"] >> symbol & 1:
            return True
    for r, pattern in enumerate(bank["re"]):
        if not reserve >> (PRB_PATTERNS + r) & 1:
            continue
        in_range = pattern["first"] <= prb < pattern["first"] + pattern["count"]
        if in_range and on_step(pattern["step"], prb) and pattern["subcarriers"] >> sc & 1 and \
                pattern["symbols"] >> symbol & 1:
            return True
    return False


def expected_masks(case, banks):
    desc = SimpleNamespace(dmrs={l for l in range(SYMBOLS) if case["dmrs"] >> l & 1},
                           cdm2=case["cdm2"], mbsfn=case["mbsfn"])
    crs = SimpleNamespace(ports=case["crs_ports"], vshift=case["vshift"],
                          lte_rbs=case["lte_rbs"], lte_dc=case["lte_dc"])
    symbol, bank = case["symbol"], banks[case["bank"]]
    word = 0
    for prb in range(PRBS):
        if not case["prb"] >> prb & 1:
            continue
        for sc in range(SUBCARRIERS):
            free = not remap.is_dmrs(sc, symbol, desc) and \
                not remap.is_crs(12 * prb + sc, symbol, crs, desc.mbsfn) and \
                not reserved(prb, sc, symbol, bank, case["reserve"])
            word |= int(free) << (12 * prb + sc)
    return word


def draw_case(rng):
    case = {
        "prb": random_bits(rng, PRBS, rng.choice([0.1, 0.5, 1.0])),
        "dmrs": random_bits(rng, SYMBOLS, 0.3),
        "cdm2": rng.randint(0, 1),
        "mbsfn": rng.randint(0, 1),
        "crs_ports": rng.choice([0, 1, 2, 4]),
        "vshift": rng.randrange(6),
        "lte_rbs": rng.choice([6, 15, 25, 50, 75, 100]),
        "lte_dc": rng.randint(0, 1300),
        "reserve": rng.choice([0, 0xFFF, random_bits(rng, 12, 0.3), random_bits(rng, 12, 0.6)]),
        "bank": rng.randint(0, 1),
        "symbol": rng.randrange(SYMBOLS),
        "stall": rng.randrange(3),
        "decoy": int(rng.random() < 0.3),
        "decoy_cycles": rng.choice([0, 1, 2, 3, rng.randrange(256)]),
    }
    case["dc_mod6"] = case["lte_dc"] % 6
    return case


# Pack the fields in the order the testbench slices them
FIELDS = [("prb", 106), ("dmrs", 14), ("cdm2", 1), ("mbsfn", 1), ("crs_ports", 3), ("vshift", 3),
          ("lte_rbs", 7), ("lte_dc", 12), ("reserve", 12), ("bank", 1), ("symbol", 4),
          ("dc_mod6", 3), ("stall", 2), ("decoy", 1), ("decoy_cycles", 8)]


def pack_fields(case):
    word, shift = 0, 0
    for name, width in FIELDS:
        assert 0 <= case[name] < 1 << width, name
        word |= case[name] << shift
        shift += width
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=400)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    fields, patterns, masks = [], [], []
    reserved_total = 0
    for _ in range(args.cases):
        case = draw_case(rng)
        banks = [draw_bank(rng), draw_bank(rng)]
        fields.append(pack_fields(case))
        patterns.append(pack_bank(banks[1]) << 816 | pack_bank(banks[0]))
        masks.append(expected_masks(case, banks))
        plain = dict(case, reserve=0)
        reserved_total += bin(expected_masks(plain, banks)).count("1") - bin(masks[-1]).count("1")

    (args.out / "fields.hex").write_text("".join(f"{w:048x}\n" for w in fields))
    (args.out / "patterns.hex").write_text("".join(f"{w:0408x}\n" for w in patterns))
    (args.out / "masks.hex").write_text("".join(f"{w:0318x}\n" for w in masks))
    (args.out / "cases.txt").write_text(f"{args.cases}\n")
    print(f"wrote {args.cases} cases, seed {args.seed}, {reserved_total} REs reserved beyond "
          f"DMRS and CRS")


if __name__ == "__main__":
    main()
