#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr netlist as a small PNG."""

import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (128, 128, 0),
]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(name, depth):
    parts = re.split(r"[./]", name.replace("\\", ""))
    return ".".join(parts[:depth]) if len(parts) > 1 else "top"


def main():
    if len(sys.argv) < 3:
        print("usage: placement_png.py ROUTED.json OUT.png [SCALE]")
        return 2
    scale = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)

    # collect placed cells per group
    cells = []
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                cells.append((int(match.group(1)), int(match.group(2)), group_of(name, 1)))
    if not cells:
        print("placement_png: no placed cells found")
        return 1

    # colour the large groups, grey the rest
    counts = {}
    for _, _, group in cells:
        counts[group] = counts.get(group, 0) + 1
    groups = sorted(counts)
    large = [group for group in groups if counts[group] >= 500]
    colour = {group: (110, 110, 110) for group in groups}
    colour.update({group: PALETTE[i % len(PALETTE)] for i, group in enumerate(large)})
    width = (max(x for x, _, _ in cells) + 2) * scale
    height = (max(y for _, y, _ in cells) + 2) * scale
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for x, y, group in cells:
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour[group]
    write_png(sys.argv[2], width, height, pixels)

    # print the legend
    for group in groups:
        print(f"{group:30s} rgb{colour[group]} {counts[group]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
