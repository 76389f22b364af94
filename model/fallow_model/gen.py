"""Case generator for the top-level testbench"""

import argparse
import os
import sys

from . import frames, remap, ratematch, scenario as scenario_module
from .nr import CORE_HZ, R0_DEFAULT
from .slot import slot_frames

LINK_COLUMNS_PER_SLOT = 50_000
FRAME_OVERHEAD_COLUMNS = 4
FLAG_MAY_BE_MARKED = 1
FLAG_NOT_COMPARED = 2

REG_CONTROL = 0x004
REG_R0 = 0x008
REG_ID = 0x000
REG_LINK_STATUS = 0x018
ID_VALUE = 0x46524D31
LINK_STATUS_UP = 0x3F


def crs_shadow(carrier):
    return 0x100 + 0x40 * carrier


def crs_active(carrier):
    return 0x104 + 0x40 * carrier


def qspi(kind, t, address, data):
    return t, "qspi_%s %d %03x %08x" % (kind, t, address, data)


def host_events(case):
    # Check the ID and set R0 early in slot 0
    at = case.strobe_ns(0) + 100_000
    events = [qspi("read", at, REG_ID, ID_VALUE)]
    if case.r0 != R0_DEFAULT:
        events.append(qspi("write", at + 2_000, REG_R0, case.r0))

    # Load, commit and read back the initial CRS configuration
    for carrier, crs in enumerate(case.crs_initial):
        t = at + 4_000 + 1_000 * carrier
        events.append(qspi("write", t, crs_shadow(carrier), crs.register()))
    events.append(qspi("write", at + 10_000, REG_CONTROL, 1))
    for carrier, crs in enumerate(case.crs_initial):
        t = at + 12_000 + 1_000 * carrier
        events.append(qspi("read", t, crs_active(carrier), crs.register()))

    # Expect both links aligned and every clock locked late in the warm-up
    if case.warmup >= 2 and not any(stop["slot"] < case.warmup for stop in case.clock_stops):
        t = case.strobe_ns(case.warmup - 1) + 500_000
        events.append(qspi("read", t, REG_LINK_STATUS, LINK_STATUS_UP))

    # Commit each change after its slot's descriptors are bound
    for change in case.crs_changes:
        commit = case.strobe_ns(change["slot"]) + int(change["at_us"] * 1000)
        changed = sorted(change["configs"].items())
        for n, (carrier, crs) in enumerate(changed):
            t = commit - 8_000 + 1_000 * n
            events.append(qspi("write", t, crs_shadow(carrier), crs.register()))
        events.append(qspi("write", commit, REG_CONTROL, 1))
        for n, (carrier, crs) in enumerate(changed):
            t = commit + 2_000 + 1_000 * n
            events.append(qspi("read", t, crs_active(carrier), crs.register()))
    return events


def timing_events(case):
    events = [(0, "reset_pin 0 1000")]
    for index in range(case.slots):
        if index not in case.missing_strobes:
            t = case.strobe_ns(index)
            events.append((t, "strobe %d" % t))
    for stray in case.stray_strobes:
        t = case.strobe_ns(stray["slot"]) + int(stray["at_us"] * 1000)
        events.append((t, "strobe %d" % t))
    for stop in case.clock_stops:
        t = case.strobe_ns(stop["slot"]) + int(stop["at_us"] * 1000)
        duration = int(stop["duration_us"] * 1000)
        events.append((t, "rx_clock_stop %d %d %d" % (stop["link"], t, duration)))

    # End before the flywheel releases the first frame of the slot after the last
    end = case.strobe_ns(case.slots) + case.r0 * 1_000_000_000 // CORE_HZ - 5_000
    events.append((end, "end %d" % end))
    return events


def marked_slots(case):
    """Return {(carrier, index)} of frames that may legitimately carry an error status."""
    marked = set()
    for (carrier, index), entry in case.carrier_slots.items():
        if entry.errors:
            for partner in (carrier & ~1, carrier | 1):
                marked.update({(partner, index), (partner, index + 1)})
    for stop in case.clock_stops:
        for carrier in (2 * stop["link"], 2 * stop["link"] + 1):
            marked.update({(carrier, stop["slot"]), (carrier, stop["slot"] + 1)})
    for index in case.missing_strobes:
        marked.update((carrier, index) for carrier in range(4))
    return marked


