#!/usr/bin/env python3
"""Power of every instance of sign-off's power table, by kind and by unit."""

import argparse
import math
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w")

KINDS = (
    "macros",
    "registers",
    "unit clock gate copies",
    "inferred clock gates",
    "clock tree buffers",
    "hold and delay cells",
    "fill, tie and antenna cells",
    "other logic",
)
UNIT_KINDS = ("registers", "unit clock gate copies", "inferred clock gates", "clock tree buffers")
GATED_UNITS = ("predict", "spatial", "chroma")
SHARED_TREE = "shared clock tree"
FLAT = "flat names (no unit)"

REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?)_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_)|_pad_buffer\d*$")
DELAY = re.compile(r"^sg13g2_(dlygate|dlyb)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")

HEADING = """\
Power of each instance at the workload, summed in mW. An instance takes the
kind of the first rule that matches its cell or instance name:

- macros: cell ``RM_IHPSG13*``
- registers: the kit's flip-flops and latches (``sg13g2_dfrbp*``,
  ``sg13g2_sdfrbp*``, ``sg13g2_sdfbbp*``, ``sg13g2_dlh*``, ``sg13g2_dll*``)
- unit clock gate copies: ``sg13g2_slgcp_1`` named ``*clock_gate_*``
- inferred clock gates: every other ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``
- clock tree buffers: buffers and inverters named ``clkbuf_*``,
  ``clkload*``, ``clock_*`` or ``*_pad_buffer*``
- hold and delay cells: named ``hold*``, or cells ``sg13g2_dlygate*`` and
  ``sg13g2_dlyb*``
- fill, tie and antenna cells: ``sg13g2_fill*``, ``sg13g2_decap*``,
  ``sg13g2_antenna*``, ``sg13g2_tie*``
- other logic: the rest

The unit table holds the registers, clock gates and clock tree buffers. A
register or inferred gate belongs to the first component of its instance
name without the ``u_`` prefix. A gate copy or clock tree buffer whose name
contains ``clock_gate_predict``, ``clock_gate_spatial`` or
``clock_gate_chroma`` belongs to that unit, and every other one to the
shared clock tree. Synthesis flattens the logic and the layout's repair
names its cells freely (``_123_``, ``rebuffer12``, ``hold5``), so a cell
keeps its unit only where the netlist kept a hierarchical name. The logic,
hold and repair cells are therefore left out of the unit table, and a
register or inferred gate with a flat name is counted under flat names (no
unit)."""


class InputError(Exception):
    pass


def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: {column} is not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: {column} is not a finite number: {text!r}")
    return value


