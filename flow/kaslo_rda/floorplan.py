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
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# READERS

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


def read_sizes(paths):
    """{cell: area} of every macro in some LEF files, in um2."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                              re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def scan_twin(master):
    """Flops are counted as the scan flops that replace them after the floorplan."""
    return re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)


def netlist_cell_area(path, sizes):
    """Standard-cell area of a synthesized netlist; macros are left out."""
    area, cells = 0.0, 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        master = scan_twin(master)
        if master not in sizes:
            raise SystemExit(f"floorplan: no LEF gives the cell {master}")
        area += sizes[master]
        cells += 1
    return area, cells


def def_cell_area(path, sizes):
    """Standard-cell area of a placed DEF, without taps and fillers."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"floorplan: {path} has no COMPONENTS section")
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section[1], re.M):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"floorplan: no LEF gives the cell {master}")
        area += sizes[master]
    return area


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


def box(values):
    return "{" + " ".join(f"{value:.3f}" for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeram7_256x256")
    parser.add_argument("--netlist", help="the top's synthesized netlist, for its own cell area")
    parser.add_argument("--partition-def", help="the partition's placed DEF, for its cell area")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="standard-cell LEF files")
    parser.add_argument("--tcl", required=True, help="the plan, as Tcl variables")
    parser.add_argument("--report", required=True, help="outline, channels and the wiring count at every vertical cut")
    arguments = parser.parse_args()
    settings = read_settings(arguments.config)
    number = lambda key: float(settings[key])
    report = []

    # OUTLINE
    # The height is the partition row, the band and the SRAM row, the band
    # cut to whole rows so that the SRAMs stand on the row grid, and must
    # come out at the frozen CORE_HEIGHT. The width is frozen at CORE_WIDTH;
    # the utilization that both levels' cells and the SRAMs give in it is
    # reported.
    part_width, part_height, part_pins = read_macro(arguments.partition_lef, "rda_port")
    sram_width, sram_height, _ = read_macro(arguments.sram_lef, arguments.sram)
    margin, channel_max = number("CORE_MARGIN"), number("CHANNEL_MAX")
    count = int(settings["PARTITION_COUNT"])
    banks, per_bank = int(settings["BANKS"]), int(settings["SRAMS_PER_BANK"])
    band = snap(number("BAND_HEIGHT"), ROW)
    height = snap(part_height + band + sram_height, ROW, up=True)
    width = number("CORE_WIDTH")
    sram_area = banks * per_bank * sram_width * sram_height
    failed = []
    if abs(height + int(settings["PORT_BUFFER_ROWS"]) * ROW - number("CORE_HEIGHT")) > 1e-3:
        failed.append(f"the strip is {height:.3f} um high with the port buffer rows under it, "
                      f"the frozen core {number('CORE_HEIGHT'):.3f}")
    if arguments.netlist and arguments.partition_def:
        sizes = read_sizes(arguments.cell_lef)
        top_cells, top_count = netlist_cell_area(arguments.netlist, sizes)
        part_cells = def_cell_area(arguments.partition_def, sizes)
        total = count * part_cells + top_cells + sram_area
        report.append(f"cells: top {top_count} cells, {top_cells:.1f} um2 with scan flops; "
                      f"partition {part_cells:.1f} um2 placed; SRAMs {sram_area:.1f} um2")
    else:
        total = None
        report.append("cells: not measured (no netlist or partition DEF given)")
    pair = 2 * sram_width + number("PIN_CHANNEL")
    sram_row = banks * per_bank // 2 * pair
    least = max(sram_row + 2 * number("REGION_WIDTH_MIN"), count * part_width)
    if width < least:
        failed.append(f"the frozen width {width:.3f} um is under {least:.3f} um, the least that holds both rows")
    # Rows of port buffers under the partition row take part of the core's
    # south margin, so that the die stays as frozen.
    buffer_rows = int(settings["PORT_BUFFER_ROWS"]) * ROW
    if buffer_rows >= margin:
        failed.append(f"{buffer_rows:.2f} um of port buffer rows leave no south margin")
    core = (margin, margin - buffer_rows, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    base = margin
    share = f"{100 * total / (width * (core[3] - core[1])):.1f}%" if total else "not measured"
    report.append(f"core: {width:.3f} x {core[3] - core[1]:.3f} um = {width * (core[3] - core[1]):.0f} um2, aspect {width / height:.2f}, "
                  f"utilization {share}")
    report.append(f"die: {die[2]:.3f} x {die[3]:.3f} um = {die[2] * die[3]:.0f} um2")

    # PARTITIONS
    # Equal pitch in lane order, the row centred in the core.
    gap = min(channel_max, snap((width - count * part_width) / (count - 1), SITE))
    row = count * part_width + (count - 1) * gap
    start = core[0] + snap((width - row) / 2, SITE)
    partitions = [(start + index * (part_width + gap), base) for index in range(count)]

    # SRAM ROW
    # Facing pairs (MY west, R0 east) around a pin channel, pairs back to
    # back, banks west to east, flush with the core's top edge.
    sram_y = base + part_height + band
    regions_width = width - sram_row
    west = snap(regions_width * number("WEST_REGION_SHARE"), SITE)
    sram_x0 = core[0] + west
    srams = []
    for bank in range(banks):
        for index in range(per_bank):
            pair_x = sram_x0 + (bank * per_bank + index) // 2 * pair
            facing_east = index % 2 == 0
            x = pair_x if facing_east else pair_x + sram_width + number("PIN_CHANNEL")
            srams.append((bank, index, x, sram_y, "MY" if facing_east else "R0"))
    sram_x1 = sram_x0 + sram_row

    # LOGIC REGIONS
    # The end units above the band's lower half at each end of the SRAM
    # row; each port's bus stage in the band's lower half over its
    # partition; each bank in the band's upper half under its SRAMs and in
    # its pin channels.
    band_y = base + part_height
    band_middle = band_y + snap(band / 2, ROW)
    regions = {
        "west": (settings["WEST_REGION_UNITS"], [(core[0], band_middle, sram_x0, core[3])]),
        "east": (settings["EAST_REGION_UNITS"], [(sram_x1, band_middle, core[2], core[3])]),
    }
    for index, (x, _) in enumerate(partitions):
        regions[f"port{index}"] = (settings["PORT_REGION_UNITS"].replace("N", str(index)),
                                   [(x, band_y, x + part_width, band_middle)])
    for bank in range(banks):
        left = sram_x0 + bank * per_bank // 2 * pair
        boxes = [(left, band_middle, left + per_bank // 2 * pair, sram_y)]
        for pair_index in range(per_bank // 2):
            channel_x = left + pair_index * pair + sram_width
            boxes.append((channel_x, sram_y, channel_x + number("PIN_CHANNEL"), core[3]))
        regions[f"bank{bank}"] = (settings["BANK_REGION_UNITS"].replace("B", str(bank)), boxes)

    # CHANNELS
    # Every space between two macros, or a macro and the core's edge, that
    # is narrower than CHANNEL_MAX along its whole length. Those too narrow
    # for useful cells get a placement blockage; a sliver under a row's
    # height gets no row anyway.
    channels = [("partition gap", gap, part_height)]
    channels.append(("band", band, row))
    channels.append(("SRAM pin channel", number("PIN_CHANNEL"), sram_height))
    channels.append(("SRAM pairs, back to back", 0.0, sram_height))
    channels.append(("SRAM row to core top", core[3] - sram_y - sram_height, sram_row))
    blockages = []
    if ROW <= core[3] - sram_y - sram_height < number("CHANNEL_MIN"):
        blockages.append((sram_x0, sram_y + sram_height, sram_x1, core[3]))
    if 0 < gap < number("CHANNEL_MIN"):
        blockages += [(x + part_width, base, x + part_width + gap, base + part_height) for x, _ in partitions[:-1]]
    report.append(f"{'channel':32} {'width':>8} {'length':>8}")
    for name, size, length in channels:
        report.append(f"{name:32} {size:8.3f} {length:8.1f}")
    widest = max(size for _, size, _ in channels)
    report.append(f"widest channel: {widest:.3f} um (at most {channel_max:g})")
    report.append(f"partition row {row:.1f} um from x = {start:.3f}, ends of {start - core[0]:.1f} and "
                  f"{core[2] - start - row:.1f} um; SRAM row {sram_row:.1f} um from x = {sram_x0:.3f}; "
                  f"regions {west:.1f} and {core[2] - sram_x1:.1f} um wide")

    # CLOCK TRUNK
    # Buffer sites along the middle of the band: the root under the core
    # clock pin and a binary tree of taps, which are kept clear of cells
    # until the trunk is built.
    middle = (die[0] + die[2]) / 2
    trunk_y = snap(band_y + band / 2, ROW)
    levels = int(settings["TRUNK_LEVELS"])
    trunk = [(0, middle)]
    span = width / 2
    for level in range(1, levels + 1):
        span /= 2
        previous = [x for depth, x in trunk if depth == level - 1]
        trunk += [(level, x + side * span) for x in previous for side in (-1, 1)]
    site_width, site_height = number("TRUNK_SITE_WIDTH"), 2 * ROW
    trunk_sites = [(level, snap(x - site_width / 2, SITE), trunk_y) for level, x in trunk]
    report.append(f"clock trunk: {len(trunk)} buffer sites on {levels + 1} levels at y = {trunk_y:.2f} um, "
                  f"leaves {2 * span:.1f} um apart")

    # PINS
    pins = []
    for index, (x, _) in enumerate(partitions):
        for lane in "ab":
            for name, (pin_x, pin_y) in part_pins.items():
                if name.startswith(f"rx{lane}_") and pin_y < part_height / 2:
                    pins.append((f"phy{index}_{name}", x + pin_x, die[1]))
    spans = [
        (settings["NORTH_WEST_PINS"], core[0], sram_x0),
        (settings["NORTH_MIDDLE_PINS"], middle - 5, middle + 5),
        (settings["NORTH_EAST_PINS"], sram_x1, core[2]),
    ]
    for index, (x, _) in enumerate(partitions):
        names = settings["NORTH_PARTITION_PINS"].replace("2N+1", str(2 * index + 1)).replace("2N", str(2 * index))
        names = settings.get(f"NORTH_PARTITION_{index}_FIRST_PINS", "") + " " + names
        names += " " + settings.get(f"NORTH_PARTITION_{index}_PINS", "")
        spans.append((names, x, x + part_width))
    for names, begin, end in spans:
        names = bits(names)
        step = (end - begin) / len(names)
        pins += [(name, begin + step * (at + 0.5), die[3]) for at, name in enumerate(names)]

    # WIRING AT EACH VERTICAL CUT
    bank_centre = [sram_x0 + (bank + 0.5) * (per_bank // 2) * pair for bank in range(banks)]
    port_centre = [x + part_width / 2 for x, _ in partitions]
    west_centre = (core[0] + sram_x0) / 2
    east_centre = (sram_x1 + core[2]) / 2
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
    report += [f"{settings['BUS_LAYER']} tracks: {tracks} over {height:.2f} um, {usable} usable beside the grid",
               f"{'from':>8} {'to':>8} {'wires':>6} {'tracks':>6}  by bus", *lines,
               f"worst cut: {worst} wires on {usable} tracks ({100 * worst / usable:.0f}%)"]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # PLAN
    with open(arguments.tcl, "w") as plan:
        plan.write(f"set plan_die {box(die)}\n")
        plan.write(f"set plan_core {box(core)}\n")
        if total:
            plan.write(f"set plan_partition_cells {part_cells:.1f}\n")
        plan.write("set plan_partitions {\n" + "".join(f"  {{{x:.3f} {y:.3f}}}\n" for x, y in partitions) + "}\n")
        plan.write("set plan_srams {\n" + "".join(f"  {{{b} {i} {x:.3f} {y:.3f} {o}}}\n" for b, i, x, y, o in srams) + "}\n")
        plan.write("set plan_regions {\n" + "".join(
            f"  {name} {{{units}}} {{{' '.join(box(area) for area in boxes)}}}\n"
            for name, (units, boxes) in regions.items()) + "}\n")
        plan.write("set plan_blockages {\n" + "".join(f"  {box(area)}\n" for area in blockages) + "}\n")
        plan.write("set plan_trunk {\n" + "".join(f"  {{{level} {box((x, y, x + site_width, y + site_height))}}}\n"
                                                for level, x, y in trunk_sites) + "}\n")
        plan.write("set plan_pins {\n" + "".join(f"  {{{name} {x:.3f} {y:.3f}}}\n" for name, x, y in pins) + "}\n")

    if widest > channel_max:
        failed.append(f"a channel of {widest:.3f} um is wider than {channel_max:g}")
    if worst > usable:
        failed.append(f"{worst} wires cross a cut of {usable} tracks")
    for reason in failed:
        print(f"floorplan: {reason}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
