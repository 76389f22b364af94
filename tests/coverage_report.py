#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file"""

import argparse
import collections
import os
import re
import sys


def waived_spans(rtl, waiver_path):
    """Return {file: set of lines} of the waived functions, or exit if one is missing."""
    spans = collections.defaultdict(set)
    for entry in open(waiver_path):
        if not entry.strip() or entry.startswith("#"):
            continue
        path, name = entry.split()[:2]
        lines = open("%s/%s" % (rtl, path)).read().split("\n")
        first = next((i for i, text in enumerate(lines)
                      if re.search(r"\bfunction\b.*\b%s\s*\(" % re.escape(name), text)), None)
        if first is None:
            print("FAIL waived function %s is not in %s" % (name, path))
            sys.exit(1)
        last = next(i for i in range(first, len(lines)) if re.search(r"\bendfunction\b", lines[i]))
        spans[path].update(range(first + 1, last + 2))
    return spans


def read_points(merged, rtl):
    """Return {file: {point: (fields, count)}} for the files under rtl."""
    points = collections.defaultdict(dict)
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(merged, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            path = fields.get("f", "")
            if not path.startswith(rtl + "/"):
                continue
            # A point is a place in the source, summed over every instance and every
            # specialization of its module, as verilator_coverage annotates it.
            key = tuple(fields.get(name, "") for name in ("l", "n", "t", "o", "S"))
            file_points = points[path[len(rtl) + 1:]]
            count = file_points.get(key, (None, 0))[1] + int(match.group(2))
            file_points[key] = (fields, count)
    return points


def span(fields):
    lines = set()
    for part in fields.get("S", fields.get("l", "")).split(","):
        low, _, high = part.partition("-")
        if low.isdigit():
            lines.update(range(int(low), int(high or low) + 1))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged")
    parser.add_argument("rtl")
    parser.add_argument("waivers")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", action="store_true", help="list the points never hit")
    args = parser.parse_args()

    args.rtl = os.path.abspath(args.rtl)
    spans = waived_spans(args.rtl, args.waivers)
    points = read_points(args.merged, args.rtl)
    if not points:
        print("FAIL no line coverage points for the RTL in %s" % args.merged)
        return 1

    # Count per file, leaving out the waived functions and the return blocks
    raw_hit = raw_total = total_hit = total = elaborated = returns = 0
    missed = []
    print("%-32s %7s %7s %7s" % ("file", "points", "hit", "percent"))
    for path in sorted(points):
        text = open("%s/%s" % (args.rtl, path)).read().split("\n")
        hit = counted = 0
        for fields, count in points[path].values():
            raw_total += 1
            raw_hit += count > 0
            if int(fields.get("l", 0)) in spans[path]:
                elaborated += 1
                continue
            if count == 0 and any(re.search(r"\breturn\b", text[n - 1])
                                  for n in span(fields) if n <= len(text)):
                returns += 1
                continue
            counted += 1
            hit += count > 0
            if count == 0:
                missed.append("%s:%s %s" % (path, fields.get("l"), fields.get("o", "")))
        total += counted
        total_hit += hit
        if counted:
            print("%-32s %7d %7d %6.1f%%" % (path, counted, hit, 100.0 * hit / counted))
    percent = 100.0 * total_hit / total
    print("%-32s %7d %7d %6.1f%%" % ("total", total, total_hit, percent))
    print("left out: %d points in elaboration-time functions, %d return blocks" % (elaborated, returns))
    print("all points, nothing left out: %d of %d, %.1f%%" % (raw_hit, raw_total, 100.0 * raw_hit / raw_total))
    if args.uncovered:
        print("\n".join(sorted(set(missed))))
    if percent < args.minimum:
        print("FAIL line coverage %.1f%% is below %.1f%%" % (percent, args.minimum))
        return 1
    print("line coverage %.1f%% meets %.1f%%" % (percent, args.minimum))
    return 0


if __name__ == "__main__":
    sys.exit(main())