def link_frames(case, link):
    """Frames of one input link in the sender's order, with the columns each slot uses."""
    lines, columns_per_slot = [], []
    for index in range(case.slots):
        pair = [case.carrier_slots[carrier, index] for carrier in (2 * link, 2 * link + 1)]

        # Queue both descriptors, then alternate the carriers' codeblocks
        queue = []
        for entry in pair:
            if entry.desc is not None:
                error = entry.errors.get("desc")
                raw = {k: v for k, v in entry.raw.items() if not hasattr(entry.desc, k)}
                columns = frames.descriptor_frame(entry.carrier, entry.desc, raw, error == "crc")
                queue.append((entry, error, columns))
        for block in range(max(len(entry.buffers) for entry in pair)):
            for entry in pair:
                if block < len(entry.buffers):
                    error = entry.errors.get(block)
                    columns = frames.codeblock_frame(entry.carrier, entry.desc, block,
                                                     entry.buffers[block], error == "crc")
                    queue.append((entry, error, columns))

        # Write the frames and count their columns with start, end and two idles
        used = 0
        for entry, error, columns in queue:
            flags = 1 if error == "lost_start" else 0
            lines.append("frame %d %d %d %d" % (entry.carrier, index, len(columns), flags))
            lines.extend("%016x" % value for value in columns)
            used += len(columns) + FRAME_OVERHEAD_COLUMNS
        columns_per_slot.append(used)
    return lines, columns_per_slot


def expected_frames(case, carrier, marked):
    lines, summary = [], []
    for index in range(case.slots):
        entry = case.carrier_slots[carrier, index]
        crs = case.crs_for(carrier, index)
        words_list = slot_frames(carrier, entry.frame, entry.slot, entry.desc, crs,
                                 entry.buffers, entry.bad)
        flags = 0
        if index < case.warmup:
            flags = FLAG_NOT_COMPARED
        elif (carrier, index) in marked:
            flags = FLAG_MAY_BE_MARKED
        for symbol, words in enumerate(words_list):
            lines.append("frame %d %d %d %d" % (index, symbol, len(words), flags))
            lines.extend("%08x" % w for w in words)
        summary.append(describe(entry, crs, flags))
    return lines, summary


def describe(entry, crs, flags):
    tag = {0: "", FLAG_MAY_BE_MARKED: " (may be marked)", FLAG_NOT_COMPARED: " (warm-up)"}[flags]
    head = "  carrier %d slot %d (%d.%d)" % (entry.carrier, entry.index, entry.frame, entry.slot)
    desc = entry.desc
    if desc is None:
        return head + ": no descriptor" + tag
    if entry.bad:
        return head + ": bad descriptor (%s)" % ", ".join(sorted(entry.raw)) + tag
    counts = remap.re_counts(desc, crs)
    q = sum(counts)
    if desc.c == 0 or q < desc.c:
        return head + ": C=%d Q=%d, no data" % (desc.c, q) + tag
    lengths = ratematch.e_split(q, desc.c, desc.layers, desc.qm)
    k0 = ratematch.k0(desc.bg, desc.rv, desc.ncb, desc.zc)
    return head + ": G=%d C=%d E=%d..%d Ncb'=%d k0=%d rv%d Qm%d x%d%s" % (
        q * desc.layers * desc.qm, desc.c, min(lengths), max(lengths), desc.ncbp, k0,
        desc.rv, desc.qm, desc.layers, tag)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")


def generate(case, outdir):
    os.makedirs(outdir, exist_ok=True)
    print("case %s: %d slots, %d warm-up, start %d.%d" % (
        case.name, case.slots, case.warmup, case.start_frame, case.start_slot))

    # Write the event list and parameters
    events = sorted(host_events(case) + timing_events(case), key=lambda item: item[0])
    write_lines(os.path.join(outdir, "events.txt"), [line for _, line in events])
    write_lines(os.path.join(outdir, "params.txt"), [
        "ppm0 %d" % case.ppm[0], "ppm1 %d" % case.ppm[1],
        "lane_skew_seed %d" % case.lane_skew_seed, "r0 %d" % case.r0,
        "slots %d" % case.slots, "warmup_slots %d" % case.warmup])
    print("  events.txt: %d events, params.txt written" % len(events))

    # Write the input link streams and check their load
    for link in (0, 1):
        lines, used = link_frames(case, link)
        write_lines(os.path.join(outdir, "link%d.txt" % link), lines)
        peak = max(used) / LINK_COLUMNS_PER_SLOT
        print("  link%d.txt: peak slot load %.1f%% of the link" % (link, 100 * peak))
        if peak > 0.97:
            raise scenario_module.ScenarioError("link %d is loaded above 97%%" % link)

    # Write the expected symbol frames
    marked = marked_slots(case)
    for carrier in range(4):
        lines, summary = expected_frames(case, carrier, marked)
        write_lines(os.path.join(outdir, "expect%d.txt" % carrier), lines)
        print("  expect%d.txt" % carrier)
        for line in summary:
            print(line)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Turn a scenario file into testbench case files.")
    parser.add_argument("scenario")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    try:
        generate(scenario_module.load(args.scenario), args.outdir)
    except scenario_module.ScenarioError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
