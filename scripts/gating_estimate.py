#!/usr/bin/env python3
"""Power saved by the inferred clock gates at the workload, and the enables not worth a gate."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402

REGISTER_CELL = "sg13g2_sdfrbpq_1"
GATE_CELL = "sg13g2_slgcp_1"
BUFFER_CELL = "sg13g2_buf_4"
NETLIST_REGISTER = re.compile(r"^sg13g2_\w*df\w*$")
LEAF_BUFFER = re.compile(r"^clkbuf_leaf_")
DECLARATION = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")

# the register holds its data (D equal to Q) in functional mode, out of reset
HOLD_STATES = (
    {"D": 0, "Q": 0, "SCD": 0, "SCE": 0, "RESET_B": 1},
    {"D": 1, "Q": 1, "SCD": 0, "SCE": 0, "RESET_B": 1},
)
SHUT_STATE = {"GATE": 0, "SCE": 0}
OPEN_STATE = {"GATE": 1, "SCE": 0}

SENSITIVITY_SLEWS = (0.05, 0.12)
DUTY_COLUMNS = ("gate", "kind", "fed_by", "registers", "core_edges", "clock_edges", "open_edges", "duty",
                "conditional_duty")
SLEW_VARIABLES = ("input_transition_time", "input_net_transition", "related_pin_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)


class InputError(Exception):
    pass


# duty table

def read_duty(path):
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    gates = {}
    with source:
        header = source.readline().rstrip("\r\n").split("\t")
        if tuple(header) != DUTY_COLUMNS:
            raise InputError(f"{path}:1: columns are not {', '.join(DUTY_COLUMNS)}")
        for number, line in enumerate(source, start=2):
            line = line.rstrip("\r\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(DUTY_COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(DUTY_COLUMNS)}")
            row = dict(zip(DUTY_COLUMNS, fields))
            if row["kind"] not in ("unit", "inferred"):
                raise InputError(f"{path}:{number}: kind {row['kind']!r} is neither unit nor inferred")
            try:
                for column in ("registers", "core_edges", "clock_edges", "open_edges"):
                    row[column] = int(row[column])
                listed = float(row["duty"])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            if row["registers"] < 1 or row["core_edges"] < 1:
                raise InputError(f"{path}:{number}: gate {row['gate']} has no registers or no clk_core edges")
            if not 0 <= row["open_edges"] <= row["clock_edges"] <= row["core_edges"]:
                raise InputError(f"{path}:{number}: edge counts of {row['gate']} out of order")
            row["duty"] = row["open_edges"] / row["core_edges"]
            if abs(row["duty"] - listed) > 6e-5:
                raise InputError(f"{path}:{number}: duty {listed} does not match {row['open_edges']} of "
                                 f"{row['core_edges']} edges")
            row["fed_by"] = "" if row["fed_by"] == "-" else row["fed_by"]
            if row["gate"] in gates:
                raise InputError(f"{path}:{number}: gate {row['gate']} listed twice")
            gates[row["gate"]] = row
    if not gates:
        raise InputError(f"{path}: no gates")
    for row in gates.values():
        if row["fed_by"] and row["fed_by"] not in gates:
            raise InputError(f"{path}: gate {row['gate']} is fed by {row['fed_by']}, which is not in the table")
    return gates


# netlist

def normal(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Clock gates as {name: (CLK net, GCLK net)} and register names by clock net."""
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except UnicodeDecodeError:
        raise InputError(f"{path}: not a text netlist")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {', '.join(modules) or 'none'}")
    _, found, body = text.partition(");")
    if not found or "endmodule" not in body:
        raise InputError(f"{path}: module {modules[0]} has no port list or no end")
    body = body[:body.rindex("endmodule")]

    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    instance_pattern = re.compile(r"^" + identifier + r"\s+" + identifier + r"\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    simple_net = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)$")

    gates = {}
    registers = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATION:
            continue
        if statement.startswith("assign"):
            left, equal, right = statement[len("assign"):].partition("=")
            left, right = left.strip(), right.strip()
            if not equal:
                raise InputError(f"{path}: cannot read the assignment '{statement[:80]}'")
            if simple_net.match(left) and simple_net.match(right):
                aliases[normal(left)] = normal(right)
            continue
        found = instance_pattern.match(statement)
        if not found:
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, pins = found.groups()
        name = normal(name)
        if cell == GATE_CELL or NETLIST_REGISTER.match(cell):
            connections = {pin: normal(net) for pin, net in pin_pattern.findall(pins)}
            wanted = ("CLK", "GCLK") if cell == GATE_CELL else ("CLK",)
            missing = [pin for pin in wanted if not connections.get(pin)]
            if missing:
                raise InputError(f"{path}: {cell} {name} has no net on {', '.join(missing)}")
            if cell == GATE_CELL:
                if name in gates:
                    raise InputError(f"{path}: clock gate {name} declared twice")
                gates[name] = (connections["CLK"], connections["GCLK"])
            else:
                registers.append((name, connections["CLK"]))

    def root(net):
        for _ in range(1000):
            if net not in aliases:
                return net
            net = aliases[net]
        raise InputError(f"{path}: assignments to {net} form a loop")

    by_clock = defaultdict(list)
    for name, clock in registers:
        by_clock[root(clock)].append(name)
    gates = {name: (root(clock), root(gated)) for name, (clock, gated) in gates.items()}
    return gates, by_clock, len(registers)


