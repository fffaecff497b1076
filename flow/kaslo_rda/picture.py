#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: macros in grey, standard cells coloured by unit."""

import argparse
import re
import struct
import zlib
from pathlib import Path

# Colours of the units, by the first level of the instance name; the rest
# of the top's cells are white, taps and fillers are left out.
UNITS = [
    (r"u_fft_a\.", (230, 80, 80)),
    (r"u_fft_b\.", (240, 150, 60)),
    (r"g_bank", (80, 160, 240)),
    (r"g_port_bus", (90, 210, 120)),
    (r"u_frame_ctrl|u_regs|u_cfg", (220, 200, 60)),
    (r"u_axis_out", (200, 110, 220)),
    (r"u_ahb_bridge", (150, 230, 230)),
]
OTHER = (245, 245, 245)
MACRO = (90, 90, 100)
EDGE = (170, 170, 180)
BACKGROUND = (20, 20, 28)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="microns a pixel")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) / arguments.scale) + 1
    height = int((die[3] - die[1]) / arguments.scale) + 1
    image = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, outline=None):
        left, right = int((x0 - die[0]) / arguments.scale), int((x1 - die[0]) / arguments.scale)
        top, bottom = int((die[3] - y1) / arguments.scale), int((die[3] - y0) / arguments.scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                edge = outline and (row in (top, bottom) or column in (left, right))
                image[row][3 * column:3 * column + 3] = bytes(outline if edge else colour)

    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        if PHYSICAL.match(master) or master not in sizes:
            continue
        size = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size = size[::-1]
        x, y = int(x) / units, int(y) / units
        name = name.replace("\\", "")
        colour = next((colour for pattern, colour in UNITS if re.match(pattern, name)), OTHER)
        cells.append((x, y, x + size[0], y + size[1], colour, size[1] > 1))
    for x0, y0, x1, y1, colour, macro in sorted(cells, key=lambda cell: not cell[5]):
        if macro:
            fill(x0, y0, x1, y1, MACRO, EDGE)
        else:
            fill(x0, y0, x1, y1, colour)
    for row in (0, height - 1):
        image[row][:] = bytes(EDGE * width)
    for row in image:
        row[0:3] = row[-3:] = bytes(EDGE)
    png(arguments.png, width, height, image)


if __name__ == "__main__":
    main()
