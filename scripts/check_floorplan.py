#!/usr/bin/env python3
"""Holds a placed partition, and the flow's settings, to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CHANNEL_MAX_UM = 12.0
SLVT_MAX_SHARE = 0.32
ASPECT_TOLERANCE = 0.5
SCAN_ENABLE_FANOUT_MAX = 64
ROW_HEIGHT = 0.27
SCAN_FLOP_AREA = 1.35 * 0.27
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# READERS

def read_settings(path):
    """The exported variables of a make include."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def read_lef(paths):
    """{cell: (width, height, {pin: direction})}, in microns."""
    cells = {}
    for path in paths:
        name, pin, size, pins = None, None, None, {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, size, pins = words[1], None, {}
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                pins[pin] = words[1]
            elif name and words[:2] == ["END", name]:
                cells[name] = (*size, pins)
                name = None
    return cells


def read_def(path):
    """Die, core rows, components, pins and signal nets of a DEF file."""
    text = Path(path).read_text().replace("\\[", "[").replace("\\]", "]")
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale)
                      for x, y, count, step in rows]

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")
        return [entry.strip() for entry in re.split(r"^\s*- ", found[1], flags=re.M) if entry.strip()]

    design["components"] = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][words[0]] = {
            "master": words[1],
            "status": place[1] if place else "UNPLACED",
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
        }
    design["pins"] = {}
    for entry in section("PINS"):
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "layer": layer[1] if layer else None,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
            "special": "+ SPECIAL" in entry,
        }
    design["nets"] = {}
    for entry in section("NETS"):
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        self.failed += not passed


def area_of(design, cells, keep):
    return sum(cells[part["master"]][0] * cells[part["master"]][1]
               for name, part in design["components"].items() if keep(part["master"]))


def core_box(design):
    """The core as the rows span it."""
    rows, height = design["rows"], design["row_height"]
    return min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + height


def check_outline(report, floorplan, cells, settings):
    x0, y0, x1, y1 = core_box(floorplan)
    core = (x1 - x0) * (y1 - y0)
    logic = area_of(floorplan, cells, lambda master: not PHYSICAL.match(master))
    share = 100 * logic / core
    target = float(settings["CORE_UTILIZATION"])
    report.item("utilization", target - 1.5 <= share <= target + 0.05,
                f"{share:.2f}% of the {core:.1f} um2 core at the floorplan (target {target:g}%)")

    width, height = x1 - x0, y1 - y0
    frozen = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
    report.item("outline", abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3,
                f"core {width:.3f} x {height:.3f} um (frozen at {frozen[0]:.3f} x {frozen[1]:.3f})")


def check_keepouts(report, placed, cells):
    x0, y0, x1, y1 = core_box(placed)
    outside = [name for name, part in placed["components"].items()
               if part["at"] and not PHYSICAL.match(part["master"]) and not (
                   x0 - 1e-6 <= part["at"][0] and part["at"][0] + cells[part["master"]][0] <= x1 + 1e-6
                   and y0 - 1e-6 <= part["at"][1] and part["at"][1] + cells[part["master"]][1] <= y1 + 1e-6)]
    unplaced = [name for name, part in placed["components"].items() if part["status"] == "UNPLACED"]
    report.item("keepouts/core_margin", not outside, f"{len(outside)} cells outside the core rows {some(outside)}")
    report.item("keepouts/placed", not unplaced, f"{len(unplaced)} cells unplaced {some(unplaced)}")


