#!/usr/bin/env python3
"""Usage: scripts/eco_limits.py BASE.def ROUND.def [ROUND.def ...] --liberty LIB [--liberty LIB ...]

Compares the standard cells of each ECO round's DEF with those of the routed
base and fails if the last round, which holds the changes of every round
before it, changes more than --max-changed-percent of the base's cells or
moves a register more than --max-register-move-um.
"""

import argparse
import fnmatch
import math
import re
import sys

PHYSICAL_ONLY = ["sg13g2_fill_*", "sg13g2_decap_*"]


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

    for failure in failures:
        print(f"fail: {failure}")
    print("eco limits: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