def read_table(path):
    try:
        source = open(path, newline="", encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    try:
        return read_rows(path, source)
    except UnicodeDecodeError:
        raise InputError(f"{path}: not a text table")


def read_rows(path, source):
    rows = []
    seen = set()
    with source:
        header = source.readline().rstrip("\r\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}:1: missing column {', '.join(missing)}")
        position = {name: header.index(name) for name in COLUMNS}
        for line_number, line in enumerate(source, start=2):
            line = line.rstrip("\r\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            instance = fields[position["instance"]].strip()
            cell = fields[position["cell"]].strip()
            if not instance or not cell:
                raise InputError(f"{path}:{line_number}: empty instance or cell name")
            if instance in seen:
                raise InputError(f"{path}:{line_number}: instance {instance} listed twice")
            seen.add(instance)
            values = {name: number(fields[position[name]], path, line_number, name) for name in COLUMNS[2:]}

            # the table rounds through single precision, so parts and total agree to about 1e-7
            parts = sum(values[name] for name in PARTS)
            if abs(parts - values["total_w"]) > 1e-6 * abs(values["total_w"]) + 1e-18:
                raise InputError(f"{path}:{line_number}: parts sum to {parts:.6g} W, total_w is {values['total_w']:.6g} W")
            rows.append((instance, cell, values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def kind_of(instance, cell):
    name = instance.replace("\\", "")
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if REGISTER.match(cell):
        return "registers"
    if ("df" in cell or "dl" in cell) and "dly" not in cell:
        raise InputError(f"cell {cell} of {instance} looks like a flip-flop or latch that no rule knows")
    if cell == "sg13g2_slgcp_1" and "clock_gate_" in name:
        return "unit clock gate copies"
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "inferred clock gates"
    if BUFFER.match(cell) and CLOCK_TREE_NAME.search(name):
        return "clock tree buffers"
    if name.startswith("hold") or DELAY.match(cell):
        return "hold and delay cells"
    if PHYSICAL.match(cell):
        return "fill, tie and antenna cells"
    return "other logic"


def unit_of(instance, kind):
    name = instance.replace("\\", "")
    if kind in ("unit clock gate copies", "clock tree buffers"):
        for unit in GATED_UNITS:
            if "clock_gate_" + unit in name:
                return unit
        return SHARED_TREE
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 1:
        return FLAT
    top = parts[0]
    return top[2:] if top.startswith("u_") else top


class Sum:
    def __init__(self):
        self.count = 0
        self.values = defaultdict(list)

    def add(self, values):
        self.count += 1
        for name, value in values.items():
            self.values[name].append(value)

    def mw(self, name):
        return 1000.0 * math.fsum(self.values[name])


def group(path, rows):
    kinds = defaultdict(Sum)
    units = defaultdict(Sum)
    for instance, cell, values in rows:
        try:
            kind = kind_of(instance, cell)
        except InputError as error:
            raise InputError(f"{path}: {error}")
        kinds[kind].add(values)
        if kind in UNIT_KINDS:
            units[unit_of(instance, kind)].add(values)
    return kinds, units


def unit_order(units):
    named = sorted((unit for unit in units if unit not in (SHARED_TREE, FLAT)), key=lambda unit: -units[unit].mw("total_w"))
    return named + [SHARED_TREE, FLAT]


def check_total(path, rows, kinds, units):
    everything = 1000.0 * math.fsum(values["total_w"] for _, _, values in rows)
    by_kind = math.fsum(kinds[kind].mw("total_w") for kind in KINDS)
    if abs(by_kind - everything) > 1e-9 * abs(everything) + 1e-12:
        raise InputError(f"{path}: kinds sum to {by_kind:.6f} mW, the instances to {everything:.6f} mW")
    if sum(kinds[kind].count for kind in KINDS) != len(rows):
        raise InputError(f"{path}: kinds hold {sum(kinds[kind].count for kind in KINDS)} instances of {len(rows)}")
    clocked = math.fsum(kinds[kind].mw("total_w") for kind in UNIT_KINDS)
    by_unit = math.fsum(units[unit].mw("total_w") for unit in units)
    if abs(by_unit - clocked) > 1e-9 * abs(clocked) + 1e-12:
        raise InputError(f"{path}: units sum to {by_unit:.6f} mW, their kinds to {clocked:.6f} mW")
    return everything


def table(caption, header, body):
    rows = [header] + body
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {caption}", "", border, line(header), border]
    lines += [line(row) for row in body[:-1]]
    lines += [border.replace("=", "-"), line(body[-1]), border]
    return "\n".join(lines)


def milliwatts(value, sign=""):
    # antenna cells report a little negative internal power, which would print as -0.000
    return f"{round(value, 3) + 0.0:{sign}.3f}"


def power_row(label, total):
    return [label, f"{total.count:,}"] + [milliwatts(total.mw(name)) for name in COLUMNS[2:]]


def total_row(sums):
    combined = Sum()
    for item in sums:
        combined.count += item.count
        for name, values in item.values.items():
            combined.values[name].extend(values)
    return combined


def power_tables(label, kinds, units):
    header = ["kind", "count", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
    body = [power_row(kind, kinds[kind]) for kind in KINDS]
    body.append(power_row("total", total_row(kinds[kind] for kind in KINDS)))
    by_kind = table(f"Power by kind, {label}", header, body)

    header[0] = "unit"
    order = unit_order(units)
    body = [power_row(unit, units[unit]) for unit in order]
    body.append(power_row("total", total_row(units[unit] for unit in order)))
    by_unit = table(f"Registers, clock gates and clock tree by unit, {label}", header, body)
    return [by_kind, by_unit]


def change_table(caption, first, names, before, after):
    header = [first, "count before", "count after", "total before (mW)", "total after (mW)", "change (mW)"]
    body = []
    for name in names:
        old, new = before[name].mw("total_w"), after[name].mw("total_w")
        body.append([name, f"{before[name].count:,}", f"{after[name].count:,}", milliwatts(old), milliwatts(new), milliwatts(new - old, "+")])
    old = math.fsum(before[name].mw("total_w") for name in names)
    new = math.fsum(after[name].mw("total_w") for name in names)
    body.append([
        "total",
        f"{sum(before[name].count for name in names):,}",
        f"{sum(after[name].count for name in names):,}",
        milliwatts(old),
        milliwatts(new),
        milliwatts(new - old, "+"),
    ])
    return table(caption, header, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of a sign-off power check")
    parser.add_argument("--before", metavar="TSV", help="a second table to compare against")
    parser.add_argument("--label", help="name of the table in captions (default: its path)")
    parser.add_argument("--before-label", help="name of the --before table in captions (default: its path)")
    parser.add_argument("--out", metavar="FILE", help="write here instead of stdout")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        kinds, units = group(arguments.table, rows)
        check_total(arguments.table, rows, kinds, units)
        if arguments.before:
            before_rows = read_table(arguments.before)
            before_kinds, before_units = group(arguments.before, before_rows)
            check_total(arguments.before, before_rows, before_kinds, before_units)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    label = arguments.label or arguments.table
    if arguments.before:
        before_label = arguments.before_label or arguments.before
        first = f"Generated by scripts/power_groups.py from {arguments.table}, against {arguments.before}."
    else:
        first = f"Generated by scripts/power_groups.py from {arguments.table}."
    blocks = [first, HEADING]

    if arguments.before:
        blocks += power_tables(before_label, before_kinds, before_units)
    blocks += power_tables(label, kinds, units)

    if arguments.before:
        caption = f"Change by kind, {before_label} to {label}"
        blocks.append(change_table(caption, "kind", KINDS, before_kinds, kinds))
        names = unit_order({**before_units, **units})
        caption = f"Change of registers, clock gates and clock tree by unit, {before_label} to {label}"
        blocks.append(change_table(caption, "unit", names, before_units, units))

    text = "\n\n".join(blocks) + "\n"
    if arguments.out:
        try:
            with open(arguments.out, "w") as target:
                target.write(text)
        except OSError as error:
            print(f"power_groups: {arguments.out}: cannot write ({error.strerror})", file=sys.stderr)
            return 1
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
