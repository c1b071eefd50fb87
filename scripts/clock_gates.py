#!/usr/bin/env python3
"""Check the inferred clock gates of a synthesized netlist and summarize them."""
import argparse
import collections
import fnmatch
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
UNIT_GATES = ("u_clock_gate_predict.u_cell", "u_clock_gate_chroma.u_cell", "u_clock_gate_spatial.u_cell")
REGISTER_CELLS = ("sg13g2_*df*", "sg13g2_dll*")
TIE_PINS = {"sg13g2_tielo": ("L_LO", "1'b0"), "sg13g2_tiehi": ("L_HI", "1'b1")}
EXCLUDED = ("*u_sync_*", "u_reset_sync_core.*", "u_reset_sync_apb.*")
CORE_CLOCK = "clk_core"
APB_CLOCK = "clk_apb"
TEST_ENABLE = "scan_mode"

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<other>\S)
)""", re.X | re.S)
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor", "reg")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "line", "pins", "spans")

    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = None

    def bits(self, expression):
        kind = expression[0]
        if kind == "net":
            _, name, high, low = expression
            if high is None:
                declared = self.ranges.get(name)
                if declared is None:
                    return [name]
                high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if kind == "const":
            return [f"1'b{bit}" for bit in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        return self.bits(("concat", expression[2])) * expression[1]

    def connections(self):
        if self.loads is None:
            self.loads = collections.defaultdict(list)
            for instance in self.instances:
                for pin, bits in instance.pins.items():
                    for bit in bits:
                        self.loads[bit].append((instance, pin))
        return self.loads


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = self.scan()
        self.counted = 0
        self.lines = 1
        self.token = None
        self.advance()

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "other":
                self.token = (kind, match.group(kind), match.start(kind), match.end(kind))
                self.fail(f"unexpected character {match.group(kind)!r}")
            yield kind, match.group(kind), match.start(kind), match.end(kind)
        yield "end", "end of file", len(self.text), len(self.text)

    def advance(self):
        previous = self.token
        self.token = next(self.tokens)
        return previous

    def fail(self, message):
        line = self.text.count("\n", 0, self.token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def line(self):
        # count on from the last call, as tokens only move forward
        offset = self.token[2]
        self.lines += self.text.count("\n", self.counted, offset)
        self.counted = offset
        return self.lines

    def peek(self, value):
        return self.token[1] == value and self.token[0] in ("symbol", "name")

    def expect(self, value):
        if not self.peek(value):
            self.fail(f"expected '{value}', found '{self.token[1]}'")
        return self.advance()

    def identifier(self):
        kind, value, _, _ = self.token
        if kind == "escaped":
            self.advance()
            return value[1:]
        if kind == "name":
            self.advance()
            return value
        self.fail(f"expected a name, found '{value}'")

    def integer(self):
        if self.token[0] != "number" or not self.token[1].isdigit():
            self.fail(f"expected a number, found '{self.token[1]}'")
        return int(self.advance()[1])

    def balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            if self.token[0] == "end":
                self.fail("unbalanced parentheses")
            if self.peek("("):
                depth += 1
            elif self.peek(")"):
                depth -= 1
            self.advance()

    # modules
    def netlist(self):
        modules = []
        while self.token[0] != "end":
            modules.append(self.module())
        return modules

    def module(self):
        if not (self.peek("module") or self.peek("macromodule")):
            self.fail(f"expected 'module', found '{self.token[1]}'")
        self.advance()
        module = Module(self.identifier())
        if self.peek("#"):
            self.advance()
            self.balanced()
        if self.peek("("):
            self.ports(module)
        self.expect(";")
        while not self.peek("endmodule"):
            if self.token[0] == "end":
                self.fail(f"module {module.name} has no 'endmodule'")
            self.item(module)
        self.advance()
        return module

    def ports(self, module):
        self.expect("(")
        direction = None
        while not self.peek(")"):
            if self.token[1] in DIRECTIONS and self.token[0] == "name":
                direction = self.advance()[1]
                self.declaration(module, direction, ansi=True)
                if self.peek(","):
                    self.advance()
                continue
            self.identifier()
            if self.peek(","):
                self.advance()
            elif not self.peek(")"):
                self.fail(f"unexpected '{self.token[1]}' in the port list")
        self.advance()

    def declaration(self, module, direction, ansi=False):
        while self.token[0] == "name" and self.token[1] in NET_KINDS + ("signed",):
            self.advance()
        declared = None
        if self.peek("["):
            self.advance()
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            declared = (high, low)
        while True:
            name = self.identifier()
            if direction:
                module.directions[name] = direction
            if declared:
                module.ranges[name] = declared
            if self.peek("="):
                self.advance()
                module.assigns.append((("net", name, None, None), self.expression(), self.line()))
            if not self.peek(","):
                break
            # an ANSI list goes on with the next direction keyword
            self.advance()
            if ansi and self.token[0] == "name" and self.token[1] in DIRECTIONS:
                direction = self.advance()[1]
                return self.declaration(module, direction, ansi=True)

    def item(self, module):
        kind, value, _, _ = self.token
        if kind == "name" and value in DIRECTIONS:
            self.advance()
            self.declaration(module, value)
            self.expect(";")
        elif kind == "name" and value in NET_KINDS:
            self.advance()
            self.declaration(module, None)
            self.expect(";")
        elif kind == "name" and value == "assign":
            self.advance()
            while True:
                line = self.line()
                left = self.expression()
                self.expect("=")
                module.assigns.append((left, self.expression(), line))
                if not self.peek(","):
                    break
                self.advance()
            self.expect(";")
        elif kind in ("name", "escaped"):
            self.instances(module)
        else:
            self.fail(f"unexpected '{value}'")

    def instances(self, module):
        cell = self.identifier()
        if self.peek("#"):
            self.advance()
            self.balanced()
        while True:
            line = self.line()
            instance = Instance(self.identifier(), cell, line)
            if self.peek("["):
                self.fail(f"instance array {instance.name} is not supported")
            self.expect("(")
            while not self.peek(")"):
                if not self.peek("."):
                    self.fail(f"instance {instance.name}: connections must go by pin name")
                self.advance()
                pin = self.identifier()
                start = self.expect("(")[3]
                expression = ("concat", [])
                if not self.peek(")"):
                    expression = self.expression()
                end = self.expect(")")[2]
                if pin in instance.pins:
                    self.fail(f"instance {instance.name}: pin {pin} is connected twice")
                instance.pins[pin] = expression
                instance.spans[pin] = (start, end)
                if self.peek(","):
                    self.advance()
                elif not self.peek(")"):
                    self.fail(f"instance {instance.name}: unexpected '{self.token[1]}'")
            self.advance()
            module.instances.append(instance)
            if not self.peek(","):
                break
            self.advance()
        self.expect(";")

    def expression(self):
        kind, value, _, _ = self.token
        if kind == "number":
            self.advance()
            return ("const", constant_bits(value))
        if self.peek("{"):
            self.advance()
            if self.token[0] == "number" and self.token[1].isdigit():
                count = self.integer()
                self.expect("{")
                parts = [self.expression()]
                while self.peek(","):
                    self.advance()
                    parts.append(self.expression())
                self.expect("}")
                self.expect("}")
                return ("repeat", count, parts)
            parts = [self.expression()]
            while self.peek(","):
                self.advance()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        name = self.identifier()
        if not self.peek("["):
            return ("net", name, None, None)
        self.advance()
        high = low = self.integer()
        if self.peek(":"):
            self.advance()
            low = self.integer()
        self.expect("]")
        return ("net", name, high, low)


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "").lower()
    if "'" not in text:
        return format(int(text), "032b")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(size) if size else 32
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    return bits[-size:].rjust(size, pad)


def read_netlist(path):
    """The single module of a flat netlist, its text and the instance spans into it."""
    try:
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"{path}: cannot read ({error.strerror})")
    modules = Parser(path, text).netlist()
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    module = modules[0]
    for instance in module.instances:
        instance.pins = {pin: module.bits(expression) for pin, expression in instance.pins.items()}
    module.assigns = [(module.bits(left), module.bits(right), line) for left, right, line in module.assigns]
    return module, text


def is_register(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in REGISTER_CELLS)


def clock_pin(cell):
    return "GATE_N" if cell.startswith("sg13g2_dll") else "CLK"


def single(instance, pin):
    bits = instance.pins.get(pin)
    return bits[0] if bits and len(bits) == 1 else None


def inferred_gates(module):
    return [instance for instance in module.instances
            if instance.cell == GATE_CELL and instance.name not in UNIT_GATES]


def excluded(register, gate_clock):
    for pattern in EXCLUDED:
        if fnmatch.fnmatchcase(register, pattern):
            return f"matches {pattern}"
    if gate_clock == APB_CLOCK:
        return f"is clocked by {APB_CLOCK}"
    return None


def check(module, bound):
    faults = []
    loads = module.connections()
    assigned = collections.Counter(bit for left, right, _ in module.assigns for bit in left + right)
    unit_clocks = {}
    for instance in module.instances:
        if instance.cell == GATE_CELL and instance.name in UNIT_GATES:
            net = single(instance, "GCLK")
            if net:
                unit_clocks[net] = instance.name

    gates = inferred_gates(module)
    if not gates:
        faults.append(f"no inferred clock gate ({GATE_CELL} other than the unit gates)")
    test_enable_port = module.directions.get(TEST_ENABLE) == "input"
    behind = {}
    gate_clocks = {}
    for gate in gates:
        where = f"gate {gate.name} (line {gate.line})"
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if single(gate, pin) is None:
                faults.append(f"{where}: pin {pin} is not connected to a single net")

        test_enable = single(gate, "SCE")
        if test_enable is not None and not (test_enable == TEST_ENABLE and test_enable_port):
            faults.append(f"{where}: SCE is on {test_enable}, not on the {TEST_ENABLE} port")
        clock = single(gate, "CLK")
        if clock is not None and clock != CORE_CLOCK and clock not in unit_clocks:
            faults.append(f"{where}: CLK is on {clock}, neither {CORE_CLOCK} nor a unit gate's GCLK")
        gate_clocks[gate.name] = clock

        output = single(gate, "GCLK")
        if output is None:
            continue
        registers = []
        for instance, pin in loads[output]:
            if instance is gate and pin == "GCLK":
                continue
            if is_register(instance.cell) and pin == clock_pin(instance.cell):
                registers.append(instance.name)
            else:
                faults.append(f"{where}: GCLK {output} drives {instance.cell} {instance.name} pin {pin}, "
                              "not a register clock pin")
        if output in module.directions:
            faults.append(f"{where}: GCLK {output} is also the port {output}")
        if assigned[output]:
            faults.append(f"{where}: GCLK {output} appears in an assign")
        if not registers:
            faults.append(f"{where}: drives no register")
        elif len(registers) > bound:
            faults.append(f"{where}: drives {len(registers)} registers, over the bound of {bound}")
        for register in registers:
            reason = excluded(register, clock)
            if reason:
                faults.append(f"{where}: register {register} {reason} and must not be gated")
        behind[gate.name] = registers
    return faults, behind, gate_clocks, unit_clocks


# summary
def unit_of(register):
    return register.split(".", 1)[0] if "." in register else "(top level)"


def table(caption, header, body, total=True):
    rows = [header] + body
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {caption}", "", border, line(header), border]
    if total and len(body) > 1:
        lines += [line(row) for row in body[:-1]]
        lines += [border.replace("=", "-"), line(body[-1]), border]
    else:
        lines += [line(row) for row in body] + [border]
    return "\n".join(lines)


def summary(path, module, bound, behind, gate_clocks, unit_clocks):
    gated = {register for registers in behind.values() for register in registers}
    registers = [instance for instance in module.instances if is_register(instance.cell)]
    sources = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for register in registers:
        clock = single(register, clock_pin(register.cell))
        if register.name in gated:
            source = "inferred gates"
        elif clock in unit_clocks:
            source = "unit gates, directly"
        elif clock in (CORE_CLOCK, APB_CLOCK):
            source = f"{clock}, plain"
        else:
            source = "other nets"
        sources[source] += 1
        units[unit_of(register.name)]["all"] += 1
        units[unit_of(register.name)][source] += 1

    blocks = [f"Generated by scripts/clock_gates.py from {path}, with a bound of {bound} registers a gate.",
              "Clock gates\n===========",
              f"The netlist contains {len(behind):,} inferred clock gates ({GATE_CELL}), "
              f"which clock {len(gated):,} of its {len(registers):,} registers. "
              f"{sources[f'{CORE_CLOCK}, plain']:,} registers are left on plain {CORE_CLOCK}."]

    order = ["inferred gates", "unit gates, directly", f"{CORE_CLOCK}, plain", f"{APB_CLOCK}, plain", "other nets"]
    body = [[source, f"{sources[source]:,}"] for source in order if sources[source] or source != "other nets"]
    body.append(["total", f"{len(registers):,}"])
    blocks.append(table("Registers by clock source", ["clock source", "registers"], body))

    histogram = collections.Counter(len(names) for names in behind.values())
    body = [[str(size), f"{histogram[size]:,}", f"{size * histogram[size]:,}"] for size in range(1, bound + 1)]
    over = [size for size in histogram if size > bound or size == 0]
    for size in sorted(over):
        label = "none" if size == 0 else str(size)
        body.append([label, f"{histogram[size]:,}", f"{size * histogram[size]:,}"])
    body.append(["total", f"{len(behind):,}", f"{sum(len(names) for names in behind.values()):,}"])
    blocks.append(table("Registers a gate", ["registers a gate", "gates", "registers"], body))

    body = []
    for name in UNIT_GATES:
        net = next((net for net, gate in unit_clocks.items() if gate == name), None)
        if net is None:
            body.append([name, "absent", "", ""])
            continue
        gates = [gate for gate, clock in gate_clocks.items() if clock == net]
        direct = sum(1 for register in registers if single(register, clock_pin(register.cell)) == net)
        body.append([name, f"{len(gates):,}", f"{sum(len(behind[gate]) for gate in gates):,}", f"{direct:,}"])
    on_core = [gate for gate, clock in gate_clocks.items() if clock == CORE_CLOCK]
    direct = sum(1 for register in registers if single(register, clock_pin(register.cell)) == CORE_CLOCK)
    body.append([CORE_CLOCK, f"{len(on_core):,}", f"{sum(len(behind[gate]) for gate in on_core):,}", f"{direct:,}"])
    blocks.append(table("Inferred gates by clock", ["clock", "inferred gates", "registers behind them",
                                                     "registers directly"], body, total=False))

    header = ["unit", "registers", "behind inferred gates", f"plain {CORE_CLOCK}", "other"]
    body = []
    for unit in sorted(units):
        counts = units[unit]
        other = counts["all"] - counts["inferred gates"] - counts[f"{CORE_CLOCK}, plain"]
        body.append([unit, f"{counts['all']:,}", f"{counts['inferred gates']:,}",
                     f"{counts[f'{CORE_CLOCK}, plain']:,}", f"{other:,}"])
    total = [sum(units[unit][key] for unit in units) for key in ("all", "inferred gates", f"{CORE_CLOCK}, plain")]
    body.append(["total", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,}", f"{total[0] - total[1] - total[2]:,}"])
    blocks.append(table("Registers by unit", header, body))
    blocks.append("The other column holds registers on a unit gate's clock, on "
                  f"{APB_CLOCK} or on any other net.")
    return "\n\n".join(blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bound", type=int, required=True, help="most registers behind one inferred gate")
    parser.add_argument("--summary", metavar="FILE", help="also write the summary here (only on a pass)")
    arguments = parser.parse_args()
    if arguments.bound < 1:
        parser.error("--bound must be at least 1")

    try:
        module, _ = read_netlist(arguments.netlist)
    except NetlistError as error:
        print(f"clock_gates: {error}", file=sys.stderr)
        return 1
    faults, behind, gate_clocks, unit_clocks = check(module, arguments.bound)
    text = summary(arguments.netlist, module, arguments.bound, behind, gate_clocks, unit_clocks)
    sys.stdout.write(text)
    sys.stdout.flush()

    if faults:
        for fault in faults:
            print(f"clock_gates: {arguments.netlist}: {fault}", file=sys.stderr)
        print(f"clock_gates: fail, {len(faults)} faults in {arguments.netlist}", file=sys.stderr)
        return 1
    if arguments.summary:
        try:
            with open(arguments.summary, "w") as target:
                target.write(text)
        except OSError as error:
            print(f"clock_gates: {arguments.summary}: cannot write ({error.strerror})", file=sys.stderr)
            return 1
    print(f"clock_gates: pass, {len(behind):,} inferred gates, none over {arguments.bound} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
