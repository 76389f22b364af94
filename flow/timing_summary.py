#!/usr/bin/env python3
"""Timing and utilization summary of nextpnr reports."""

import json
import os
import re
import sys


# The 250 MHz edge clocks drive only IDDRX2F and ODDRX2F cells, so nextpnr has
# no fabric path to report for them; their budget is in doc/io_timing.rst.
EXPECTED_CLOCKS = ["clk_core", "tx_word_clk", "rx_word_clk[0]", "rx_word_clk[1]", "qspi_sck", "osc_clk"]


def fmax_from_log(log):
    # take the last (post-route) figure of each clock
    fmax = {}
    pattern = r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)"
    for clock, achieved, _, target in re.findall(pattern, log):
        fmax[clock] = {"achieved": float(achieved), "constraint": float(target)}
    return fmax


def router_progress(log):
    # last progress line of router1: iterations, arcs left, seconds spent
    rows = re.findall(r"Info: +(\d+) \| +\d+ +\d+ \| +\d+ +\d+ \| +(\d+)\| +[0-9.]+ +([0-9.]+)\|", log)
    return rows[-1] if rows else None


def summarize(path):
    # read the log beside the report; it also stands in for a missing report
    folder = os.path.dirname(path) or "."
    log_path = os.path.join(folder, "nextpnr.log")
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError:
        print(f"{path}: no log at {log_path}")
        return False

    # flow/pnr.sh leaves the exit status of nextpnr beside the report
    status = None
    try:
        with open(os.path.join(folder, "status")) as handle:
            status = int(handle.read().strip() or -1)
    except (OSError, ValueError):
        pass

    if "Max frequency for clock" not in log:
        when = "stopped at the time limit" if status == 124 else "ended"
        print(f"{path}: MISSED, {when} before the first timing analysis in {log_path}")
        return False

    # A run that did not finish routing is a miss. Its last figures are the
    # placement estimates, shown with the router's last progress line.
    routed = "Routing complete" in log
    if not routed:
        reason = "stopped at the time limit" if status == 124 else "routing did not finish"
        print(f"{path}: MISSED, {reason}, figures below are placement estimates")
        progress = router_progress(log)
        if progress:
            print(f"  router: {progress[1]} arcs left after {progress[0]} iterations and {progress[2]} s")
        else:
            print("  router: no progress line in the log")
        fmax = fmax_from_log(log)
        print(f"  {'clock':40s} {'target MHz':>10s} {'estimate MHz':>12s}")
        for clock, figures in sorted(fmax.items()):
            print(f"  {clock:40s} {figures['constraint']:10.2f} {figures['achieved']:12.2f}")
        return False

    # A release run without --timing-allow-fail writes no report when a clock
    # misses, so the figures then come from its log.
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {"fmax": fmax_from_log(log), "utilization": {"from log": None}}
        print(f"{path}: no readable report, figures from {log_path}")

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

    # a nonzero exit status fails the run whatever the figures say
    if status not in (None, 0):
        print(f"  {'nextpnr exit status':40s} {status:>10d} {'':>12s}  MISSED")
        met = False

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
