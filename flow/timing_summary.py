#!/usr/bin/env python3
"""Timing and utilization summary of nextpnr reports."""

import json
import sys


def summarize(path):
    with open(path) as handle:
        report = json.load(handle)

    # require both report sections
    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or not utilization:
        print(f"{path}: report has no fmax or utilization section")
        return False

    print(f"{path}")
    print(f"  {'clock':40s} {'target MHz':>10s} {'achieved MHz':>12s}  result")
    met = True
    for clock, figures in sorted(fmax.items()):
        target = figures["constraint"]
        achieved = figures["achieved"]
        ok = achieved >= target
        met &= ok
        print(f"  {clock:40s} {target:10.2f} {achieved:12.2f}  {'met' if ok else 'MISSED'}")

    # show the main resources
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
                "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "DCCA"):
        if bel in utilization:
            used = utilization[bel]["used"]
            available = utilization[bel]["available"]
            print(f"  {bel:14s} {used:7d} of {available:7d}")
    return met


def main():
    if len(sys.argv) < 2:
        print("usage: timing_summary.py REPORT.json...")
        return 2
    results = [summarize(path) for path in sys.argv[1:]]
    print(f"timing: {sum(results)} of {len(results)} runs meet every clock")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
