#!/usr/bin/env python3
"""Counts the signal nets across every vertical cut of the placed top against the horizontal tracks."""

import argparse
import bisect
import math
import re
import sys
from collections import Counter
from pathlib import Path

# The global router is given 70% of the usable tracks. The rest is kept for
# the M6-M7 via landings under the M7 grid and the clock trunk (about 10%),
# and for the detours of the detailed router around vias and pin access
# (about 20%).
CEILING = 0.70
BUS_LAYER = "M6"
BAND_LAYERS = ("M4", "M2")
RAIL_LAYER = "M2"
REGIONS = ("partition row", "band", "SRAM row")
WORST_UNITS = 6


class Unreadable(Exception):
    pass


# READERS

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"the settings give no {name}")
    return float(settings[name])


def read_lef(paths):
    """Layers {name: (direction, pitch, spacing)} and macros {name: size, class, pins, top layer}."""
    layers, macros = {}, {}
    for path in paths:
        layer, macro, pin = None, None, None
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = layers.setdefault(words[1], {"direction": None, "pitch": None, "spacing": None})
            elif words[0] == "MACRO":
                layer = None
                macro = macros.setdefault(words[1], {"size": None, "class": None, "pins": {}, "layers": set()})
                name = words[1]
            elif layer is not None and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer is not None and words[0] == "PITCH" and layer["pitch"] is None:
                values = [float(word) for word in words[1:] if word != ";"]
                layer["pitch"] = values[-1] if layer["direction"] == "HORIZONTAL" else values[0]
            elif layer is not None and words[0] == "SPACING" and layer["spacing"] is None and words[2:] == [";"]:
                layer["spacing"] = float(words[1])
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and words[0] == "LAYER":
                macro["layers"].add(words[1])
            elif macro is not None and pin and words[0] == "RECT" and pin not in macro["pins"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif macro is not None and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro is not None and words[:2] == ["END", name]:
                if macro["size"] is None:
                    raise Unreadable(f"{path}: macro {name} has no SIZE")
                macro = None
    return layers, macros


def statements(lines, name, path):
    """The '- ... ;' statements of a DEF section, as one string each."""
    found, current = [], None
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            if current is not None:
                raise Unreadable(f"{path}: {name} entry without ';' before '{text[:40]}'")
            current = text
        elif current is not None:
            current += " " + text
        else:
            raise Unreadable(f"{path}: unparsed line in {name}: '{text[:60]}'")
        if current is not None and current.endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}: {name} ends inside an entry")
    return found


def read_def(path):
    lines = Path(path).read_text().replace("\\[", "[").replace("\\]", "]").splitlines()
    design = {"rows": [], "sections": {}}
    section, body = None, []
    for line in lines:
        words = line.split()
        if section:
            if words[:2] == ["END", section]:
                design["sections"][section] = body
                section, body = None, []
            else:
                body.append(line)
        elif words[:1] == ["UNITS"]:
            design["scale"] = int(words[3])
        elif words[:1] == ["ROW"]:
            design["rows"].append((int(words[3]), int(words[4])))
        elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
            section = words[0]
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in design["sections"]:
            raise Unreadable(f"{path}: no {name} section")
    if "scale" not in design or not design["rows"]:
        raise Unreadable(f"{path}: no UNITS or ROW lines")
    scale = design["scale"]

    design["components"] = {}
    for entry in statements(design["sections"]["COMPONENTS"], "COMPONENTS", path):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        words = entry.split()
        if not place:
            raise Unreadable(f"{path}: component {words[1]} is not placed")
        design["components"][words[1]] = (words[2], int(place[1]) / scale, int(place[2]) / scale, place[3])

    design["pins"] = {}
    for entry in statements(design["sections"]["PINS"], "PINS", path):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place and "+ SPECIAL" not in entry and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][entry.split()[1]] = (int(place[1]) / scale, int(place[2]) / scale)

    design["nets"] = {}
    for entry in statements(design["sections"]["NETS"], "NETS", path):
        head, _, options = entry[2:].rstrip(";").partition(" + ")
        words = head.split()
        use = re.search(r"USE (\w+)", options)
        if use and use[1] != "SIGNAL":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        if " ".join(words[1:]) != " ".join(f"( {a} {b} )" for a, b in connections):
            raise Unreadable(f"{path}: unparsed net '{entry[:80]}'")
        design["nets"][words[0]] = connections
    return design