def check_pins(report, placed, settings):
    layer = settings["IO_PLACER_V"]
    strap_layer = settings["PDN_STRAP_LAYER"]
    die = placed["die"]
    signals = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    supplies = {name: pin for name, pin in placed["pins"].items() if pin["special"]}
    wrong = [name for name, pin in signals.items() if pin["layer"] != layer]
    report.item("pins/layer", not wrong, f"{len(signals)} signal pins, {len(wrong)} off {layer} {some(wrong)}")
    wrong = [name for name, pin in supplies.items() if pin["layer"] != strap_layer]
    report.item("pins/supply_layer", supplies and not wrong,
                f"supply pins {', '.join(sorted(supplies)) or 'none'} on {strap_layer}")
    south = {name for name in signals if re.match(r"rx[ab]_", name)}
    unplaced = [name for name, pin in signals.items() if pin["at"] is None]
    report.item("pins/placed", not unplaced, f"{len(unplaced)} pins unplaced {some(unplaced)}")
    if unplaced:
        return
    edge = 1.0
    wrong = [name for name in south if signals[name]["at"][1] > die[1] + edge]
    wrong += [name for name in set(signals) - south if signals[name]["at"][1] < die[3] - edge]
    report.item("pins/sides", not wrong, f"lane pins south, {len(signals) - len(south)} others north; {len(wrong)} misplaced {some(wrong)}")
    lane_a = [signals[name]["at"][0] for name in south if name.startswith("rxa_")]
    lane_b = [signals[name]["at"][0] for name in south if name.startswith("rxb_")]
    report.item("pins/lane_order", lane_a and lane_b and max(lane_a) < min(lane_b),
                f"lane a spans {min(lane_a):.1f} to {max(lane_a):.1f} um, lane b {min(lane_b):.1f} to {max(lane_b):.1f} um")


def check_layers(report, settings, limits):
    wanted = limits.get("routing", {}).get("top_layer")
    given = settings.get("MAX_ROUTING_LAYER")
    report.item("routing/top_layer", wanted is not None and given == wanted, f"the flow routes up to {given}, the limit is {wanted}")
    wanted = limits.get("routing", {}).get("top_supply_layer")
    given = settings.get("PDN_STRAP_LAYER")
    report.item("routing/supply_layer", wanted is not None and given == wanted, f"the grid's top straps are on {given}, the limit is {wanted}")


def check_thresholds(report, placed):
    logic = [part["master"] for part in placed["components"].values() if not PHYSICAL.match(part["master"])]
    slvt = sum(master.endswith("_SL") for master in logic)
    share = slvt / len(logic) if logic else 1.0
    report.item("slvt_share", share <= SLVT_MAX_SHARE, f"{slvt} of {len(logic)} cells are SLVT, {100 * share:.1f}% (at most {100 * SLVT_MAX_SHARE:g}%)")


