#!/usr/bin/env python3
"""Hold a placed or routed DEF of alghero_ec to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from power_sources import feed_points  # noqa: E402
MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist")
PIN_SIDES = (("m_axi_", "north"), ("desc_", "west"), ("cpl_", "west"), ("apb_", "south"),
             ("clk_", "south"), ("rst_", "south"), ("scan_", "south"))
ALLOWED_ORIENTATIONS = {"N", "FS"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SKIPPED_CELLS = re.compile(r"sg13g2_(fill|decap)_")
SCAN_CELLS = re.compile(r"sg13g2_sdfrbpq?_[12]$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
PIN_EDGE_TOLERANCE = 1.0


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"END {name}", start.end()) if start else -1
    if not start:
        return []
    return [entry.strip() for entry in text[start.end():end].split(";") if entry.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [float(n) / self.dbu for n in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = float(match.group(2)) / self.dbu, float(match.group(3)) / self.dbu
            self.rows.append((x, y, x + int(match.group(4)) * float(match.group(6)) / self.dbu))

        self.components = {}
        for entry in sections(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[words[1]] = (words[2], location)

        self.pins = {}
        for entry in sections(text, "PINS"):
            name = entry.split()[1]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            self.pins[name] = {
                "location": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL"}

        self.nets = {}
        self.wire_layers = defaultdict(set)
        for entry in sections(text, "NETS"):
            name = entry.split()[1]
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
                self.wire_layers[name].add(layer)

        self.pin_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net


def box(design, sizes, name):
    master, (x, y, orientation) = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_placement(design, sizes, blocks, settings, failures):
    core_box = design.core
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    cell_area = macro_area = 0.0
    unplaced = []
    for name, (master, location) in design.components.items():
        if location is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
        elif not SKIPPED_CELLS.match(master):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    limit = float(settings["max_placed_utilization"])
    print(f"utilization: {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2, limit {100 * limit:.0f}%)")
    if utilization > limit:
        failures.append(f"utilization {100 * utilization:.1f}% is over {100 * limit:.0f}%")
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    halo = float(settings["macro_halo"])
    macros = [box(design, sizes, name) for name, (master, location) in design.components.items()
              if master in blocks and location]
    for name, (master, location) in design.components.items():
        if master in blocks and location and location[2] not in ALLOWED_ORIENTATIONS:
            failures.append(f"macro {name} is turned {location[2]}, not R0 or MX")
    intruders = []
    for name, (master, location) in design.components.items():
        if master in blocks or location is None:
            continue
        cell = box(design, sizes, name)
        for macro in macros:
            if (cell[0] < macro[2] + halo - 1e-3 and cell[2] > macro[0] - halo + 1e-3
                    and cell[1] < macro[3] + halo - 1e-3 and cell[3] > macro[1] - halo + 1e-3):
                intruders.append(name)
                break
    print(f"macros: {len(macros)}, cells inside a macro's {halo} um keep-out: {len(intruders)}")
    if len(macros) != 15:
        failures.append(f"{len(macros)} macros placed, not 15")
    if intruders:
        failures.append(f"{len(intruders)} cells lie inside a macro keep-out, such as {intruders[0]}")


def pin_side(design, location):
    x, y = location
    distances = {"west": x - design.die[0], "east": design.die[2] - x,
                 "south": y - design.die[1], "north": design.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, failures):
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        side = pin_side(design, pin["location"])
        depth = min(pin["location"][0] - design.die[0], design.die[2] - pin["location"][0],
                    pin["location"][1] - design.die[1], design.die[3] - pin["location"][1])
        if depth > PIN_EDGE_TOLERANCE:
            wrong.append(f"{name} lies {depth:.2f} um inside the die, on no edge")
        wanted = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if side == "east" or (wanted and side != wanted):
            wrong.append(f"{name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} is on {pin['layer']}")
    print(f"pins: {len(design.pins)}, misplaced: {len(wrong)}")
    failures.extend(wrong[:20])


def check_layers(design, settings, failures):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            failures.append(f"{key} {settings[key]} leaves Metal1 to Metal5")
    high_nets = [net for net, layers in design.wire_layers.items() if layers - SIGNAL_LAYERS]
    routed = sum(1 for layers in design.wire_layers.values() if layers)
    print(f"routed signal nets: {routed}, with wires above Metal5: {len(high_nets)}")
    if high_nets:
        failures.append(f"{len(high_nets)} signal nets use layers above Metal5, such as {high_nets[0]}")


def supply_stripes(text, net, dbu):
    special = text.split("SPECIALNETS", 1)
    block = re.search(rf"^\s*- {net}\b.*?;\s*$", special[1], re.M | re.S) if len(special) > 1 else None
    if not block:
        return []
    stripes = []
    for width, x1, y1, x2, y2 in re.findall(
            r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block.group(0)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        stripes.append(((min(int(x1), int(x2)) - half) / dbu, (min(int(y1), int(y2)) - half) / dbu,
                        (max(int(x1), int(x2)) + half) / dbu, (max(int(y1), int(y2)) + half) / dbu))
    return stripes


def check_feed_points(design, def_file, power_file, failures):
    text = Path(def_file).read_text()
    header = power_file.read_text().splitlines()[0]
    pitch = re.search(r"--pitch (\S+)", header)
    if not pitch:
        failures.append(f"{power_file.name} does not say the strap pitch that made it")
        return
    sources = tomllib.loads(power_file.read_text()).get("power", {}).get("sources", {})
    expected = feed_points(text, float(pitch.group(1)))
    for net in ("VDD", "VSS"):
        stripes = supply_stripes(text, net, design.dbu)
        committed = sources.get(net, [])
        stale = [point for point in committed if point[0] != "TopMetal1" or not any(
            left - 5e-3 <= point[1] <= right + 5e-3 and bottom - 5e-3 <= point[2] <= top + 5e-3
            for left, bottom, right, top in stripes)]
        missing = set(expected[net]) - {(point[1], point[2]) for point in committed}
        print(f"feed points of {net}: {len(committed)} committed, {len(stale)} on no TopMetal1 strap, "
              f"{len(missing)} of the current grid's {len(expected[net])} missing")
        if not stripes:
            failures.append(f"the DEF has no TopMetal1 strap of {net}")
        if not committed:
            failures.append(f"{power_file.name} gives no feed point of {net}")
        for point in stale[:5]:
            failures.append(f"feed point {point[1]:.2f} {point[2]:.2f} of {net} lies on no {net} strap")
        if missing:
            failures.append(f"{len(missing)} feed points of {net} on the current grid are not in {power_file.name}, "
                            f"such as {sorted(missing)[0]}")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if pin.startswith("scan_out") or not self.is_input_port(pin):
                        self.loads[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                elif self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_input_port(self, name):
        return not re.match(r"(m_axi_(ar|aw)(addr|len|cache|prot|qos|valid)|m_axi_(rready|bready|wdata|wlast|wvalid)"
                            r"|desc_ready|cpl_(valid|data)|apb_(prdata|pready|pslverr|irq)|scan_out)", name)

    def master(self, inst):
        return self.design.components[inst][0]

    def is_output(self, inst, pin):
        return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")

    def through_buffers(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not BUFFERS.match(self.master(driver[0])):
                return driver
            net = self.design.pin_net.get((driver[0], "A"))
        return None

    def clock_root(self, inst):
        net = self.design.pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            source = driver[0]
            net = self.design.pin_net.get((source, "CLK")) or self.design.pin_net.get((source, "A"))
        return None

    def first_stage(self, inst):
        driver = self.through_buffers(self.design.pin_net.get((inst, "D")))
        if driver is None or driver[0] == "PIN":
            return False
        if self.master(driver[0]) in TIES:
            reset = self.through_buffers(self.design.pin_net.get((inst, "RESET_B")))
            return reset is not None and reset[0] == "PIN"
        if SCAN_CELLS.match(self.master(driver[0])):
            return self.clock_root(driver[0]) != self.clock_root(inst)
        return False

    def next_stop(self, net):
        """The scan input or scan output port that a net reaches through buffers."""
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("PIN", pin)
                if inst != "PIN" and pin == "SCD" and SCAN_CELLS.match(self.master(inst)):
                    return (inst, "SCD")
            for inst, pin in self.loads[net]:
                if inst != "PIN" and pin == "A" and BUFFERS.match(self.master(inst)):
                    output = "Y" if "inv" in self.master(inst) else "X"
                    queue.append(self.design.pin_net.get((inst, output)))
        return None

    def chain(self, index):
        net = self.design.pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        while len(flops) <= len(self.design.components):
            stop = self.next_stop(net)
            if stop is None:
                return flops, None
            if stop[0] == "PIN":
                return flops, stop[1]
            flops.append(stop[0])
            net = self.design.pin_net.get((stop[0], "Q"))
        return flops, None


def check_scan(design, settings, failures):
    netlist = Netlist(design)
    chains = int(settings["scan_chains"])
    apb_chain = int(settings["scan_apb_chain"])
    scan_flops = {name for name, (master, _) in design.components.items() if SCAN_CELLS.match(master)}
    stitched = set()
    lengths = []
    for index in range(chains):
        flops, end = netlist.chain(index)
        lengths.append(len(flops))
        stitched.update(flops)
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} from scan_in[{index}] ends at {end or 'no scan output'}")
            continue
        clock = "clk_apb" if index == apb_chain else "clk_core"
        foreign = [flop for flop in flops if netlist.clock_root(flop) != clock]
        if foreign:
            failures.append(f"chain {index} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}")
        if flops and netlist.first_stage(flops[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
    core_lengths = [length for index, length in enumerate(lengths) if index != apb_chain]
    print(f"scan chains: {len(lengths)}, lengths {' '.join(map(str, lengths))}, "
          f"scan flops {len(scan_flops)}, stitched {len(stitched)}")
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.01 * max(core_lengths)):
        failures.append(f"core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    if scan_flops - stitched:
        failures.append(f"{len(scan_flops - stitched)} scan flops are on no chain, such as {sorted(scan_flops - stitched)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--power", type=Path, default=ROOT / "signoff" / "alghero_ec.power.toml")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    sizes, blocks = read_lef_sizes([platform / "sg13g2_stdcell.lef"] + [sram / f"{name}.lef" for name in MACROS])
    settings = read_settings(args.settings)
    design = Design(args.def_file)
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    design.core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                   max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)

    failures = []
    check_placement(design, sizes, blocks, settings, failures)
    check_pins(design, failures)
    check_layers(design, settings, failures)
    check_feed_points(design, args.def_file, args.power, failures)
    check_scan(design, settings, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
