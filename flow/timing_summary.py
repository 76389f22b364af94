#!/usr/bin/env python3
"""Timing and utilization summary of nextpnr reports."""

import json
import re
import sys


# The 250 MHz edge clocks drive only IDDRX2F and ODDRX2F cells, so nextpnr has
# no fabric path to report for them; their budget is in doc/io_timing.rst.
EXPECTED_CLOCKS = ["clk_core", "tx_word_clk", "rx_word_clk[0]", "rx_word_clk[1]", "qspi_sck"]


def fmax_from_log(log):
    # take the last (post-route) figure of each clock
    fmax = {}
    pattern = r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)"
    for clock, achieved, _, target in re.findall(pattern, log):
        fmax[clock] = {"achieved": float(achieved), "constraint": float(target)}
    return fmax


def summarize(path):
    # read the log beside the report; it also stands in for a missing report
    log_path = path.replace("report.json", "nextpnr.log")
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError:
        print(f"{path}: no log at {log_path}")
        return False
    if "Max frequency for clock" not in log:
        print(f"{path}: {log_path} has no timing analysis")
        return False

    # A release run without --timing-allow-fail writes no report when a clock
    # misses, so the figures then come from its log.
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        report = {"fmax": fmax_from_log(log), "utilization": {"from log": None}}
        print(f"{path}: no report, figures from {log_path}")

    # require both report sections
    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or not utilization:
        print(f"{path}: report has no fmax or utilization section")
        return False

    # every fabric clock of the design must have been analysed
    missing = [clock for clock in EXPECTED_CLOCKS if not any(clock in name for name in fmax)]
    if missing:
        print(f"{path}: no Fmax for {', '.join(missing)}")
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

    # nextpnr prints its hold line only when there are violations
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold[-1]) if hold else 0
    print(f"  {'hold violations':40s} {hold_count:>10d} {'':>12s}  {'met' if hold_count == 0 else 'MISSED'}")
    met &= hold_count == 0

    # show the main resources
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
                "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "DCCA"):
        if utilization.get(bel):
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
