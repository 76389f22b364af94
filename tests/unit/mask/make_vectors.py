#!/usr/bin/env python3
"""RE mask unit vectors"""

import argparse
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from fallow_model import remap  # noqa: E402

PRBS, SUBCARRIERS, SYMBOLS = 106, 12, 14
PRB_PATTERNS, RE_PATTERNS = 4, 8
PATTERNS = PRB_PATTERNS + RE_PATTERNS
STEP_EVERY, STEP_EVEN, STEP_ODD = 0, 1, 2
PRB_WORDS = 14
BANK_WORDS, BANK_SPAN = 29, 32
SYMBOL_WORD, RE_WORD = 14, 21
ALL_PRBS = (1 << PRBS) - 1


def random_bits(rng, width, density):
    return sum(1 << i for i in range(width) if rng.random() < density)


def prb_run(first, last):
    return ((1 << (last + 1)) - 1) ^ ((1 << first) - 1)


# Draw pattern definitions
def draw_prb_bitmap(rng):
    shape = rng.random()
    if shape < 0.4:
        return random_bits(rng, PRBS, rng.choice([0.03, 0.2, 0.6, 1.0]))
    if shape < 0.6:
        edges = [8 * w + d for w in range(PRB_WORDS) for d in (-1, 0, 1, 6, 7)]
        first, last = sorted(min(max(p, 0), PRBS - 1) for p in rng.sample(edges, 2))
        return prb_run(first, last)
    if shape < 0.75:
        start = rng.randrange(PRBS)
        return prb_run(start, min(start + 19, PRBS - 1))
    if shape < 0.85:
        prb = rng.choice([0, PRBS - 1, 8 * rng.randrange(PRB_WORDS),
                          min(8 * rng.randrange(PRB_WORDS) + 7, PRBS - 1)])
        return 1 << prb
    offsets = rng.choice([(0,), (7,), (0, 7), (3, 4)])
    return sum(1 << (8 * w + d) for w in range(PRB_WORDS) for d in offsets if 8 * w + d < PRBS)


def draw_prb_pattern(rng):
    return {"prb": draw_prb_bitmap(rng),
            "symbols": random_bits(rng, SYMBOLS, rng.choice([0.3, 0.7, 1.0]))}


def draw_re_pattern(rng):
    shape = rng.random()
    if shape < 0.15:
        first, count = rng.randrange(128), rng.randrange(128)
    elif shape < 0.3:
        first, count = rng.choice([(0, 0), (0, 1), (105, 1), (105, 22), (106, 5), (0, 127),
                                   (104, 2), (1, 0), (0, 106), (127, 127), (8, 8), (7, 1)])
    else:
        first = rng.randrange(106)
        count = rng.randint(1, 106 - first)
    return {"first": first, "count": count, "step": rng.randrange(4),
            "subcarriers": random_bits(rng, SUBCARRIERS, rng.choice([0.1, 0.3, 0.7, 1.0])),
            "symbols": random_bits(rng, SYMBOLS, rng.choice([0.3, 0.7, 1.0]))}


def draw_bank(rng):
    return {"prb": [draw_prb_pattern(rng) for _ in range(PRB_PATTERNS)],
            "re": [draw_re_pattern(rng) for _ in range(RE_PATTERNS)]}


