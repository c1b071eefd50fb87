#!/usr/bin/env python3
"""Usage: scripts/eco_limits.py BASE.def ROUND.def [ROUND.def ...] --liberty LIB [--liberty LIB ...]

Compares the standard cells of each ECO round's DEF with those of the routed
base and fails if the last round, which holds the changes of every round
before it, changes more than --max-changed-percent of the base's cells or
moves a register more than --max-register-move-um.

It also fails if any round changes the routed wires, the connections or the
rule of a clock net of the base (a net with USE CLOCK), or drops one.
"""

import argparse
import collections
import fnmatch
import math
import re
import sys

PHYSICAL_ONLY = ["sg13g2_fill_*", "sg13g2_decap_*"]
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
USE_CLOCK = re.compile(r"\+\s+USE\s+CLOCK\b")


def sequential_cells(liberty_files):
    """Names of the cells that hold state (an ff or latch group)."""
    cells = set()
    for path in liberty_files:
        name = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                elif name and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cells.add(name)
    if not cells:
        raise SystemExit(f"no sequential cell found in {', '.join(liberty_files)}")
    return cells


def clock_pins(liberty_files):
    """Pins with clock : true, by cell."""
    pins = collections.defaultdict(set)
    cell = pin = None
    for path in liberty_files:
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                elif cell and pin and re.match(r"\s*clock\s*:\s*true\b", line):
                    pins[cell].add(pin)
    return pins


def read_components(path):
    """Every component of a DEF: name -> (master, status, x, y, orientation), in microns."""
    components = {}
    units = None
    in_section = False
    pending = ""
    with open(path) as design:
        for line in design:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if not in_section:
                if re.match(r"\s*COMPONENTS\s+\d+", line):
                    in_section = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            status, x, y, orientation = "UNPLACED", None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                    status = word
                    x = int(words[index + 2]) / units
                    y = int(words[index + 3]) / units
                    orientation = words[index + 5]
            components[name] = (master, status, x, y, orientation)
    if units is None or not in_section:
        raise SystemExit(f"{path}: no UNITS or COMPONENTS section")
    if not components:
        raise SystemExit(f"{path}: no components")
    return components


def net_statements(path):
    """Text of each statement of the NETS section, one at a time."""
    in_section = False
    lines = []
    with open(path) as design:
        for line in design:
            if not in_section:
                in_section = re.match(r"\s*NETS\s+\d+", line) is not None
                continue
            if re.match(r"\s*END\s+NETS", line):
                return
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(lines)
                lines = []
    if not in_section:
        raise SystemExit(f"{path}: no NETS section")


def canonical_segment(kind, words):
    """One wire segment as a tuple, with every * filled in from the point before."""
    head = [kind]
    body = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word != "(":
            (body if body else head).append(word)
            index += 1
            continue
        end = words.index(")", index)
        values = words[index + 1:end]
        if body and body[-1] == "RECT":
            body[-1] = ("RECT",) + tuple(values)
        else:
            if last is not None:
                values = [last[axis] if value == "*" and axis < 2 else value for axis, value in enumerate(values)]
            last = values
            body.append(tuple(values))
        index = end + 1

    # a plain path reads the same either way round
    if all(isinstance(item, tuple) and item[0] != "RECT" for item in body):
        body = min(body, body[::-1])
    return tuple(head) + tuple(body)


def parse_net(text):
    """A net statement as (pins, properties, wire segments)."""
    words = text.split()
    pins = set()
    properties = []
    wires = collections.Counter()
    index = 2

    # connections
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            end = words.index(")", index)
            pins.add(tuple(words[index + 1:end]))
            index = end + 1
        else:
            index += 1

    # properties and wiring
    while index < len(words) and words[index] == "+":
        keyword = words[index + 1]
        index += 2
        start = index
        if keyword in WIRING:
            segment = []
            while index < len(words) and words[index] != ";":
                word = words[index]
                if word == "+" and words[index + 1] != "SHAPE":
                    break
                if word == "NEW":
                    wires[canonical_segment(keyword, segment)] += 1
                    segment = []
                else:
                    segment.append(word)
                index += 1
            if segment:
                wires[canonical_segment(keyword, segment)] += 1
        else:
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
            properties.append((keyword,) + tuple(words[start:index]))
    return frozenset(pins), tuple(sorted(properties)), wires


