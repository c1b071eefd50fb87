#!/usr/bin/env python3
"""Cell area of each unit and density of each floorplan region of a placed DEF.

The regions follow the macros as placed: the north band above the highest
macro, the south band below the lowest, and between them the west column,
the centre column and the east column, split at the inner edges of the macro
columns. A region's density is the standard-cell area whose origin lies in
it over its area less the macros and their halos. A cell belongs to the unit
named by the first part of its instance name (u_fetch, u_predict, ...).
Synthesis is flat, so most gates carry no unit in their names: such a cell
takes the unit that most of its loads have, worked back from the registers
and macros, and counts as 'ports' if it drives only ports. Clock tree
buffers count as 'clock tree'.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MACROS, SKIPPED_CELLS, Design, box, read_lef_sizes  # noqa: E402
from utilization import lef_files  # noqa: E402

HALO = 4.0


def unit_of(name):
    first = name.split(".")[0].replace("\\", "")
    if first.startswith("u_"):
        return first
    if re.match(r"(clkbuf|clkload|clknet)", first):
        return "clock tree"
    return None


def output_pins(paths):
    outputs, name = defaultdict(set), None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif name and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[name].add(pin)
    return outputs


def attribute(design, outputs):
    """The unit of every cell, by name or through its loads."""
    units = {name: unit_of(name) for name in design.components}
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        drivers = [inst for inst, pin in terms
                   if inst != "PIN" and pin in outputs.get(design.components[inst][0], ())]
        sinks = ["ports" if inst == "PIN" else inst for inst, pin in terms
                 if inst == "PIN" or pin not in outputs.get(design.components[inst][0], ())]
        for driver in drivers:
            loads[driver].extend(sinks)
    open_cells = [name for name, unit in units.items() if unit is None]
    for _ in range(200):
        changed = False
        for name in open_cells:
            if units[name] is not None:
                continue
            known = Counter("ports" if sink == "ports" else units[sink] for sink in loads[name])
            known.pop(None, None)
            known.pop("clock tree", None)
            if known:
                units[name] = known.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: unit or "unattributed" for name, unit in units.items()}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def regions_of(design, macro_boxes):
    x0 = min(row[0] for row in design.rows)
    x1 = max(row[2] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 3.78
    middle = (x0 + x1) / 2
    west = [b for b in macro_boxes if b[2] <= middle]
    east = [b for b in macro_boxes if b[0] >= middle]
    if not west or not east:
        sys.exit("region_density: no west or no east macro column")
    top = max(b[3] for b in macro_boxes)
    bottom = min(b[1] for b in macro_boxes)
    west_edge = max(b[2] for b in west)
    east_edge = min(b[0] for b in east)
    return {
        "north band": (x0, top, x1, y1),
        "west column": (x0, bottom, west_edge, top),
        "centre column": (west_edge, bottom, east_edge, top),
        "east column": (east_edge, bottom, x1, top),
        "south band": (x0, y0, x1, bottom),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed or routed DEF")
    args = parser.parse_args()

    design = Design(args.def_file)
    sizes, _ = read_lef_sizes(lef_files())
    owner = attribute(design, output_pins(lef_files()))
    macro_boxes, cells = [], []
    for name, (master, location) in design.components.items():
        if location is None:
            sys.exit(f"region_density: {name} is not placed")
        if master not in sizes:
            sys.exit(f"region_density: no LEF size for {master}")
        if master in MACROS:
            macro_boxes.append(box(design, sizes, name))
        elif not SKIPPED_CELLS.match(master):
            width, height = sizes[master]
            cells.append((name, location[0], location[1], width * height))
    if len(macro_boxes) != 15:
        sys.exit(f"region_density: {len(macro_boxes)} macros, expected 15")

    regions = regions_of(design, macro_boxes)
    units = defaultdict(lambda: defaultdict(float))
    region_area = defaultdict(float)
    for name, x, y, area in cells:
        for region, (rx0, ry0, rx1, ry1) in regions.items():
            if rx0 <= x < rx1 and ry0 <= y < ry1:
                break
        else:
            sys.exit(f"region_density: {name} at ({x:.1f}, {y:.1f}) lies in no region")
        units[owner[name]][region] += area
        region_area[region] += area

    print(f"{'region':<14} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'free um2':>10} {'cells um2':>10} density")
    for region, rect in regions.items():
        blocked = sum(overlap(rect, (b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO)) for b in macro_boxes)
        free = (rect[2] - rect[0]) * (rect[3] - rect[1]) - blocked
        if free <= 0:
            sys.exit(f"region_density: {region} has no free area")
        print(f"{region:<14} {rect[0]:7.1f} {rect[1]:7.1f} {rect[2]:7.1f} {rect[3]:7.1f} "
              f"{free:10.0f} {region_area[region]:10.0f} {100 * region_area[region] / free:6.1f}%")
    print()
    names = list(regions)
    print(f"{'unit':<18} {'um2':>9}  " + "  ".join(f"{n.split()[0]:>7}" for n in names))
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        total = sum(units[unit].values())
        shares = "  ".join(f"{100 * units[unit][n] / total:6.1f}%" for n in names)
        print(f"{unit:<18} {total:9.0f}  {shares}")


if __name__ == "__main__":
    main()