def check_gates(duty_path, netlist_path, duty, gates, by_clock):
    only_duty = sorted(set(duty) - set(gates))
    only_netlist = sorted(set(gates) - set(duty))
    if only_duty:
        raise InputError(f"{len(only_duty)} gates of {duty_path} are not in {netlist_path}, first {only_duty[0]}")
    if only_netlist:
        raise InputError(f"{len(only_netlist)} gates of {netlist_path} are not in {duty_path}, "
                         f"first {only_netlist[0]}")
    by_output = {gated: name for name, (_, gated) in gates.items()}
    for name, row in duty.items():
        clock, gated = gates[name]
        if by_output.get(clock, "") != row["fed_by"]:
            raise InputError(f"gate {name}: {duty_path} has it fed by {row['fed_by'] or 'no gate'}, "
                             f"{netlist_path} by {by_output.get(clock) or 'no gate'}")
        count = len(by_clock.get(gated, []))
        if count != row["registers"]:
            raise InputError(f"gate {name}: {row['registers']} registers in {duty_path}, "
                             f"{count} on its GCLK net {gated} in {netlist_path}")


# liberty

LIBERTY_TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def named(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.arguments[:1] == [name])]


def tokens(path, text):
    line = 1
    position = 0
    result = []
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise InputError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        token = found.group(0)
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            result.append((token, line))
        line += token.count("\n")
        position = found.end()
    return result


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except UnicodeDecodeError:
        raise InputError(f"{path}: not a text file")
    stream = tokens(path, text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][0] != value:
            where = stream[index][1] if index < len(stream) else "end"
            seen = stream[index][0] if index < len(stream) else "the end of the file"
            raise InputError(f"{path}:{where}: expected '{value}', found '{seen}'")
        index += 1

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal index
        while index < len(stream) and stream[index][0] != "}":
            name, line = stream[index]
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                raise InputError(f"{path}:{line}: expected an attribute or group, found '{name}'")
            index += 1
            if index < len(stream) and stream[index][0] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index][0] != ";":
                    if stream[index][0] in "{}":
                        raise InputError(f"{path}:{stream[index][1]}: attribute {name} has no ';'")
                    value.append(unquote(stream[index][0]))
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            arguments = []
            while index < len(stream) and stream[index][0] != ")":
                if stream[index][0] != ",":
                    arguments.append(unquote(stream[index][0]))
                index += 1
            expect(")")
            if index < len(stream) and stream[index][0] == "{":
                index += 1
                child = Group(name, arguments)
                statements(child)
                expect("}")
                group.children.append(child)
            else:
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                group.complex.setdefault(name, []).append(arguments)

    top = Group("file", [])
    statements(top)
    if index != len(stream):
        raise InputError(f"{path}:{stream[index][1]}: unexpected '{stream[index][0]}'")
    libraries = top.named("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def unit_value(path, text, units):
    found = re.match(r"^\s*([\d.]+)\s*([A-Za-z]+)\s*$", text)
    if not found or found.group(2).lower() not in units:
        raise InputError(f"{path}: cannot read the unit '{text}'")
    return float(found.group(1)) * units[found.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.cells = {cell.arguments[0]: cell for cell in library.named("cell") if cell.arguments}
        self.templates = {group.arguments[0]: group for group in library.children
                          if group.kind.endswith("_template") and group.arguments}

        seconds = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12}
        farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
        volts = {"v": 1.0, "mv": 1e-3}
        try:
            self.time = unit_value(path, library.attributes["time_unit"], seconds)
            self.voltage = unit_value(path, library.attributes["voltage_unit"], volts)
            size, unit = library.complex["capacitive_load_unit"][0]
        except (KeyError, ValueError):
            raise InputError(f"{path}: no time_unit, voltage_unit or capacitive_load_unit")
        self.capacitance = unit_value(path, size + unit, farads)
        # internal power tables hold energy a transition, in capacitance times voltage squared
        self.energy = self.capacitance * self.voltage ** 2

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f"{self.path}: no cell {name}")
        return self.cells[name]

    def pin(self, cell, name):
        pins = self.cell(cell).named("pin", name)
        if len(pins) != 1:
            raise InputError(f"{self.path}: cell {cell} has {len(pins)} pins named {name}")
        return pins[0]

    def input_capacitance(self, cell, name):
        try:
            return float(self.pin(cell, name).attributes["capacitance"]) * self.capacitance
        except (KeyError, ValueError):
            raise InputError(f"{self.path}: {cell}/{name} has no capacitance")

    def power_group(self, cell, pin, related, state):
        """The internal_power group of a pin that applies in a state, and the unconditional one."""
        groups = [group for group in self.pin(cell, pin).named("internal_power")
                  if group.attributes.get("related_pin", related) == related]
        default = [group for group in groups if "when" not in group.attributes]
        matching = [group for group in groups
                    if "when" in group.attributes and evaluate(group.attributes["when"], state, self.path)]
        if len(default) > 1 or len(matching) > 1:
            raise InputError(f"{self.path}: {cell}/{pin} has several internal power groups for {state}")
        if not default and not matching:
            raise InputError(f"{self.path}: {cell}/{pin} has no internal power group for {state}")
        chosen = matching[0] if matching else default[0]
        return chosen, (default[0] if default else None)

    def energy_of(self, group, where, slew, load=None):
        """Rise plus fall energy of an internal_power group, in joules."""
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            tables = [child for child in group.children if child.kind == kind]
            if len(tables) != 1:
                raise InputError(f"{self.path}: {where} has {len(tables)} {kind} tables")
            total += self.lookup(tables[0], f"{where} {kind}", slew, load)
        return total * self.energy

    def lookup(self, table, where, slew, load):
        rows = [row for arguments in table.complex.get("values", []) for row in arguments]
        try:
            values = [[float(value) for value in row.split(",") if value.strip()] for row in rows]
        except ValueError:
            raise InputError(f"{self.path}: {where} has values that are not numbers")
        template_name = table.arguments[0] if table.arguments else ""
        if template_name == "scalar":
            if len(values) != 1 or len(values[0]) != 1:
                raise InputError(f"{self.path}: {where} is scalar with {sum(map(len, values))} values")
            return values[0][0]
        template = self.templates.get(template_name)
        if template is None:
            raise InputError(f"{self.path}: {where} uses the unknown template {template_name}")

        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise InputError(f"{self.path}: {where} has no index_{number}")
            try:
                points = [float(value) for value in index[0][0].split(",")]
            except (ValueError, IndexError):
                raise InputError(f"{self.path}: {where} has an index_{number} that is not numbers")
            if variable in SLEW_VARIABLES:
                point, label = slew * 1e-9 / self.time, "slew"
            elif variable in LOAD_VARIABLES:
                if load is None:
                    raise InputError(f"{self.path}: {where} needs a load")
                point, label = load / self.capacitance, "load"
            else:
                raise InputError(f"{self.path}: {where} is indexed by {variable}")
            if not points[0] <= point <= points[-1]:
                raise InputError(f"{self.path}: {where}: {label} {point:g} is outside the table "
                                 f"({points[0]:g} to {points[-1]:g})")
            axes.append((points, point))

        if len(axes) == 1:
            flat = [value for row in values for value in row]
            if len(flat) != len(axes[0][0]):
                raise InputError(f"{self.path}: {where} has {len(flat)} values for {len(axes[0][0])} points")
            return interpolate(axes[0][0], flat, axes[0][1])
        if len(axes) != 2:
            raise InputError(f"{self.path}: {where} has {len(axes)} variables")
        (first, x), (second, y) = axes
        if len(values) != len(first) or any(len(row) != len(second) for row in values):
            raise InputError(f"{self.path}: {where} is not a {len(first)} by {len(second)} table")
        column = [interpolate(second, row, y) for row in values]
        return interpolate(first, column, x)


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if points[low] <= x <= points[low + 1]:
            span = points[low + 1] - points[low]
            share = (x - points[low]) / span if span else 0.0
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(x)


