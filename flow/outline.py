#!/usr/bin/env python3
"""Measure a netlist of alghero_ec and derive the core outline from its area."""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def count_masters(netlist, masters):
    counts = Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(Path(netlist).read_text()):
        if match.group(1) in masters:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=1.4, help="core width over height")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    sizes, blocks = lef_sizes([platform / "sg13g2_stdcell.lef"] + [sram / f"{name}.lef" for name in MACROS])
    counts = count_masters(args.netlist, sizes)

    cell_area = sum(sizes[name] * count for name, count in counts.items() if name not in blocks)
    macro_area = sum(sizes[name] * count for name, count in counts.items() if name in blocks)
    cells = sum(count for name, count in counts.items() if name not in blocks)
    macros = sum(count for name, count in counts.items() if name in blocks)
    registers = {name: count for name, count in counts.items() if re.match(r"sg13g2_dfrbpq?_\d", name)}
    scan_growth = sum((sizes[name.replace("sg13g2_", "sg13g2_s")] - sizes[name]) * count
                      for name, count in registers.items())

    core_area = (cell_area + macro_area) / args.utilization
    width = math.ceil(math.sqrt(core_area * args.aspect) / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(width / args.aspect / ROW_HEIGHT) * ROW_HEIGHT
    scanned = (cell_area + scan_growth + macro_area) / (width * height)

    print(f"cells {cells}, registers {sum(registers.values())}, macros {macros}")
    print(f"cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2) "
          f"at {100 * (cell_area + macro_area) / (width * height):.1f}%")
    print(f"with scan flops: cell area {cell_area + scan_growth:.0f} um2, {100 * scanned:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