# Pack a bank into its 29 memory words
def pack_bank(bank):
    words = [0] * BANK_WORDS
    for w in range(PRB_WORDS):
        for i in range(8):
            for p, pattern in enumerate(bank["prb"]):
                if 8 * w + i < PRBS and pattern["prb"] >> (8 * w + i) & 1:
                    words[w] |= 1 << (4 * i + p)
    for j in range(SYMBOLS // 2):
        for half, symbol in ((0, 2 * j), (16, 2 * j + 1)):
            for k, pattern in enumerate(bank["prb"] + bank["re"]):
                if pattern["symbols"] >> symbol & 1:
                    words[SYMBOL_WORD + j] |= 1 << (half + k)
    for r, pattern in enumerate(bank["re"]):
        words[RE_WORD + r] = (pattern["first"] | pattern["count"] << 8 | pattern["step"] << 16 |
                              pattern["subcarriers"] << 20)
    return words


# Reference rule for reserved REs
def on_step(step, prb):
    return step == STEP_EVERY or (step == STEP_EVEN and prb % 2 == 0) or \
        (step == STEP_ODD and prb % 2 == 1)


def covers(k, bank, prb, sc):
    """Pattern k (0-3 PRB patterns, 4-11 RE patterns) covers the RE in every symbol it names."""
    if k < PRB_PATTERNS:
        return bool(bank["prb"][k]["prb"] >> prb & 1)
    pattern = bank["re"][k - PRB_PATTERNS]
    in_range = pattern["first"] <= prb < pattern["first"] + pattern["count"]
    return in_range and on_step(pattern["step"], prb) and bool(pattern["subcarriers"] >> sc & 1)


def pattern_symbols(k, bank):
    return bank["prb"][k]["symbols"] if k < PRB_PATTERNS else \
        bank["re"][k - PRB_PATTERNS]["symbols"]


def footprints(bank):
    """Positions (bit 12 * prb + sc) that each pattern covers, before symbol gating."""
    return [sum(1 << (12 * prb + sc) for prb in range(PRBS) for sc in range(SUBCARRIERS)
                if covers(k, bank, prb, sc)) for k in range(PATTERNS)]


def free_positions(case):
    """Allocated positions that are neither DMRS nor CRS."""
    desc = SimpleNamespace(dmrs={l for l in range(SYMBOLS) if case["dmrs"] >> l & 1},
                           cdm2=case["cdm2"], mbsfn=case["mbsfn"])
    crs = SimpleNamespace(ports=case["crs_ports"], vshift=case["vshift"],
                          lte_rbs=case["lte_rbs"], lte_dc=case["lte_dc"])
    symbol, word = case["symbol"], 0
    for prb in range(PRBS):
        if not case["prb"] >> prb & 1:
            continue
        for sc in range(SUBCARRIERS):
            if not remap.is_dmrs(sc, symbol, desc) and \
                    not remap.is_crs(12 * prb + sc, symbol, crs, desc.mbsfn):
                word |= 1 << (12 * prb + sc)
    return word


def expected_masks(case, bank, prints):
    reserved = 0
    for k in range(PATTERNS):
        if case["reserve"] >> k & 1 and pattern_symbols(k, bank) >> case["symbol"] & 1:
            reserved |= prints[k]
    return free_positions(case) & ~reserved


# Track what the vectors reach
class Coverage:
    def __init__(self):
        self.hits = {}

    def add(self, name, condition=True):
        if condition:
            self.hits[name] = self.hits.get(name, 0) + 1

    def required(self):
        names = ["bank 0 reserves", "bank 1 reserves", "kept bank", "fill in reset",
                 "start two cycles after the fill", "decoy start", "decoy reset",
                 "fill during scan", "RE pattern at PRB 0", "RE pattern at PRB 105",
                 "RE pattern single PRB", "PRB pattern across allocation edge",
                 "RE pattern across allocation edge", "stall bursts"]
        for stalled in ("no stall", "stalls"):
            for w in range(PRB_WORDS):
                first, last = 8 * w, min(8 * w + 7, PRBS - 1)
                for prb in (first, last):
                    names += [f"PRB pattern starts at {prb}, {stalled}",
                              f"PRB pattern ends at {prb}, {stalled}"]
                names += [f"single PRB {first}, {stalled}", f"single PRB {last}, {stalled}"]
        for k in range(PATTERNS):
            names += [f"selection bit {k} reserves", f"selection bit {k} alone",
                      f"selection bit {k} gated by symbol"]
        for step in range(4):
            names.append(f"RE step {step} selected")
        names += [f"restart {cycles} cycles after a start" for cycles in range(1, 48)]
        return names

    def missing(self):
        return [name for name in self.required() if name not in self.hits]


def record(coverage, case, bank, prints, free):
    symbol, reserve = case["symbol"], case["reserve"]
    stalled = "stalls" if case["stall"] else "no stall"
    gated = [prints[k] if pattern_symbols(k, bank) >> symbol & 1 else 0 for k in range(PATTERNS)]
    selected = [k for k in range(PATTERNS) if reserve >> k & 1]
    alone = {}
    for k in selected:
        others = 0
        for other in selected:
            if other != k:
                others |= gated[other]
        visible = free & ~others
        alone[k] = visible & gated[k]
        coverage.add(f"selection bit {k} reserves", visible & gated[k] != 0)
        coverage.add(f"selection bit {k} alone", reserve == 1 << k and visible & gated[k] != 0)
        coverage.add(f"selection bit {k} gated by symbol",
                     gated[k] == 0 and visible & prints[k] != 0)
        if k >= PRB_PATTERNS:
            coverage.add(f"RE step {bank['re'][k - PRB_PATTERNS]['step']} selected")
    reserved = free & ~expected_masks(case, bank, prints)
    coverage.add(f"bank {case['bank']} reserves", reserved != 0)

    # PRB pattern runs against word boundaries, seen where the PRB would otherwise carry data
    re_reserved = 0
    blocked = 0
    for k in selected:
        if k < PRB_PATTERNS:
            if gated[k]:
                blocked |= bank["prb"][k]["prb"]
        else:
            re_reserved |= gated[k]
    seen = free & ~re_reserved

    def visible_at(prb):
        return seen >> (12 * prb) & 0xFFF != 0

    for prb in range(PRBS):
        if not blocked >> prb & 1 or not visible_at(prb):
            continue
        starts = prb == 0 or not blocked >> (prb - 1) & 1
        ends = prb == PRBS - 1 or not blocked >> (prb + 1) & 1
        coverage.add(f"PRB pattern starts at {prb}, {stalled}", starts)
        coverage.add(f"PRB pattern ends at {prb}, {stalled}", ends)
        coverage.add(f"single PRB {prb}, {stalled}", starts and ends)
        for neighbour in (prb - 1, prb + 1):
            if 0 <= neighbour < PRBS and blocked >> neighbour & 1 and \
                    (case["prb"] >> neighbour & 1) != (case["prb"] >> prb & 1):
                coverage.add("PRB pattern across allocation edge")

    # RE pattern ranges at the scan ends and across allocation edges
    for k in selected:
        hits = alone[k]
        if k < PRB_PATTERNS or hits == 0:
            continue
        pattern = bank["re"][k - PRB_PATTERNS]
        coverage.add("RE pattern at PRB 0", hits & 0xFFF != 0)
        coverage.add("RE pattern at PRB 105", hits >> (12 * (PRBS - 1)) != 0)
        coverage.add("RE pattern single PRB", pattern["count"] == 1)
        first, end = pattern["first"], min(pattern["first"] + pattern["count"], PRBS)
        if any((case["prb"] >> prb & 1) != (case["prb"] >> (prb + 1) & 1)
               for prb in range(first, end - 1)):
            coverage.add("RE pattern across allocation edge")


# Draw the slot context of a case
def draw_allocation(rng):
    shape = rng.random()
    if shape < 0.45:
        return random_bits(rng, PRBS, rng.choice([0.1, 0.5, 1.0]))
    if shape < 0.8:
        first, last = sorted(rng.sample(range(PRBS), 2))
        return prb_run(first, last)
    return ALL_PRBS


def draw_case(rng):
    case = {
        "prb": draw_allocation(rng),
        "dmrs": random_bits(rng, SYMBOLS, 0.3),
        "cdm2": rng.randint(0, 1),
        "mbsfn": rng.randint(0, 1),
        "crs_ports": rng.choice([0, 1, 2, 4]),
        "vshift": rng.randrange(6),
        "lte_rbs": rng.choice([6, 15, 25, 50, 75, 100]),
        "lte_dc": rng.randint(0, 1300),
        "reserve": rng.choice([0, 0xFFF, random_bits(rng, 12, 0.3), random_bits(rng, 12, 0.6),
                               1 << rng.randrange(PATTERNS)]),
        "bank": rng.randint(0, 1),
        "symbol": rng.randrange(SYMBOLS),
        "stall": rng.randrange(4),
        "decoy": rng.choice([0, 0, 1, 2]),
        "decoy_cycles": rng.choice([rng.randrange(16), rng.randrange(40), rng.randrange(256)]),
        "start_gap": rng.choice([0, 0, 1, 2, rng.randrange(32)]),
        "fill_in_reset": int(rng.random() < 0.1),
    }
    if case["fill_in_reset"]:
        case["decoy"] = 0
    return case


def directed_runs():
    """PRB runs that start and end on both sides of every word boundary."""
    runs = {(0, 0), (PRBS - 1, PRBS - 1), (0, PRBS - 1), (86, PRBS - 1), (0, 19)}
    for w in range(PRB_WORDS):
        first, last = 8 * w, min(8 * w + 7, PRBS - 1)
        runs |= {(first, last), (first, first), (last, last), (first, PRBS - 1), (0, last),
                 (last, min(last + 8, PRBS - 1)), (max(first - 8, 0), first)}
    return sorted(runs)


def direct(rng, case, bank, run):
    """Make one PRB pattern of the case's bank the given run, selected and visible."""
    pattern = rng.randrange(PRB_PATTERNS)
    first, last = run
    bank["prb"][pattern] = {"prb": prb_run(first, last),
                            "symbols": random_bits(rng, SYMBOLS, 0.5) | 1 << case["symbol"]}
    case["dmrs"] &= ~(1 << case["symbol"])
    reserve = 1 << pattern
    if rng.random() < 0.5:
        reserve |= random_bits(rng, RE_PATTERNS, 0.2) << PRB_PATTERNS
    case["reserve"] = reserve
    if rng.random() < 0.5:
        case["prb"] = ALL_PRBS
    else:
        case["prb"] |= prb_run(max(first - 1, 0), min(last + 1, PRBS - 1))


def direct_selection(rng, case, bank, k, symbol_on):
    """Select pattern k, with its symbol bit set or clear, where it covers data REs."""
    if k < PRB_PATTERNS:
        pattern = bank["prb"][k]
        if pattern["prb"] == 0:
            pattern["prb"] = draw_prb_bitmap(rng) | 1 << rng.randrange(PRBS)
    else:
        pattern = bank["re"][k - PRB_PATTERNS]
        pattern["first"] = rng.randrange(PRBS)
        pattern["count"] = rng.randint(1, PRBS - pattern["first"])
        pattern["step"] = STEP_EVERY
        pattern["subcarriers"] |= 1 << rng.randrange(SUBCARRIERS)
    pattern["symbols"] &= ~(1 << case["symbol"])
    pattern["symbols"] |= symbol_on << case["symbol"]
    case["dmrs"] &= ~(1 << case["symbol"])
    case["reserve"] = 1 << k if symbol_on else case["reserve"] | 1 << k
    case["prb"] = ALL_PRBS


# Fill bus operations: (idle cycles before, address, data)
def fill_ops(rng, bank_index, words, memory):
    order = list(range(BANK_WORDS))
    if rng.random() < 0.4:
        rng.shuffle(order)
    if rng.random() < 0.3 and all(memory[BANK_SPAN * bank_index + w] is not None for w in order):
        order = [w for w in order if memory[BANK_SPAN * bank_index + w] != words[w]]
    ops = []
    for w in order:
        if rng.random() < 0.1:
            ops.append((draw_idle(rng), BANK_SPAN * bank_index + w, rng.getrandbits(32)))
        ops.append((draw_idle(rng), BANK_SPAN * bank_index + w, words[w]))
    if rng.random() < 0.3:
        ops.append((draw_idle(rng), BANK_SPAN * bank_index + rng.randrange(BANK_WORDS, BANK_SPAN),
                    rng.getrandbits(32)))
    for _, address, data in ops:
        memory[address] = data
    return ops


def draw_idle(rng):
    return rng.choice([0] * 14 + [1, 2, 3, 3, rng.randrange(20)])


def noise_ops(rng, bank_index, memory):
    """Random writes to the bank that the scan does not read."""
    ops = []
    for _ in range(rng.randrange(1, 40)):
        address = BANK_SPAN * (1 - bank_index) + rng.randrange(BANK_SPAN)
        ops.append((draw_idle(rng), address, rng.getrandbits(32)))
    for _, address, data in ops:
        memory[address] = data
    return ops


# Pack the fields in the order the testbench slices them
FIELDS = [("prb", 106), ("dmrs", 14), ("cdm2", 1), ("mbsfn", 1), ("crs_ports", 3), ("vshift", 3),
          ("lte_rbs", 7), ("lte_dc", 12), ("reserve", 12), ("bank", 1), ("symbol", 4),
          ("dc_mod6", 3), ("stall", 2), ("decoy", 2), ("decoy_cycles", 8), ("start_gap", 5),
          ("fill_in_reset", 1), ("op_first", 20), ("before_count", 10), ("during_count", 10)]


def pack_fields(case):
    word, shift = 0, 0
    for name, width in FIELDS:
        assert 0 <= case[name] < 1 << width, name
        word |= case[name] << shift
        shift += width
    assert shift <= 256
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, nargs="?", default=Path("."))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=600,
                        help="random cases beside the directed ones")
    parser.add_argument("--fields", action="store_true", help="print the field offsets and stop")
    args = parser.parse_args()
    if args.fields:
        shift = 0
        for name, width in FIELDS:
            print(f"{name:14} [{shift + width - 1}:{shift}]")
            shift += width
        return
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Run every directed PRB run once without and once with stalls, every pattern alone and gated
    # off by its symbol bit, and a restart 1 to 47 cycles after an unstalled start, among the
    # random cases
    plan = [("random",)] * args.cases
    for run in directed_runs():
        plan += [("run", run, 0), ("run", run, rng.randrange(1, 4))]
    for k in range(PATTERNS):
        plan += [("select", k, 1), ("select", k, 0)]
    for cycles in range(1, 48):
        plan.append(("restart", cycles))
    rng.shuffle(plan)

    coverage = Coverage()
    memory = [None] * (2 * BANK_SPAN)
    banks = [None, None]
    fields, ops, masks = [], [], []
    reserved_total = 0
    for index, item in enumerate(plan):
        case = draw_case(rng)
        bank_index = case["bank"]
        kind = item[0]
        fresh = kind != "random" or banks[bank_index] is None or rng.random() < 0.6
        bank = draw_bank(rng) if fresh else banks[bank_index]
        if kind == "run":
            direct(rng, case, bank, item[1])
            case["stall"] = item[2]
        elif kind == "select":
            direct_selection(rng, case, bank, item[1], item[2])
        elif kind == "restart":
            direct(rng, case, bank, rng.choice(directed_runs()))
            case.update(stall=0, decoy=1, decoy_cycles=item[1], start_gap=0, fill_in_reset=0)
            coverage.add(f"restart {item[1]} cycles after a start")
        case["dc_mod6"] = case["lte_dc"] % 6
        case["op_first"] = len(ops)

        # Fill the scanned bank when its content changes, sometimes under reset
        before = []
        if fresh:
            before = fill_ops(rng, bank_index, pack_bank(bank), memory)
            banks[bank_index] = bank
        if rng.random() < 0.2:
            other = draw_bank(rng)
            before += fill_ops(rng, 1 - bank_index, pack_bank(other), memory)
            banks[1 - bank_index] = other
        case["fill_in_reset"] &= int(bool(before))
        coverage.add("kept bank", not fresh)
        coverage.add("fill in reset", case["fill_in_reset"])
        coverage.add("start two cycles after the fill",
                     bool(before) and case["decoy"] == 0 and case["start_gap"] == 0)
        coverage.add("decoy start", case["decoy"] == 1)
        coverage.add("decoy reset", case["decoy"] == 2)
        coverage.add("stall bursts", case["stall"] == 3)

        # Write the other bank while the scan runs, with noise or with the next content
        during = []
        choice = rng.random()
        if choice < 0.4:
            during = noise_ops(rng, bank_index, memory)
            banks[1 - bank_index] = None
        elif choice < 0.7:
            other = draw_bank(rng)
            during = fill_ops(rng, 1 - bank_index, pack_bank(other), memory)
            banks[1 - bank_index] = other
        coverage.add("fill during scan", bool(during))
        assert all(address // BANK_SPAN != bank_index for _, address, _ in during)

        case["before_count"], case["during_count"] = len(before), len(during)
        ops += before + during

        prints = footprints(bank)
        free = free_positions(case)
        record(coverage, case, bank, prints, free)
        fields.append(pack_fields(case))
        masks.append(expected_masks(case, bank, prints))
        reserved_total += bin(free).count("1") - bin(masks[-1]).count("1")

    missing = coverage.missing()
    if missing:
        sys.exit("vectors miss: " + ", ".join(missing))

    (args.out / "fields.hex").write_text("".join(f"{w:064x}\n" for w in fields))
    (args.out / "ops.hex").write_text("".join(f"{i:02x}{a:02x}{d:08x}\n" for i, a, d in ops))
    (args.out / "masks.hex").write_text("".join(f"{w:0318x}\n" for w in masks))
    (args.out / "cases.txt").write_text(f"{len(plan)} {len(ops)}\n")
    print(f"wrote {len(plan)} cases ({len(plan) - args.cases} directed), {len(ops)} fill writes, "
          f"seed {args.seed}, {reserved_total} REs reserved beyond DMRS and CRS, "
          f"{len(coverage.required())} coverage points reached")


if __name__ == "__main__":
    main()