def evaluate(expression, state, path):
    """A Liberty boolean expression with every pin it names given in the state."""
    text = re.sub(r"\s+", " ", expression.strip())
    position = 0

    def peek():
        nonlocal position
        while position < len(text) and text[position] == " ":
            position += 1
        return text[position] if position < len(text) else ""

    def disjunction():
        nonlocal position
        value = conjunction()
        while peek() in ("+", "|", "^"):
            operator = text[position]
            position += 1
            other = conjunction()
            value = (value ^ other) if operator == "^" else (value or other)
        return value

    def conjunction():
        nonlocal position
        value = negation()
        while True:
            character = peek()
            if character in ("*", "&"):
                position += 1
            elif not (character == "!" or character == "(" or re.match(r"[A-Za-z_01]", character or " ")):
                return value
            other = negation()
            value = value and other

    def negation():
        nonlocal position
        if peek() == "!":
            position += 1
            return not negation()
        value = atom()
        while peek() == "'":
            position += 1
            value = not value
        return value

    def atom():
        nonlocal position
        if peek() == "(":
            position += 1
            value = disjunction()
            if peek() != ")":
                raise InputError(f"{path}: cannot read the condition '{expression}'")
            position += 1
            return value
        found = re.match(r"[A-Za-z_][\w\[\]]*|[01]", text[position:])
        if not found:
            raise InputError(f"{path}: cannot read the condition '{expression}'")
        position += found.end()
        name = found.group(0)
        if name in ("0", "1"):
            return name == "1"
        if name not in state:
            raise InputError(f"{path}: the condition '{expression}' names {name}, which the state leaves open")
        return bool(state[name])

    value = disjunction()
    if peek():
        raise InputError(f"{path}: cannot read the condition '{expression}'")
    return value