def read_clock_nets(path, wanted=(), components=None, pins_by_cell=None):
    """Nets marked USE CLOCK plus those named in wanted, parsed.

    With components and pins_by_cell, a net that reaches a clock pin of a
    cell is kept as well, and its name is returned among the traced ones.
    """
    nets = {}
    marked = set()
    traced = []
    clock_pin_count = 0
    for text in net_statements(path):
        name = text.split(None, 2)[1]
        is_marked = USE_CLOCK.search(text) is not None
        reaches_clock_pin = 0
        if pins_by_cell is not None:
            connections = text.split(" + ", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if instance in components and pin in pins_by_cell.get(components[instance][0], ()):
                    reaches_clock_pin += 1
        if is_marked:
            clock_pin_count += reaches_clock_pin
            marked.add(name)
        elif reaches_clock_pin:
            traced.append(name)
        if is_marked or reaches_clock_pin or name in wanted:
            nets[name] = parse_net(text)
    return nets, marked, traced, clock_pin_count


def describe_segment(segment):
    words = []
    for item in segment:
        if not isinstance(item, tuple):
            words.append(item)
        elif item[0] == "RECT":
            words.extend(("RECT", "(") + item[1:] + (")",))
        else:
            words.extend(("(",) + item + (")",))
    return " ".join(words)


def describe_properties(properties):
    return " ".join("+ " + " ".join(item) for item in properties) or "none"


def compare_clock_nets(base_nets, round_nets):
    """Per net of the base: a list of what differs in the round."""
    differences = {}
    for name, (base_pins, base_properties, base_wires) in sorted(base_nets.items()):
        if name not in round_nets:
            differences[name] = ["missing"]
            continue
        round_pins, round_properties, round_wires = round_nets[name]
        found = []
        if base_wires != round_wires:
            only_base = base_wires - round_wires
            only_round = round_wires - base_wires
            detail = f"wires: {sum(only_base.values())} segments only in the base, {sum(only_round.values())} only in the round"
            if only_base:
                detail += f", base {describe_segment(min(only_base, key=describe_segment))}"
            if only_round:
                detail += f", round {describe_segment(min(only_round, key=describe_segment))}"
            found.append(detail)
        if base_pins != round_pins:
            lost = sorted(base_pins - round_pins)
            gained = sorted(round_pins - base_pins)
            detail = f"pins: {len(lost)} lost, {len(gained)} gained"
            if lost:
                detail += f", lost {' '.join(lost[0])}"
            if gained:
                detail += f", gained {' '.join(gained[0])}"
            found.append(detail)
        if base_properties != round_properties:
            found.append(f"rule or use: base {describe_properties(base_properties)}, "
                         f"round {describe_properties(round_properties)}")
        if found:
            differences[name] = found
    return differences


def is_standard_cell(master, cell_prefix):
    if not master.startswith(cell_prefix):
        return False
    return not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY)


