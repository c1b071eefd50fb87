#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: cell and macro area over core area."""

import argparse
import os
import re
import sys
from pathlib import Path

FILLERS = re.compile(r"^sg13g2_(fill|decap)_")


def lef_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "sg13g2_stdcell.lef"] + sorted(sram.glob("RM_IHPSG13_1P_*_c2_bm_bist.lef"))


def master_areas(paths):
    areas, name = {}, None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, nargs="?", help="placed or routed DEF")
    parser.add_argument("--floorplan-log", type=Path, help="log of the floorplan stage, for the utilization at start")
    parser.add_argument("--target", type=float, help="expected utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target, in points")
    parser.add_argument("--max", type=float, help="highest allowed utilization in percent")
    args = parser.parse_args()

    if args.floorplan_log:
        found = re.search(r"^floorplan: cells .* at ([0-9.]+)%$", args.floorplan_log.read_text(), re.M)
        if not found:
            sys.exit(f"{args.floorplan_log}: no utilization line")
        report(float(found.group(1)), f"at start, from {args.floorplan_log}", args)
    if args.def_file:
        routed(args)


def report(percent, what, args):
    print(f"utilization {percent:.1f}% {what}")
    failed = False
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        print(f"FAIL: {percent:.1f}% is more than {args.tolerance} points from {args.target}%")
        failed = True
    if args.max is not None and percent > args.max:
        print(f"FAIL: {percent:.1f}% is over {args.max}%")
        failed = True
    if failed:
        sys.exit(1)


def routed(args):
    text = args.def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"{args.def_file}: no rows")
    xs = [int(r[0]) for r in rows] + [int(r[0]) + int(r[2]) * int(r[4]) for r in rows]
    ys = [int(r[1]) for r in rows]
    row_height = max(ys) - sorted(set(ys))[-2] if len(set(ys)) > 1 else 0
    core = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys)) / units ** 2

    areas = master_areas(lef_files())
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    used, unknown = 0.0, set()
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if FILLERS.match(master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        used += areas[master]
    if used == 0.0:
        sys.exit(f"{args.def_file}: no placed cells found")
    if unknown:
        sys.exit(f"{args.def_file}: no LEF size for {', '.join(sorted(unknown))}")

    percent = 100.0 * used / core
    report(percent, f"({used:.0f} um2 of cells and macros in a core of {core:.0f} um2)", args)

if __name__ == "__main__":
    main()