def cell_energies(library, slew):
    """Energies in joules a clock cycle at a clock slew in ns."""
    held = []
    unconditional = None
    for state in HOLD_STATES:
        chosen, default = library.power_group(REGISTER_CELL, "CLK", None, state)
        held.append(library.energy_of(chosen, f"{REGISTER_CELL}/CLK", slew))
        if default is not None and default is not chosen:
            unconditional = library.energy_of(default, f"{REGISTER_CELL}/CLK", slew)
    register = sum(held) / len(held)

    shut, _ = library.power_group(GATE_CELL, "CLK", None, SHUT_STATE)
    clock_pin = library.energy_of(shut, f"{GATE_CELL}/CLK", slew)
    opened, _ = library.power_group(GATE_CELL, "CLK", None, OPEN_STATE)
    open_clock_pin = library.energy_of(opened, f"{GATE_CELL}/CLK", slew)
    load = library.input_capacitance(BUFFER_CELL, "A")
    output, _ = library.power_group(GATE_CELL, "GCLK", "CLK", OPEN_STATE)
    driving = library.energy_of(output, f"{GATE_CELL}/GCLK", slew, load)
    return {
        "register": register,
        "register_states": held,
        # sign-off's power check adds the unconditional group to the state's own, so it charges both
        "register_charged": register + (unconditional or 0.0),
        "shut": clock_pin,
        "open": open_clock_pin + driving,
        "load": load,
    }


