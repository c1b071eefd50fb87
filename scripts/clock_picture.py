#!/usr/bin/env python3
"""Draw the top of the clk_core clock tree over the floorplan of alghero_ec."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_picture import lef_files

DBU = 0.001

COMPONENT = re.compile(r"^-\s+(\S+)\s+(RM_IHPSG13_\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# wire widths per 1000 um of die width
WIDTHS = {"spine": 9, "trunk": 5, "tap_wire": 1.5}

KIND_COLOURS = {"channel": 0x1f6fb4, "open": 0x2a9d3a, "grid": 0xe07b00}

# layer name, fill colour, frame colour, frame width in pixels, with the
# first layer drawn on top
STYLES = [
    ("text", 0x202020, 0x202020, 1),
    ("tap_channel", KIND_COLOURS["channel"], 0x000000, 1),
    ("tap_open", KIND_COLOURS["open"], 0x000000, 1),
    ("tap_grid", KIND_COLOURS["grid"], 0x000000, 1),
    ("root", 0x000000, 0x000000, 1),
    ("spine", 0x7a0010, 0x7a0010, 1),
    ("trunk", 0xd62839, 0xd62839, 1),
    ("tap_wire", 0x505050, 0x505050, 1),
    ("region_channel", None, KIND_COLOURS["channel"], 1),
    ("region_open", None, KIND_COLOURS["open"], 1),
    ("region_grid", None, KIND_COLOURS["grid"], 1),
    ("macro", 0xdcdcdc, 0x8c8c8c, 1),
    ("core", None, 0xb0b0b0, 1),
    ("die", None, 0x303030, 2),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# Only the header and COMPONENTS are read, because the routed DEF is large
# and its nets are not needed here.
def read_floorplan(def_file, sizes):
    units = 1000.0
    die = None
    rows = []
    macros = []
    in_components = False
    statement = ""
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += line
                if ";" not in line:
                    continue
                if "RM_IHPSG13_" in statement:
                    match = COMPONENT.match(statement.strip())
                    if match:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x0, y0 = int(x) / units, int(y) / units
                        macros.append((name, db.DBox(x0, y0, x0 + width, y0 + height)))
                statement = ""
            elif words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["ROW"]:
                site_width, site_height = sizes[words[2]]
                x0, y0 = int(words[3]) / units, int(words[4]) / units
                count = int(words[7])
                rows.append(db.DBox(x0, y0, x0 + count * site_width, y0 + site_height))
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
    core = db.DBox()
    for row in rows:
        core += row
    return die, core, macros


def read_report(report):
    regions, taps, wires = [], [], []
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["region"]:
                regions.append((words[1], words[2], *map(float, words[3:7])))
            elif words[:1] == ["tap"]:
                taps.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[:1] == ["wire"]:
                wires.append((words[1], *map(float, words[2:6])))
    return regions, taps, wires


def l_path(x0, y0, x1, y1, width):
    points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
    return db.DPath(points, width, width / 2, width / 2)


def square(x, y, side):
    return db.DBox(x - side / 2, y - side / 2, x + side / 2, y + side / 2)


def text(string, height):
    return db.TextGenerator.default_generator().text(string, DBU, height)


def place(shapes, region, x, y):
    shapes.insert(region.moved(round(x / DBU), round(y / DBU)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    sizes = lef_sizes(lef_files())
    die, core, macros = read_floorplan(args.def_file, sizes)
    regions, taps, wires = read_report(args.report)
    if die is None:
        sys.stderr.write(f"no DIEAREA in {args.def_file}\n")
        return 1

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("clock_top")
    layers = {}
    for number, (name, *_) in enumerate(STYLES, start=1):
        layers[name] = top.shapes(layout.layer(number, 0, name))

    # floorplan
    layers["die"].insert(die)
    layers["core"].insert(core)
    for _, box in macros:
        layers["macro"].insert(box)
    for _, kind, x0, y0, x1, y1 in regions:
        layers[f"region_{kind}"].insert(db.DBox(x0, y0, x1, y1))

    # clock wires
    scale = die.width() / 1000.0
    for net, x0, y0, x1, y1 in wires:
        if net.startswith("clock_spine"):
            layer = "spine"
        elif net.startswith("clock_tap"):
            layer = "tap_wire"
        else:
            layer = "trunk"
        layers[layer].insert(l_path(x0, y0, x1, y1, WIDTHS[layer] * scale))

    # root and taps
    spines = sorted(wire for wire in wires if wire[0].startswith("clock_spine"))
    _, root_x, root_y, _, _ = spines[0] if spines else wires[-1]
    corner = 14 * scale
    root = db.DPolygon([db.DPoint(root_x, root_y + corner), db.DPoint(root_x - corner, root_y),
                        db.DPoint(root_x, root_y - corner), db.DPoint(root_x + corner, root_y)])
    layers["root"].insert(root)
    for _, kind, x, y in taps:
        layers[f"tap_{kind}"].insert(square(x, y, 16 * scale))

    # title and legend
    size = 20 * scale
    place(layers["text"], text("clk_core clock tree, top levels", 1.6 * size), die.left, die.top + 1.2 * size)
    label = text("root", 0.8 * size)
    place(layers["text"], label, root_x - corner - 0.4 * size - label.bbox().width() * DBU, root_y - 0.4 * size)
    entries = [("spine", "spine"), ("trunk", "trunk"), ("tap_wire", "tap wire"),
               ("macro", "SRAM macro"), ("channel", "channel tap"), ("open", "open tap"),
               ("grid", "grid tap")]
    x = die.left
    y = die.bottom - 2.2 * size
    for layer, label in entries:
        caption = text(label, size)
        if x + 2.6 * size + caption.bbox().width() * DBU > die.right:
            x = die.left
            y -= 2 * size
        if layer in WIDTHS:
            weight = WIDTHS[layer] * scale
            layers[layer].insert(db.DBox(x, y + (size - weight) / 2, x + 2 * size, y + (size + weight) / 2))
        elif layer == "macro":
            layers[layer].insert(db.DBox(x, y, x + 2 * size, y + size))
        else:
            layers[f"region_{layer}"].insert(db.DBox(x, y - 0.2 * size, x + 2 * size, y + 1.2 * size))
            layers[f"tap_{layer}"].insert(square(x + size, y + size / 2, 0.7 * size))
        place(layers["text"], caption, x + 2.6 * size, y)
        x += 2.6 * size + caption.bbox().width() * DBU + 1.6 * size

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, width) in enumerate(STYLES, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.frame_color = frame
        properties.width = width
        if fill is None:
            properties.transparent = True
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    box = top.dbbox().enlarged(20 * scale, 20 * scale)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(str(args.png), args.width, height, 0, 2, 0, box, False)
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
