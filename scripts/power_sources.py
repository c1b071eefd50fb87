#!/usr/bin/env python3
"""Print the [power] feed points for the sign-off configuration.

The chip's TopMetal2 straps are taken to run east and west at a fixed pitch,
centred on the die, and to land on every TopMetal1 supply pin that they cross.
"""
import argparse
import re
import sys


def supply_straps(text, net):
    pins = re.search(rf"^\s*- {net} \+ NET {net}\b(.*?);\s*$", text, re.M | re.S)
    if not pins:
        sys.exit(f"no pin of {net} in the DEF")
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", pins.group(1))
    if not origin:
        sys.exit(f"the pin of {net} has no placement in orientation N")
    x0, y0 = map(int, origin.groups())
    straps = []
    for layer, left, bottom, right, top in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pins.group(1)):
        if layer == "TopMetal1":
            straps.append(((x0 + int(left) + x0 + int(right)) / 2, y0 + int(bottom), y0 + int(top)))
    return sorted(straps)


def strap_wires(text, net):
    # pins can span a strap's breaks, so keep only points on its wires
    block = re.search(rf"^\s*- {net}\b.*?;\s*$", text.split("SPECIALNETS", 1)[1], re.M | re.S)
    if not block:
        return None
    return [(int(x), int(y1), int(y2)) for x, y1, y2 in re.findall(
        r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \1 (-?\d+) \)", block.group(0))]


def on_wire(wires, x, y):
    return any(wx == x and min(y1, y2) <= y <= max(y1, y2) for wx, y1, y2 in wires)


def feed_points(text, pitch):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    centre = (die[1] + die[3]) / 2 / scale
    points = {}
    for net in ("VDD", "VSS"):
        found = []
        wires = strap_wires(text, net)
        for x, bottom, top in supply_straps(text, net):
            low, high = bottom / scale, top / scale
            y = centre - pitch * int((centre - low) / pitch)
            while y <= high:
                if wires is None or on_wire(wires, round(x), round(y * scale)):
                    found.append((round(x / scale, 2), round(y, 2)))
                y += pitch
        points[net] = list(dict.fromkeys(found))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=200.0, help="TopMetal2 strap pitch in um")
    arguments = parser.parse_args()
    points = feed_points(open(arguments.def_file).read(), arguments.pitch)
    print(f"# scripts/power_sources.py {arguments.def_file} --pitch {arguments.pitch:g}")
    print("[power]")
    for net, found in points.items():
        print(f"sources.{net} = [")
        for x, y in found:
            print(f'  ["TopMetal1", {x:.2f}, {y:.2f}],')
        print("]")


if __name__ == "__main__":
    main()
