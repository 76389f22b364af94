#!/usr/bin/env python3
"""Utilization of a routed netlist by unit of the plan."""

import collections
import json
import re
import sys

# map instance paths to the plan's units; the first match wins
UNITS = [
    ("Receive link", r"^g_rx(_status|_clock)?\["),
    ("Codeblock store", r"^g_carrier\[\d\]\.(store|event_fifo|released_sync|rx_bridge)"),
    ("Bit selector and interleaver", r"^g_carrier\[\d\]\.(core\.)?selector"),
    ("Symbol frame assembler", r"^g_carrier\[\d\]\.((core\.)?writer|buffer|late_sync|tx_bridge)"),
    ("RE mapper, scatter, slot control", r"^g_carrier\["),
    ("Transmit link", r"^(g_tx\[|tx_clock|serializers)"),
    ("Host registers, slot timing, glue", r""),
]
PLAN = {
    "Receive link": (3600, 4, 0),
    "Codeblock store": (6000, 64, 0),
    "Bit selector and interleaver": (16800, 8, 16),
    "RE mapper, scatter, slot control": (15200, 16, 8),
    "Symbol frame assembler": (4800, 24, 0),
    "Transmit link": (2800, 8, 0),
    "Host registers, slot timing, glue": (2400, 2, 0),
}


def main():
    if len(sys.argv) != 2:
        print("usage: unit_utilization.py ROUTED.json")
        return 2
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)

    # count cells per unit
    counts = collections.defaultdict(collections.Counter)
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            unit = next(label for label, pattern in UNITS if re.search(pattern, name))
            kind = cell["type"]
            if kind == "TRELLIS_COMB":
                counts[unit]["LUT"] += 1
            elif kind in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
                counts[unit][kind] += 1

    print(f"| Unit | LUT (plan) | FF | EBR (plan) | MULT18 (plan) |")
    print(f"|---|---|---|---|---|")
    total = collections.Counter()
    for label, _ in UNITS:
        lut, ebr, mult = PLAN[label]
        used = counts[label]
        total.update(used)
        print(f"| {label} | {used['LUT']:,} ({lut:,}) | {used['TRELLIS_FF']:,} | "
              f"{used['DP16KD']} ({ebr}) | {used['MULT18X18D']} ({mult}) |")
    print(f"| Total | {total['LUT']:,} (51,600) | {total['TRELLIS_FF']:,} | "
          f"{total['DP16KD']} (126) | {total['MULT18X18D']} (24) |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