def compare(base, round_cells, sequential, cell_prefix):
    base_cells = {name: value for name, value in base.items() if is_standard_cell(value[0], cell_prefix)}
    new_cells = {name: value for name, value in round_cells.items() if is_standard_cell(value[0], cell_prefix)}

    added = sorted(set(new_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(new_cells))
    resized = []
    moved = []
    register_moves = []
    for name in sorted(set(base_cells) & set(new_cells)):
        old_master, _, old_x, old_y, old_orientation = base_cells[name]
        new_master, _, new_x, new_y, new_orientation = new_cells[name]
        if old_master != new_master:
            resized.append(name)
        distance = 0.0
        if None not in (old_x, new_x):
            distance = abs(new_x - old_x) + abs(new_y - old_y)
        if distance > 0 or old_orientation != new_orientation:
            moved.append(name)
        if old_master in sequential or new_master in sequential:
            register_moves.append((distance, name))

    lost_registers = [name for name in removed if base_cells[name][0] in sequential]
    new_registers = [name for name in added if new_cells[name][0] in sequential]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    register_moves.sort(reverse=True)
    return {
        "base": len(base_cells),
        "added": added,
        "removed": removed,
        "resized": resized,
        "moved": moved,
        "changed": len(changed),
        "percent": 100.0 * len(changed) / len(base_cells) if base_cells else math.inf,
        "register_moves": register_moves,
        "registers": sum(1 for value in base_cells.values() if value[0] in sequential),
        "lost_registers": lost_registers,
        "new_registers": new_registers,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("rounds", nargs="+")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cell-prefix", default="sg13g2_")
    parser.add_argument("--max-changed-percent", type=float, default=5.0)
    parser.add_argument("--max-register-move-um", type=float, default=20.0)
    arguments = parser.parse_args()

    sequential = sequential_cells(arguments.liberty)
    base = read_components(arguments.base)
    print(f"base {arguments.base}: {sum(1 for v in base.values() if is_standard_cell(v[0], arguments.cell_prefix))} standard cells")

    clock_failures = []
    base_clocks, marked, traced, clock_pin_count = read_clock_nets(
        arguments.base, components=base, pins_by_cell=clock_pins(arguments.liberty))
    print(f"base {arguments.base}: {len(marked):,} clock nets (USE CLOCK), which reach {clock_pin_count:,} clock pins of cells")
    if traced:
        print(f"note: {len(traced)} nets reach a clock pin without USE CLOCK and are compared as clock nets, "
              f"first {', '.join(sorted(traced)[:3])}")
    if not marked:
        clock_failures.append(f"the base {arguments.base} has no net with USE CLOCK, so its clock tree cannot be compared")

    result = None
    for path in arguments.rounds:
        result = compare(base, read_components(path), sequential, arguments.cell_prefix)
        if result["register_moves"]:
            move, register = result["register_moves"][0]
        else:
            move, register = 0.0, "none"
        print(f"{path}: {result['changed']} of {result['base']} cells changed ({result['percent']:.2f}%), "
              f"{len(result['added'])} added, {len(result['removed'])} removed, "
              f"{len(result['resized'])} resized, {len(result['moved'])} moved; "
              f"largest register move {move:.2f} um ({register}) of {result['registers']} registers")

        # clock nets against the base
        round_clocks, round_marked, _, _ = read_clock_nets(path, wanted=base_clocks)
        differences = compare_clock_nets(base_clocks, round_clocks)
        if differences:
            names = sorted(differences)
            print(f"fail {path}: {len(differences):,} of {len(base_clocks):,} clock nets differ from the base, "
                  f"{len(base_clocks) - len(differences):,} as in the base")
            for name in names[:5]:
                print(f"  {name}: " + "; ".join(differences[name]))
            first = ", ".join(f"{name} ({', '.join(item.split(':')[0] for item in differences[name])})" for name in names[:3])
            clock_failures.append(f"{len(names):,} of {len(base_clocks):,} clock nets of {path} differ from the base, first {first}")
        elif base_clocks:
            print(f"pass {path}: {len(base_clocks):,} clock nets, wires and pins as in the base")
        added_clocks = sorted(round_marked - set(base_clocks))
        if added_clocks:
            print(f"note: {path} has {len(added_clocks)} clock nets that the base has not, first {', '.join(added_clocks[:3])}")

    failures = []
    if result["percent"] > arguments.max_changed_percent:
        failures.append(f"{result['percent']:.2f}% of the base's cells changed, limit {arguments.max_changed_percent}%")
    too_far = [(move, name) for move, name in result["register_moves"] if move > arguments.max_register_move_um]
    if too_far:
        failures.append(f"{len(too_far)} registers moved over {arguments.max_register_move_um} um, "
                        f"worst {too_far[0][1]} by {too_far[0][0]:.2f} um")
    if result["lost_registers"]:
        failures.append(f"{len(result['lost_registers'])} registers of the base are gone, first {result['lost_registers'][0]}")
    if result["new_registers"]:
        failures.append(f"{len(result['new_registers'])} registers are new, first {result['new_registers'][0]}")
    failures += clock_failures

    for failure in failures:
        print(f"fail: {failure}")
    print("eco limits: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
