#!/usr/bin/env python3
"""Lays out the top's strip and writes it as Tcl for the floorplan script."""

import argparse
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
M6_PITCH = 0.064
M6_SPACING = 0.04


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def read_macro(path, name):
    """Size and {pin: centre} of one LEF macro, in microns."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {name}\b(.*?)^END {name}\b", text, re.M | re.S)
    if not body:
        raise SystemExit(f"floorplan: {path} has no macro {name}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body[1])
    pins = {}
    for pin, shapes in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body[1], re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", shapes)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size[1]), float(size[2]), pins


def snap(value, step, up=False):
    return (math.ceil if up else math.floor)(value / step - 1e-9) * step


def bits(spec):
    """The ports of a list such as 'a b[3:0]'."""
    names = []
    for word in spec.split():
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
        if bus:
            high, low = int(bus[2]), int(bus[3])
            names += [f"{bus[1]}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            names.append(word)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeram7_256x256")
    parser.add_argument("--tcl", required=True, help="the plan, as Tcl variables")
    parser.add_argument("--report", required=True, help="the wiring count at every vertical cut")
    arguments = parser.parse_args()
    settings = read_settings(arguments.config)
    number = lambda key: float(settings[key])

    # OUTLINE
    part_width, part_height, part_pins = read_macro(arguments.partition_lef, "rda_port")
    sram_width, sram_height, _ = read_macro(arguments.sram_lef, arguments.sram)
    margin, band, channel = number("CORE_MARGIN"), number("BAND_HEIGHT"), number("PIN_CHANNEL")
    height = snap(part_height + band + sram_height, ROW, up=True)
    width = snap(number("STRIP_ASPECT") * height, SITE)
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)

    # PARTITIONS
    # Equal pitch in lane order, the row centred in the core.
    count = 8
    gap = min(number("PARTITION_GAP_MAX"), snap((width - count * part_width) / (count - 1), SITE))
    if gap < 0:
        raise SystemExit(f"floorplan: {count} partitions of {part_width} um do not fit a core of {width} um")
    row = count * part_width + (count - 1) * gap
    start = core[0] + snap((width - row) / 2, SITE)
    partitions = [(start + index * (part_width + gap), core[1]) for index in range(count)]

    # SRAM ROW
    banks, per_bank = int(settings["BANKS"]), int(settings["SRAMS_PER_BANK"])
    pair = 2 * sram_width + channel
    sram_row = banks * per_bank // 2 * pair
    sram_y = core[1] + part_height + band
    regions_width = width - sram_row
    west = snap(regions_width * number("WEST_REGION_SHARE"), SITE)
    sram_x0 = core[0] + west
    srams = []
    for bank in range(banks):
        for index in range(per_bank):
            pair_x = sram_x0 + (bank * per_bank + index) // 2 * pair
            facing_east = index % 2 == 0
            x = pair_x if facing_east else pair_x + sram_width + channel
            srams.append((bank, index, x, sram_y, "MY" if facing_east else "R0"))
    regions = {
        "west": (core[0], sram_y, sram_x0, core[3]),
        "east": (sram_x0 + sram_row, sram_y, core[2], core[3]),
    }

    # PINS
    pins = []
    for index, (x, _) in enumerate(partitions):
        for lane in "ab":
            for name, (pin_x, pin_y) in part_pins.items():
                if name.startswith(f"rx{lane}_") and pin_y < part_height / 2:
                    pins.append((f"phy{index}_{name}", x + pin_x, die[1]))
    middle = (die[0] + die[2]) / 2
    spans = {
        "NORTH_WEST_PINS": (regions["west"][0], regions["west"][2]),
        "NORTH_MIDDLE_PINS": (middle - 5, middle + 5),
        "NORTH_EAST_PINS": (regions["east"][0], regions["east"][2]),
    }
    for key, (begin, end) in spans.items():
        names = bits(settings[key])
        step = (end - begin) / len(names)
        pins += [(name, begin + step * (at + 0.5), die[3]) for at, name in enumerate(names)]

    # WIRING AT EACH VERTICAL CUT
    bank_centre = [sram_x0 + (bank + 0.5) * (per_bank // 2) * pair for bank in range(banks)]
    port_centre = [x + part_width / 2 for x, _ in partitions]
    west_centre = (regions["west"][0] + regions["west"][2]) / 2
    east_centre = (regions["east"][0] + regions["east"][2]) / 2
    buses = []
    for port in port_centre:
        west_banks = [x for x in bank_centre if x < port]
        east_banks = [x for x in bank_centre if x > port]
        if west_banks:
            buses.append((min(west_banks), port, int(settings["PORT_BUS_BITS"]), "port"))
        if east_banks:
            buses.append((port, max(east_banks), int(settings["PORT_BUS_BITS"]), "port"))
    # A bank's read data is one bus that both its FFT unit and readout take.
    for bank, x in enumerate(bank_centre):
        fft = west_centre if bank < banks // 2 else east_centre
        buses.append((min(fft, x), max(fft, x), int(settings["FFT_WRITE_BITS"]), "fft"))
        buses.append((min(x, east_centre), max(x, east_centre), int(settings["READOUT_CONTROL_BITS"]), "readout"))
        buses.append((min(fft, x, east_centre), max(fft, x, east_centre), int(settings["BANK_READ_BITS"]), "read"))
    buses.append((min(port_centre), east_centre, int(settings["CFG_BUS_BITS"]), "cfg"))

    tracks = int(height / M6_PITCH)
    strap_tracks = math.ceil((2 * number("PDN_M6_WIDTH") + 2 * M6_SPACING) / M6_PITCH)
    usable = tracks - int(height / number("PDN_M6_PITCH")) * strap_tracks
    cuts = sorted({round(x, 3) for low, high, _, _ in buses for x in (low, high)} | {core[0], core[2]})
    worst, lines = 0, []
    for left, right in zip(cuts, cuts[1:]):
        x = (left + right) / 2
        kinds = {}
        for low, high, width_bits, kind in buses:
            if low < x < high:
                kinds[kind] = kinds.get(kind, 0) + width_bits
        demand = sum(kinds.values())
        worst = max(worst, demand)
        detail = ", ".join(f"{kind} {bits_}" for kind, bits_ in sorted(kinds.items()))
        lines.append(f"{left:8.1f} {right:8.1f} {demand:6d} {usable:6d}  {detail}")
    report = [f"{settings['BUS_LAYER']} tracks: {tracks} over {height:.2f} um, {usable} usable beside the grid",
              f"{'from':>8} {'to':>8} {'wires':>6} {'tracks':>6}  by bus", *lines,
              f"worst cut: {worst} wires on {usable} tracks ({100 * worst / usable:.0f}%)"]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:1] + report[-1:]))

    # PLAN
    with open(arguments.tcl, "w") as plan:
        plan.write(f"set plan_die {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        plan.write(f"set plan_core {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        plan.write("set plan_partitions {\n" + "".join(f"  {{{x:.3f} {y:.3f}}}\n" for x, y in partitions) + "}\n")
        plan.write("set plan_srams {\n" + "".join(f"  {{{b} {i} {x:.3f} {y:.3f} {o}}}\n" for b, i, x, y, o in srams) + "}\n")
        plan.write("set plan_regions {\n" + "".join(f"  {name} {{{' '.join(f'{v:.3f}' for v in box)}}}\n"
                                                  for name, box in regions.items()) + "}\n")
        plan.write("set plan_pins {\n" + "".join(f"  {{{name} {x:.3f} {y:.3f}}}\n" for name, x, y in pins) + "}\n")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, partitions at a gap of {gap:.3f} um, "
          f"SRAM row {sram_row:.1f} um from x = {sram_x0:.3f}")
    return 1 if worst > usable else 0


if __name__ == "__main__":
    sys.exit(main())
