#!/usr/bin/env python3
"""Holds a level's placed or final layout to the SLVT share and, for the top, to its utilization."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class InputError(Exception):
    pass


# READERS

def read_lef(paths):
    """{cell: (width, height)} and {site: height}, in microns."""
    cells, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF file {path}")
        name, kind = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                name, kind = words[1], words[0]
            elif name and words[:1] == ["SIZE"]:
                if kind == "MACRO":
                    cells[name] = (float(words[1]), float(words[3]))
                else:
                    sites[name] = float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    if not cells:
        raise InputError("the LEF files give no cells")
    return cells, sites


def read_def(path):
    """Units, rows and component masters of a DEF file."""
    if not Path(path).is_file():
        raise InputError(f"no DEF file {path}")
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise InputError(f"{path} has no END DESIGN line, so it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise InputError(f"{path} has no UNITS or no COMPONENTS section")
    scale = int(units[1])
    masters = re.findall(r"^\s*- (\S+) (\S+)", components[2], re.M)
    if len(masters) != int(components[1]):
        raise InputError(f"{path} declares {components[1]} components and lists {len(masters)}")
    rows = [(int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale, site)
            for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)]
    return {"masters": [master for _, master in masters], "rows": rows}


# FIGURES

def logic_cells(design):
    return [master for master in design["masters"] if STANDARD.search(master) and not PHYSICAL.match(master)]


def area(masters, cells):
    unknown = sorted(set(masters) - cells.keys())
    if unknown:
        raise InputError(f"no LEF gives the cells {', '.join(unknown[:3])}")
    return sum(cells[master][0] * cells[master][1] for master in masters)


def core_area(design, sites):
    """The core as the rows span it."""
    rows = design["rows"]
    if not rows:
        raise InputError("the layout has no rows")
    site = rows[0][3]
    if site not in sites:
        raise InputError(f"no LEF gives the site {site}")
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1, y1 = max(row[2] for row in rows), max(row[1] for row in rows) + sites[site]
    return (x1 - x0) * (y1 - y0)


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--slvt-max", type=float, help="SLVT share limit in percent")
    parser.add_argument("--utilization", type=float, help="utilization limit in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points over the utilization limit still taken")
    parser.add_argument("--partition-def", help="DEF of the partition, whose cells count at each of its instances")
    parser.add_argument("--partition", default="rda_port", help="the partition's module")
    arguments = parser.parse_args()
    if arguments.slvt_max is None and arguments.utilization is None:
        parser.error("give --slvt-max, --utilization or both")

    try:
        cells, sites = read_lef(arguments.lef)
        design = read_def(arguments.layout)
        logic = logic_cells(design)
        if not logic:
            raise InputError(f"{arguments.layout} has no standard cells")
        failed = 0

        if arguments.slvt_max is not None:
            slvt = sum(master.endswith("_SL") for master in logic)
            share = 100 * slvt / len(logic)
            passed = share <= arguments.slvt_max
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'}  slvt_share: {slvt} of {len(logic)} cells are SLVT, "
                  f"{share:.1f}% (at most {arguments.slvt_max:g}%)")

        if arguments.utilization is not None:
            own = area(logic, cells)
            copies = design["masters"].count(arguments.partition)
            inside = 0.0
            if copies:
                if not arguments.partition_def:
                    raise InputError(f"{copies} instances of {arguments.partition} and no --partition-def")
                inside = area(logic_cells(read_def(arguments.partition_def)), cells)
            macros = [master for master in design["masters"]
                      if not STANDARD.search(master) and master != arguments.partition]
            macro_area = area(macros, cells)
            core = core_area(design, sites)
            share = 100 * (own + copies * inside + macro_area) / core
            limit = arguments.utilization + arguments.tolerance
            passed = share <= limit
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'}  utilization: {share:.2f}% of the {core:.1f} um2 core "
                  f"({own:.1f} um2 own cells, {copies} x {inside:.1f} um2 partition cells, "
                  f"{len(macros)} macros {macro_area:.1f} um2; at most {arguments.utilization:g}% "
                  f"+ {arguments.tolerance:g})")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  input: {error}")
        print("vt_share: 1 failed")
        return 1
    print(f"vt_share: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