def check_scan(report, placed, cells, settings):
    components, nets = placed["components"], placed["nets"]
    loads, driver = {}, {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                if pin in placed["pins"] and pin.startswith(("scan_out", "part_", "cfg_ack", "cfg_rdata", "stat_")):
                    loads.setdefault(net, []).append((owner, pin))
                else:
                    driver[net] = (owner, pin)
            elif owner in components:
                direction = cells[components[owner]["master"]][2].get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (owner, pin)
                else:
                    loads.setdefault(net, []).append((owner, pin))
    net_of = {(owner, pin): net for net, pins in nets.items() for owner, pin in pins}

    def passing(master):
        return re.match(r"(BUF|INV|HB|ICG)", master)

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if not passing(master):
                return None
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    def next_links(net):
        """Scan inputs and the output port reached from a net, through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif owner != "PIN" and pin == "SI":
                    found.append((owner, pin))
                elif owner != "PIN" and re.match(r"(BUF|INV|HB)", components[owner]["master"]):
                    waiting.append(net_of.get((owner, "Y")))
        return found

    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    plain = [name for name, part in components.items() if re.match(r"DFF|DFFH", part["master"])]
    report.item("scan/flops", not plain, f"{len(flops)} scan flops, {len(plain)} flops left unswapped {some(plain)}")

    stitched = set()
    for index, clock in enumerate(settings["SCAN_CHAINS"].split()):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        chain, problems, net = [], [], start
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                problems.append(f"{len(links)} links after {chain[-1] if chain else f'scan_in[{index}]'}")
                break
            owner, pin = links[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"ends on {pin}")
                break
            if owner in stitched:
                problems.append(f"{owner} stands twice")
                break
            chain.append(owner)
            stitched.add(owner)
            net = net_of.get((owner, "QN"))
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {clock}:
            problems.append(f"clocked from {sorted(map(str, clocks))}")
        if chain and re.search(r"_sync\.stage(\[\d+\])?(\$|$)|_sync\.stage1(\$|$)", chain[-1]):
            problems.append(f"ends on the first stage of a synchronizer, {chain[-1]}")
        report.item(f"scan/chain{index}", chain and not problems,
                    f"{len(chain)} flops on {clock} from scan_in[{index}] to scan_out[{index}]" + (f"; {'; '.join(problems)}" if problems else ""))
    loose = sorted(flops - stitched)
    report.item("scan/stitched", not loose, f"{len(loose)} scan flops in no chain {some(loose)}")

    enable = settings["SCAN_ENABLE"]
    direct = [pin for pin in loads.get(net_of.get(("PIN", enable)), [])]
    report.item("scan/enable_tree", len(direct) <= SCAN_ENABLE_FANOUT_MAX,
                f"{enable} drives {len(direct)} pins itself (a buffer tree keeps it to {SCAN_ENABLE_FANOUT_MAX} or fewer)")


def check_top(report, top, cells, settings, limits, partition_logic):
    """The top's strip: outline, partitions, band, SRAM pairs, pins and layers."""
    components = top["components"]
    own = sum(cells[part["master"]][0] * cells[part["master"]][1] for part in components.values()
              if not PHYSICAL.match(part["master"]) and re.match(r"SDFH|DFFHQN", part["master"]) is None
              and part["master"] in cells and cells[part["master"]][1] < 1)
    flops = sum(1 for part in components.values() if re.match(r"SDFH|DFFHQN", part["master"]))
    own += flops * SCAN_FLOP_AREA
    srams = sum(cells[part["master"]][0] * cells[part["master"]][1] for part in components.values()
                if part["master"].startswith("fakeram"))
    x0, y0, x1, y1 = core_box(top)
    frozen = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
    report.item("top/outline", abs(x1 - x0 - frozen[0]) < 1e-3 and abs(y1 - y0 - frozen[1]) < 1e-3,
                f"core {x1 - x0:.3f} x {y1 - y0:.3f} um (frozen at {frozen[0]:.3f} x {frozen[1]:.3f})")
    share = 100 * (own + 8 * partition_logic + srams) / ((x1 - x0) * (y1 - y0))
    target = float(settings["TOP_UTILIZATION"])
    report.item("top/utilization", share <= target + 2.0,
                f"the top's own cells take {own:.0f} um2 with scan flops; with the partitions' and the SRAMs' "
                f"{share:.2f}% of the core (planned {target:g}%, at most {target + 2:g}%)")
    blocks = {name: part for name, part in components.items() if part["master"] == "rda_port"}
    srams = {name: part for name, part in components.items() if part["master"].startswith("fakeram")}
    ordered = sorted(blocks, key=lambda name: int(re.search(r"(\d+)$", name)[1]))
    places = [blocks[name]["at"] for name in ordered]
    width, height = cells["rda_port"][:2]
    wrong = [name for name in ordered if blocks[name]["orient"] != "N" or blocks[name]["status"] not in ("FIXED", "FIRM")]
    report.item("top/partition_orientation", len(ordered) == 8 and not wrong, f"{len(ordered)} partitions, {len(wrong)} not fixed in R0 {some(wrong)}")
    gaps = [round(b[0] - a[0] - width, 3) for a, b in zip(places, places[1:])]
    report.item("top/partition_row", gaps and len({y for _, y in places}) == 1 and len(set(gaps)) == 1 and 0 <= gaps[0] <= CHANNEL_MAX_UM,
                f"in lane order at gaps of {sorted(set(gaps))} um (equal, at most {CHANNEL_MAX_UM:g})")

    sram_width, sram_height = cells[next(iter(srams.values()))["master"]][:2] if srams else (0, 0)
    row = sorted(srams.values(), key=lambda part: part["at"][0])
    band = min(part["at"][1] for part in row) - (places[0][1] + height) if row and places else -1
    report.item("top/band", 0 <= band <= CHANNEL_MAX_UM, f"{band:.2f} um between the partitions and the SRAM row (at most {CHANNEL_MAX_UM:g})")
    orients = [part["orient"] for part in row]
    pairs = orients == ["FN", "N"] * (len(row) // 2)
    spaces = [round(b["at"][0] - a["at"][0] - sram_width, 3) for a, b in zip(row, row[1:])]
    channels, backs = spaces[0::2], spaces[1::2]
    report.item("top/sram_pairs", len(row) == 16 and pairs,
                f"{len(row)} SRAMs as facing pairs (MY west, R0 east): {'yes' if pairs else ' '.join(orients)}")
    report.item("top/sram_channels", spaces and max(spaces) <= CHANNEL_MAX_UM and min(spaces) >= 0,
                f"pin channels of {sorted(set(channels))} um, pairs {sorted(set(backs))} um apart (at most {CHANNEL_MAX_UM:g})")

    signals = {name: pin for name, pin in top["pins"].items() if not pin["special"]}
    supplies = {name: pin for name, pin in top["pins"].items() if pin["special"]}
    wanted = limits.get("routing", {}).get("top_supply_layer")
    report.item("top/supply_layer", supplies and all(pin["layer"] == wanted for pin in supplies.values()),
                f"supply pins on {sorted({pin['layer'] for pin in supplies.values()})}, the limit is {wanted}")
    die, misplaced = top["die"], []
    for name, pin in signals.items():
        lane = re.match(r"phy(\d)_rx([ab])_", name)
        if lane:
            left = places[int(lane[1])][0]
            half = left + width / 2
            inside = left <= pin["at"][0] <= half if lane[2] == "a" else half <= pin["at"][0] <= left + width
            if pin["at"][1] > die[1] + 1 or not inside:
                misplaced.append(name)
        elif pin["at"][1] < die[3] - 1:
            misplaced.append(name)
    report.item("top/pins", signals and not misplaced,
                f"{len(signals)} signal pins: lane pins south under their partition's lane, the rest north; {len(misplaced)} misplaced {some(misplaced)}")
    given, layer = settings.get("MAX_ROUTING_LAYER"), limits.get("routing", {}).get("top_layer")
    report.item("top/routing_layer", given == layer, f"the flow routes up to {given}, the limit is {layer}")


def some(names, count=3):
    names = sorted(names)
    return f"({', '.join(names[:count])}{' ...' if len(names) > count else ''})" if names else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the partition's flow settings")
    parser.add_argument("--limits", required=True, help="the partition's locked sign-off limits")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--top", help="DEF of the top's floorplan")
    parser.add_argument("--top-config", help="the top's flow settings")
    parser.add_argument("--top-limits", help="the top's locked sign-off limits")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)
    cells = read_lef(arguments.lef)
    floorplan, placed = read_def(arguments.floorplan), read_def(arguments.placed)
    for design in (floorplan, placed):
        design["row_height"] = ROW_HEIGHT
        unknown = {part["master"] for part in design["components"].values()} - cells.keys()
        if unknown:
            raise SystemExit(f"check_floorplan: no LEF gives the cells {some(unknown)}")

    report = Report()
    check_outline(report, floorplan, cells, settings)
    check_keepouts(report, placed, cells)
    check_pins(report, placed, settings)
    check_layers(report, settings, limits)
    check_thresholds(report, placed)
    check_scan(report, placed, cells, settings)
    if arguments.top:
        with open(arguments.top_limits, "rb") as file:
            top_limits = tomllib.load(file)
        top = read_def(arguments.top)
        top["row_height"] = ROW_HEIGHT
        partition_logic = area_of(placed, cells, lambda master: not PHYSICAL.match(master))
        check_top(report, top, cells, read_settings(arguments.top_config), top_limits, partition_logic)
    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