# GEOMETRY

def pin_place(component, pin, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if macros[master]["class"] != "BLOCK" or pin not in macros[master]["pins"]:
        return x + width / 2, y + height / 2
    px, py = macros[master]["pins"][pin]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    if orient not in ("N", "FN", "S", "FS"):
        raise Unreadable(f"macro orientation {orient} is not handled")
    return x + px, y + py


def tracks(layer, height):
    return int(height / layer["pitch"] + 1e-9)


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEF files")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--out", help="also write the table here")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        for path in [arguments.def_file, arguments.config, *arguments.lef]:
            if not Path(path).is_file():
                raise Unreadable(f"no file {path}")
        settings = read_settings(arguments.config)
        layers, macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)

        # Rows, macros and regions
        scale = design["scale"]
        row_ys = sorted({y for _, y in design["rows"]})
        row_height = (row_ys[1] - row_ys[0]) / scale
        core_x0 = min(x for x, _ in design["rows"]) / scale
        core_y0, core_y1 = row_ys[0] / scale, row_ys[-1] / scale + row_height
        core_x1 = core_x0 + setting(settings, "CORE_WIDTH")
        unknown = {part[0] for part in design["components"].values()} - macros.keys()
        if unknown:
            raise Unreadable(f"no LEF gives the cells {sorted(unknown)[:3]}")
        sram_master = settings.get("SRAM_MASTER")
        if not sram_master:
            raise Unreadable("the settings give no SRAM_MASTER")
        blocks = [(name, part) for name, part in design["components"].items() if macros[part[0]]["class"] == "BLOCK"]
        srams = [part for _, part in blocks if part[0] == sram_master]
        partitions = [part for _, part in blocks if part[0] != sram_master]
        if not srams or not partitions:
            raise Unreadable("the DEF has no SRAMs or no partitions")
        partition_top = max(part[2] + macros[part[0]]["size"][1] for part in partitions)
        sram_bottom = min(part[2] for part in srams)
        bounds = [(core_y0, partition_top), (partition_top, sram_bottom), (sram_bottom, core_y1)]

        # Usable horizontal tracks
        for name in (BUS_LAYER, *BAND_LAYERS):
            layer = layers.get(name)
            if not layer or layer["direction"] != "HORIZONTAL" or not layer["pitch"] or layer["spacing"] is None:
                raise Unreadable(f"the technology LEF gives no horizontal pitch and spacing for {name}")
        bus = layers[BUS_LAYER]
        strap_tracks = math.ceil((2 * setting(settings, "PDN_M6_WIDTH") + 2 * bus["spacing"]) / bus["pitch"] - 1e-9)
        strap_pitch = setting(settings, "PDN_M6_PITCH")
        capacity = []
        for index, (low, high) in enumerate(bounds):
            height = high - low
            per_layer = {BUS_LAYER: tracks(bus, height) - int(height / strap_pitch) * strap_tracks}
            if REGIONS[index] == "band":
                for name in BAND_LAYERS:
                    per_layer[name] = tracks(layers[name], height)
                # One M2 track a row is taken by the rail.
                per_layer[RAIL_LAYER] -= int(height / row_height + 1e-9) + 1
            capacity.append(per_layer)
        say(f"core {core_x0:.2f} to {core_x1:.2f} um; regions by y: "
            + ", ".join(f"{REGIONS[i]} {low:.2f}-{high:.2f}" for i, (low, high) in enumerate(bounds)))
        for index, per_layer in enumerate(capacity):
            say(f"  {REGIONS[index]:13s} tracks " + ", ".join(f"{name} {count}" for name, count in per_layer.items())
                + f" = {sum(per_layer.values())}")
        say(f"  {BUS_LAYER} straps: {strap_tracks} tracks every {strap_pitch} um; ceiling {CEILING:.0%}")

        # Cuts
        step = setting(settings, "CUT_STEP")
        cuts = {round(core_x0 + k * step, 3) for k in range(int((core_x1 - core_x0) / step) + 1)}
        for name, part in blocks:
            width = macros[part[0]]["size"][0]
            cuts.update((round(part[1], 3), round(part[1] + width, 3)))
        cuts = sorted(cuts)

        # Nets across each cut
        crossing = [[0] * (len(cuts) + 1) for _ in REGIONS]
        spans = []
        for net, connections in design["nets"].items():
            places = []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in design["pins"]:
                        raise Unreadable(f"net {net} names a pin {pin} that is not placed")
                    places.append(design["pins"][pin])
                elif instance in design["components"]:
                    places.append(pin_place(design["components"][instance], pin, macros))
                else:
                    raise Unreadable(f"net {net} names an unknown instance {instance}")
            if len(places) < 2:
                continue
            xs = [x for x, _ in places]
            first = bisect.bisect_right(cuts, min(xs))
            last = bisect.bisect_left(cuts, max(xs))
            if first >= last:
                continue
            touched = {0 if y < partition_top else 1 if y < sram_bottom else 2 for _, y in places}
            # A net whose pins lie in two or three regions can cross in any of
            # them, so it is charged to all three.
            for region in (touched if len(touched) == 1 else range(3)):
                crossing[region][first] += 1
                crossing[region][last] -= 1
            spans.append((net, first, last, touched, connections))
        for region in range(3):
            total = 0
            for index in range(len(cuts)):
                total += crossing[region][index]
                crossing[region][index] = total

        # Table
        say()
        say(f"{'x um':>8s}  " + "  ".join(f"{name:>22s}" for name in REGIONS))
        say(f"{'':8s}  " + "  ".join(f"{'nets':>7s} {'tracks':>7s} {'share':>6s}" for _ in REGIONS))
        over = 0
        for index, x in enumerate(cuts):
            cells = []
            for region in range(3):
                nets, available = crossing[region][index], sum(capacity[region].values())
                share = nets / available
                over += share > CEILING
                cells.append(f"{nets:7d} {available:7d} {share:6.0%}" + ("!" if share > CEILING else " "))
            say(f"{x:8.2f}  " + " ".join(cells))

        # Worst cut of each region
        say()
        for region in range(3):
            index = max(range(len(cuts)), key=lambda i: crossing[region][i])
            available = sum(capacity[region].values())
            nets = crossing[region][index]
            units = Counter()
            for net, first, last, touched, connections in spans:
                if first <= index < last and (region in touched or len(touched) > 1):
                    names = sorted({unit_of(instance) for instance, _ in connections})
                    units[" + ".join(names[:3]) + (" ..." if len(names) > 3 else "")] += 1
            say(f"worst {REGIONS[region]}: x = {cuts[index]:.2f} um, {nets} nets on {available} tracks "
                f"({nets / available:.0%}), {'over' if nets > CEILING * available else 'within'} the ceiling")
            for name, count in units.most_common(WORST_UNITS):
                say(f"    {count:6d}  {name}")
        say(f"check_cuts: {over} cut regions over {CEILING:.0%} of {len(cuts)} cuts")
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        say(f"check_cuts: cannot check: {error}")
        status = 2
    else:
        status = 1 if over else 0
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return status


def unit_of(instance):
    if instance == "PIN":
        return "top pin"
    found = re.match(r"(g_\w+\[\d+\]|u_\w+)", instance)
    return found[1] if found else "top cells"


if __name__ == "__main__":
    sys.exit(main())