# release power

def release_power(path):
    try:
        rows = power_groups.read_table(path)
    except power_groups.InputError as error:
        raise InputError(str(error))
    total = math.fsum(values["total_w"] for _, _, values in rows)
    leaves = [values["total_w"] for instance, _, values in rows if LEAF_BUFFER.match(instance)]
    registers = sum(1 for _, cell, _ in rows if power_groups.REGISTER.match(cell))
    if not leaves:
        raise InputError(f"{path}: no leaf cluster buffers (clkbuf_leaf_*)")
    if not registers:
        raise InputError(f"{path}: no registers")
    return {"total": total, "leaf": math.fsum(leaves), "leaves": len(leaves), "registers": registers}


# estimate

def word_of(register):
    name = re.sub(r"\$_\w*$", "", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(register):
    if "." not in register:
        return "flat names"
    top = register.split(".", 1)[0]
    return top[2:] if top.startswith("u_") else top


def estimate(duty, gates, by_clock, energies, leaf, frequency, register_energy):
    rows = []
    for name, row in duty.items():
        if row["kind"] != "inferred":
            continue
        parent = duty[row["fed_by"]]["duty"] if row["fed_by"] else 1.0
        stopped = parent - row["duty"]
        count = row["registers"]
        cost = frequency * (stopped * energies["shut"] + row["duty"] * energies["open"])
        saving = count * stopped * (register_energy * frequency + leaf) - cost
        registers = by_clock[gates[name][1]]
        units = sorted({unit_of(register) for register in registers})
        rows.append({
            "gate": name,
            "registers": count,
            "duty": row["duty"],
            "saving": saving,
            "unit": units[0] if len(units) == 1 else "several units",
            "words": sorted({word_of(register) for register in registers}),
        })
    return rows


def words_left(rows):
    holders = defaultdict(set)
    for row in rows:
        for word in row["words"]:
            holders[word].add(row["saving"] > 0)
    ungated = sorted(word for word, kept in holders.items() if kept == {False})
    mixed = sorted(word for word, kept in holders.items() if kept == {True, False})
    return ungated, mixed


# report

def table(caption, header, body, total=None):
    rows = [header] + body + ([total] if total else [])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {caption}", "", border, line(header), border]
    lines += [line(row) for row in body]
    if total:
        lines += [border.replace("=", "-"), line(total)]
    lines.append(border)
    return "\n".join(lines)


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def fj(joules):
    return f"{joules * 1e15:.2f}"


def summary(rows, base):
    kept = [row for row in rows if row["saving"] > 0]
    saving = math.fsum(row["saving"] for row in kept)
    return {
        "kept": len(kept),
        "saving": saving,
        "reachable": base - saving,
    }


def report(arguments, rows, energies, sensitivity, release, leaf, frequency, charged, ungated, mixed):
    kept = [row for row in rows if row["saving"] > 0]
    dropped = [row for row in rows if row["saving"] <= 0]
    saving = math.fsum(row["saving"] for row in kept)
    blocks = [
        f"Generated by scripts/gating_estimate.py from {arguments.duty}, {arguments.netlist}, "
        f"{arguments.liberty} and {arguments.power}.",
        f"Clock {frequency / 1e6:g} MHz, leaf clock slew {arguments.slew:g} ns. Each inferred gate with n "
        "registers, duty d and parent duty D (the duty of the gate in front of it, else 1) saves "
        "n (D - d) (E_reg f + p_leaf) - f ((D - d) E_shut + d E_open). A gate that saves nothing is left out, "
        "and so are the words whose every gated bit sits behind such a gate.",
    ]

    header = ["clock slew (ns)", "register, data held (fJ)", "gate shut (fJ)", "gate open, one buf_4 (fJ)",
              "register as sign-off charges it (fJ)"]
    body = []
    for slew, values in sorted(sensitivity.items()):
        body.append([f"{slew:.2f}", fj(values["register"]), fj(values["shut"]), fj(values["open"]),
                     fj(values["register_charged"])])
    blocks.append(table("Clock energy a cycle, typical corner", header, body))

    register_states = energies["register_states"]
    figures = [
        ["register clock energy, D = Q = 0 and D = Q = 1", f"{fj(register_states[0])} and {fj(register_states[1])} fJ"],
        ["load of the open gate (buf_4 input)", f"{energies['load'] * 1e15:.2f} fF"],
        ["leaf cluster buffers", f"{release['leaves']:,}, {mw(release['leaf'])} mW"],
        ["registers of the power table", f"{release['registers']:,}"],
        ["p_leaf, leaf power a register", f"{leaf * 1e6:.3f} uW"],
        ["base power, power table total", f"{mw(release['total'])} mW"],
        ["inferred gates", f"{len(rows):,}, {sum(row['registers'] for row in rows):,} registers"],
        ["gates kept", f"{len(kept):,}"],
        ["registers gated", f"{sum(row['registers'] for row in kept):,}"],
        ["saving", f"{mw(saving)} mW"],
        ["reachable power", f"{mw(release['total'] - saving)} mW"],
        ["gates left ungated", f"{len(dropped):,}, {sum(row['registers'] for row in dropped):,} registers"],
        ["words left ungated", f"{len(ungated):,}"],
        ["words with bits on both sides", f"{len(mixed):,}"],
        ["saving, register as sign-off charges it", f"{mw(charged['saving'])} mW ({charged['kept']:,} gates kept)"],
        ["reachable power, register as sign-off charges it", f"{mw(charged['reachable'])} mW"],
    ]
    blocks.append(table("Estimate", ["figure", "value"], figures))

    header = ["unit", "gates", "registers", "gates kept", "registers gated", "gates left", "registers left",
              "saving (mW)"]
    units = defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)

    def unit_row(label, group):
        kept_here = [row for row in group if row["saving"] > 0]
        left_here = [row for row in group if row["saving"] <= 0]
        return [label, f"{len(group):,}", f"{sum(row['registers'] for row in group):,}", f"{len(kept_here):,}",
                f"{sum(row['registers'] for row in kept_here):,}", f"{len(left_here):,}",
                f"{sum(row['registers'] for row in left_here):,}",
                mw(math.fsum(row["saving"] for row in kept_here))]

    order = sorted(units, key=lambda unit: (-math.fsum(row["saving"] for row in units[unit] if row["saving"] > 0),
                                            unit))
    blocks.append(table("Inferred gates by unit", header, [unit_row(unit, units[unit]) for unit in order],
                        unit_row("total", rows)))

    header = ["duty", "gates", "registers", "gates kept", "gates left", "registers left", "saving (mW)"]
    bands = defaultdict(list)
    for row in rows:
        bands[min(int(row["duty"] * 10), 9)].append(row)
    body = []
    for tenth in range(10):
        group = bands.get(tenth, [])
        upper = "1.0]" if tenth == 9 else f"{(tenth + 1) / 10:.1f})"
        left_here = [row for row in group if row["saving"] <= 0]
        body.append([f"[{tenth / 10:.1f}, {upper}", f"{len(group):,}", f"{sum(row['registers'] for row in group):,}",
                     f"{len(group) - len(left_here):,}", f"{len(left_here):,}",
                     f"{sum(row['registers'] for row in left_here):,}",
                     mw(math.fsum(row["saving"] for row in group if row["saving"] > 0))])
    blocks.append(table("Inferred gates by duty", header, body))

    header = ["clock slew (ns)", "gates kept", "saving (mW)", "reachable power (mW)"]
    body = []
    for slew, values in sorted(sensitivity.items()):
        body.append([f"{slew:.2f}", f"{values['kept']:,}", mw(values["saving"]), mw(values["reachable"])])
    blocks.append(table("Estimate against the leaf clock slew", header, body))

    if mixed:
        blocks.append("Words with bits behind gates kept and behind gates left out:\n\n"
                      + "\n".join(f"- ``{word}``" for word in mixed))
    return "\n\n".join(blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("duty", help="gate_duty.tsv of scripts/gate_duty.py")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist the duties were measured on")
    parser.add_argument("--liberty", required=True, help="the typical corner's cell library")
    parser.add_argument("--power", required=True, help="instances.tsv of sign-off's power check on the release")
    parser.add_argument("--clock-mhz", type=float, default=150.0)
    parser.add_argument("--slew", type=float, default=0.08, help="clock slew at the leaves in ns")
    parser.add_argument("--out", metavar="FILE", help="the report, instead of stdout")
    parser.add_argument("--ungated", metavar="FILE", help="write the words to leave ungated here")
    arguments = parser.parse_args()
    if arguments.clock_mhz <= 0 or arguments.slew <= 0:
        parser.error("--clock-mhz and --slew must be positive")

    # a failed run leaves no report behind to be read as this one's
    for path in (arguments.out, arguments.ungated):
        if path and os.path.exists(path):
            try:
                os.remove(path)
            except OSError as error:
                print(f"gating_estimate: {path}: cannot remove ({error.strerror})", file=sys.stderr)
                return 1

    frequency = arguments.clock_mhz * 1e6
    try:
        duty = read_duty(arguments.duty)
        gates, by_clock, _ = read_netlist(arguments.netlist)
        check_gates(arguments.duty, arguments.netlist, duty, gates, by_clock)
        library = Library(arguments.liberty)
        energies = cell_energies(library, arguments.slew)
        release = release_power(arguments.power)
        leaf = release["leaf"] / release["registers"]

        rows = estimate(duty, gates, by_clock, energies, leaf, frequency, energies["register"])
        sensitivity = {}
        for slew in sorted({arguments.slew, *SENSITIVITY_SLEWS}):
            values = cell_energies(library, slew)
            trial = estimate(duty, gates, by_clock, values, leaf, frequency, values["register"])
            sensitivity[slew] = {**values, **summary(trial, release["total"])}
        charged_rows = estimate(duty, gates, by_clock, energies, leaf, frequency, energies["register_charged"])
        charged = summary(charged_rows, release["total"])
    except InputError as error:
        print(f"gating_estimate: {error}", file=sys.stderr)
        return 1

    ungated, mixed = words_left(rows)
    text = report(arguments, rows, energies, sensitivity, release, leaf, frequency, charged, ungated, mixed)
    try:
        if arguments.ungated:
            with open(arguments.ungated, "w") as target:
                target.write(f"# generated by scripts/gating_estimate.py from {arguments.duty}, "
                             f"{arguments.netlist}, {arguments.liberty} and {arguments.power}\n")
                target.writelines(word + "\n" for word in ungated)
        if arguments.out:
            with open(arguments.out, "w") as target:
                target.write(text)
        else:
            sys.stdout.write(text)
    except OSError as error:
        print(f"gating_estimate: {error.filename}: cannot write ({error.strerror})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
