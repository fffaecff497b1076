#!/usr/bin/env python3
"""Draws the global router's congestion report over the die as a PNG.

Each gcell edge that the report lists as over capacity adds its excess
(usage minus capacity) to the pixels that it covers; the map shows the sum,
from dark red (one track over) to white (MAX_EXCESS or more). The die and the
macros' outlines come from the DEF. A report entry that cannot be read, or a
report with no entry, stops the script with exit status 1.
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

MAX_EXCESS = 40
BACKGROUND = (20, 20, 28)
OUTLINE = (120, 120, 135)

ENTRY = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*$")


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    entries = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if ENTRY.match(line):
            if current is not None:
                fail(f"{path}:{number}: entry before the last one ended")
            current = {}
        elif line.lstrip().startswith("srcs:"):
            continue
        elif (match := COMMENT.match(line)) and current is not None:
            capacity, usage, _ = map(int, match.groups())
            current["excess"] = usage - capacity
        elif (match := BBOX.match(line)) and current is not None and "excess" in current:
            current["box"] = tuple(float(value) for value in match.groups())
            entries.append(current)
            current = None
        else:
            fail(f"{path}:{number}: unread line: {line.strip()[:80]}")
    if current is not None:
        fail(f"{path}: the last entry has no bbox")
    if not entries:
        fail(f"{path}: no congestion entry")
    return entries


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    return box


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(excess):
    share = min(excess, MAX_EXCESS) / MAX_EXCESS
    if share < 0.5:
        return (int(120 + 270 * share), int(30 + 100 * share), 20)
    return (255, int(80 + 350 * (share - 0.5)), int(20 + 470 * (share - 0.5)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    entries = read_report(args.report)
    x0, y0, x1, y1 = read_def(args.def_file)
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    excess = [[0] * width for _ in range(height)]
    for entry in entries:
        bx0, by0, bx1, by1 = entry["box"]
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            fail(f"{args.report}: a box lies outside the die: {entry['box']}")
        for y in range(int((by0 - y0) * args.scale), max(int((by1 - y0) * args.scale), int((by0 - y0) * args.scale) + 1)):
            for x in range(int((bx0 - x0) * args.scale), max(int((bx1 - x0) * args.scale), int((bx0 - x0) * args.scale) + 1)):
                excess[min(y, height - 1)][min(x, width - 1)] += entry["excess"]
    rows = []
    for y in range(height - 1, -1, -1):
        row = []
        for x in range(width):
            if excess[y][x] > 0:
                row += colour(excess[y][x])
            elif y in (0, height - 1) or x in (0, width - 1):
                row += OUTLINE
            else:
                row += BACKGROUND
        rows.append(row)
    write_png(args.png, width, height, rows)
    total = sum(entry["excess"] for entry in entries)
    print(f"congestion_map: {len(entries)} edges over capacity, {total} tracks in all, {args.png}")


if __name__ == "__main__":
    main()
