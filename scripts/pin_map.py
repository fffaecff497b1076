#!/usr/bin/env python3
"""Writes the pin map of a routed block, edge by edge and in order, from its DEF."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}

# Order along each edge: west to east on the north and south edges, south
# to north on the west and east edges.
EDGES = ("north", "south", "west", "east")


# READER

def read_pins(path):
    units = die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = PIN.match(line)
                if match:
                    pin = {"name": match.group(1), "net": match.group(2), "special": "+ SPECIAL" in line,
                           "layers": [], "shapes": 0}
                    pins.append(pin)
                if pin is None:
                    continue
                for pattern, key in ((DIRECTION, "direction"), (USE, "use")):
                    found = pattern.search(line)
                    if found:
                        pin[key] = found.group(1)
                for layer in LAYER.findall(line):
                    pin["shapes"] += 1
                    if layer not in pin["layers"]:
                        pin["layers"].append(layer)
                placed = PLACED.search(line)
                if placed:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None or not pins:
        sys.exit(f"pin_map: {path} has no units, die area or pins")
    return units, die, pins


# EDGES
# A pin's origin lies half its length inside the edge that it sits on, so a
# reach of one micron finds the edge of every pin shape the flow draws.

def edge_of(at, die, reach):
    x, y = at
    if y >= die[3] - reach:
        return "north"
    if y <= die[1] + reach:
        return "south"
    if x <= die[0] + reach:
        return "west"
    if x >= die[2] - reach:
        return "east"
    return None


def runs(pins):
    """Consecutive bits of one bus, in order along the edge, become one row."""
    rows = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = rows[-1] if rows else None
        if (last and bit is not None and last["last"] is not None and last["base"] == base
                and abs(bit - last["last"]) == 1 and last["step"] in (0, bit - last["last"])
                and last["layer"] == pin["layers"][0] and last["direction"] == pin["direction"]):
            last["step"] = bit - last["last"]
            last["last"] = bit
            last["end"] = pin["along"]
            last["count"] += 1
            continue
        rows.append({"base": base, "first": bit, "last": bit, "step": 0, "start": pin["along"], "end": pin["along"],
                     "count": 1, "layer": pin["layers"][0], "direction": pin["direction"]})
    return rows


def label(row):
    if row["first"] is None:
        return f"``{row['base']}``"
    if row["count"] == 1:
        return f"``{row['base']}[{row['first']}]``"
    return f"``{row['base']}[{row['first']}:{row['last']}]``"


# WRITER

def table(header, rows):
    """A simple reStructuredText table, one line a row."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "no commit"
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rst", required=True, help="page to write")
    parser.add_argument("--title", default="Pin map")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]

    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["special"] or pin.get("use") in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if "at" not in pin or not pin["layers"]:
            sys.exit(f"pin_map: {pin['name']} is not placed")
        edge = edge_of(pin["at"], die, units)
        if edge is None:
            sys.exit(f"pin_map: {pin['name']} at {pin['at']} is on no edge")
        pin["direction"] = DIRECTIONS.get(pin.get("direction", ""), "?")
        pin["along"] = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
        edges[edge].append(pin)
    if not supplies:
        sys.exit(f"pin_map: {args.def_file} has no supply pins")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_map.py from {args.def_file} (sha256 {digest}) at {commit()}. Do not edit;",
        "   run the script again on a new layout.",
        "",
        args.title,
        "=" * len(args.title),
        "",
    ]
    lines += textwrap.wrap(
        f"The die is {width:.3f} x {height:.3f} um with its origin at the south-west corner. Positions are the "
        "centres of the pin shapes, measured along the edge: from the west end on the north and south edges, and "
        "from the south end on the west and east edges. Bus bits that follow each other along the edge share a "
        "row, written in the order in which they appear.", 100)
    lines.append("")
    for edge, members in edges.items():
        if not members:
            continue
        rows = runs(sorted(members, key=lambda pin: (pin["along"], pin["name"])))
        title = f"{edge.capitalize()} edge ({len(members)} pins)"
        lines += [title, "-" * len(title), ""]
        lines += table(("order", "pins", "dir", "count", "from (um)", "to (um)", "layer"),
                       [(index, label(row), row["direction"], row["count"], f"{row['start'] / units:.3f}",
                         f"{row['end'] / units:.3f}", row["layer"]) for index, row in enumerate(rows, 1)])
        lines.append("")

    lines += ["Supply pins", "-----------", ""]
    lines += table(("pin", "use", "layers", "shapes"),
                   [(f"``{pin['name']}``", pin.get("use", "?").lower(), " ".join(pin["layers"]), pin["shapes"])
                    for pin in supplies])
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    count = sum(len(members) for members in edges.values())
    sides = ", ".join(f"{edge} {len(members)}" for edge, members in edges.items())
    print(f"pin_map: {count} signal pins ({sides}), {len(supplies)} supply pins, die {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
