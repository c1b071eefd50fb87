#!/usr/bin/env python3
"""Usage: scripts/gate_duty.py NETLIST [--out DIR] [--cycles N] [--log LOG]

Enable duty of every clock gate of a synthesized netlist on the workload.
"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOP = "alghero_ec"
BENCH = "alghero_ec_tb"
GATE_CELL = "sg13g2_slgcp_1"
GATE_PINS = ("CLK", "GATE", "SCE", "GCLK")
UNIT_GATES = ("u_clock_gate_predict.u_cell", "u_clock_gate_chroma.u_cell", "u_clock_gate_spatial.u_cell")
REGISTER = re.compile(r"^sg13g2_\w*df\w*$")
DECLARATION = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")

MONITOR = "gate_duty_monitor.sv"
LOG = "gate_duty.log"
TABLE = "gate_duty.tsv"
SUMMARY = "gate_duty.txt"

PASS_LINE = "BENCH PASS"

# the gate's output is read this long after each rising edge at its CLK, when the zero-delay
# models have settled, so a race of GATE with the latch counts as the cell model resolved it
SETTLE_NS = 0.1


class InputError(Exception):
    pass


def normal(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


# netlist

def read_netlist(path):
    """Clock gates as {name: {pin: net}} and register counts by clock net."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if modules != [TOP]:
        raise InputError(f"{path}: expected the flat module {TOP} alone, found {', '.join(modules) or 'none'}")
    _, found, body = text.partition(");")
    if not found or "endmodule" not in body:
        raise InputError(f"{path}: module {TOP} has no port list or no end")
    body = body[:body.rindex("endmodule")]

    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    instance_pattern = re.compile(r"^" + identifier + r"\s+" + identifier + r"\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    simple_net = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)$")

    gates = {}
    register_clocks = []
    aliases = {}
    register_count = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATION:
            continue
        if statement.startswith("assign"):
            left, equal, right = statement[len("assign"):].partition("=")
            if not equal:
                raise InputError(f"{path}: cannot read the assignment '{statement[:80]}'")
            left, right = left.strip(), right.strip()
            if simple_net.match(left) and simple_net.match(right):
                aliases[normal(left)] = normal(right)
            continue
        found = instance_pattern.match(statement)
        if not found:
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, pins = found.groups()
        if cell == GATE_CELL:
            connections = {pin: normal(net) for pin, net in pin_pattern.findall(pins)}
            missing = [pin for pin in GATE_PINS if not connections.get(pin)]
            if missing:
                raise InputError(f"{path}: clock gate {normal(name)} has no net on {', '.join(missing)}")
            gates[normal(name)] = connections
        elif REGISTER.match(cell):
            register_count += 1
            clock = [net for pin, net in pin_pattern.findall(pins) if pin == "CLK"]
            if len(clock) != 1 or not clock[0].strip():
                raise InputError(f"{path}: register {normal(name)} has no net on CLK")
            register_clocks.append(normal(clock[0]))

    def root(net):
        for _ in range(1000):
            if net not in aliases:
                return net
            net = aliases[net]
        raise InputError(f"{path}: assignments to {net} form a loop")

    registers = {}
    for net in register_clocks:
        net = root(net)
        registers[net] = registers.get(net, 0) + 1
    for connections in gates.values():
        connections["CLK"] = root(connections["CLK"])
        connections["GCLK"] = root(connections["GCLK"])
    return gates, registers, register_count


def gate_table(path, gates, registers):
    """One row a gate: name, kind, feeding gate and the registers on its GCLK."""
    missing = [name for name in UNIT_GATES if name not in gates]
    if missing:
        raise InputError(f"{path}: no unit clock gate {', '.join(missing)}")
    by_output = {connections["GCLK"]: name for name, connections in gates.items()}
    rows = []
    for name in sorted(gates, key=lambda name: (name not in UNIT_GATES, natural(name))):
        connections = gates[name]
        rows.append({
            "gate": name,
            "kind": "unit" if name in UNIT_GATES else "inferred",
            "fed_by": by_output.get(connections["CLK"], ""),
            "registers": registers.get(connections["GCLK"], 0),
        })
    empty = [row["gate"] for row in rows if row["registers"] == 0]
    if empty:
        raise InputError(f"{path}: no register clock pin on the GCLK net of {len(empty)} of {len(rows)} clock gates, "
                         f"first {empty[0]} (net {gates[empty[0]]['GCLK']})")
    feeding = {row["gate"]: row["fed_by"] for row in rows}
    for row in rows:
        seen = {row["gate"]}
        upper = row["fed_by"]
        while upper:
            if upper in seen:
                raise InputError(f"{path}: clock gates {row['gate']} and {upper} feed each other")
            seen.add(upper)
            upper = feeding[upper]
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# monitor

def write_monitor(path, rows):
    count = len(rows)
    lines = [
        "// generated by scripts/gate_duty.py, do not edit",
        "module gate_duty_monitor;",
        f"  localparam int GATES = {count};",
        "",
        "  longint core_edges = 0;",
        "  longint clock_edges [GATES];",
        "  longint open_edges [GATES];",
        "  longint unknown_edges [GATES];",
        "  longint window = 0;",
        "  wire counting = " + BENCH + ".rst_core_n === 1'b1;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"duty_cycles=%d\", window));",
        "    foreach (clock_edges[index]) begin",
        "      clock_edges[index] = 0;",
        "      open_edges[index] = 0;",
        "      unknown_edges[index] = 0;",
        "    end",
        "  end",
        "",
        "  // window end",
        f"  always @(posedge {BENCH}.clk_core)",
        "    if (counting) begin",
        "      core_edges++;",
        "      if (window > 0 && core_edges == window) begin",
        f"        #{2 * SETTLE_NS};",
        f"        $display(\"DUTY WINDOW %0d clk_core edges, %0d bench errors\", core_edges, {BENCH}.errors);",
        "        $finish;",
        "      end",
        "    end",
        "",
        "  // gates",
    ]
    for index, row in enumerate(rows):
        cell = f"{BENCH}.dut.{escaped(row['gate'])}"
        lines += [
            f"  always @(posedge {cell}.CLK)",
            "    if (counting) begin",
            f"      clock_edges[{index}]++;",
            f"      #{SETTLE_NS};",
            f"      if ({cell}.GCLK === 1'b1) open_edges[{index}]++;",
            f"      else if ({cell}.GCLK !== 1'b0) unknown_edges[{index}]++;",
            "    end",
        ]
    lines += ["", "  final begin", "    $display(\"DUTY CORE %0d\", core_edges);"]
    for index, row in enumerate(rows):
        label = row["gate"].replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f"    $display(\"DUTY GATE {index} %0d %0d %0d {label}\", "
                     f"clock_edges[{index}], open_edges[{index}], unknown_edges[{index}]);")
    lines += ["  end", "", "endmodule", "", f"bind {BENCH} gate_duty_monitor duty_monitor ();", ""]
    with open(path, "w") as monitor:
        monitor.write("\n".join(lines))


# simulation

def simulate(netlist, out, cycles):
    command = ["make", "--no-print-directory", "-f", "tools/simulation.mk", "gate-duty",
               f"DUTY_NETLIST={netlist}", f"DUTY_DIR={out}"]
    if cycles:
        command.append(f"DUTY_ARGS=+duty_cycles={cycles}")
    print(" ".join(command), flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    return result.returncode, time.monotonic() - start


# log

def read_log(path, rows, cycles):
    try:
        with open(path, errors="replace") as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")

    if cycles:
        ends = [line for line in lines if line.startswith("DUTY WINDOW ")]
        found = re.match(r"DUTY WINDOW (\d+) clk_core edges, (\d+) bench errors$", ends[-1]) if ends else None
        if not found:
            raise InputError(f"{path}: the run did not reach the end of its window of {cycles} clk_core edges")
        if int(found.group(2)) != 0:
            raise InputError(f"{path}: the bench counted {found.group(2)} errors in the window")
        if any(line.startswith("BENCH FAIL") for line in lines):
            raise InputError(f"{path}: the bench failed in the window")
    elif PASS_LINE not in (line.strip() for line in lines):
        raise InputError(f"{path}: no '{PASS_LINE}' line, the workload did not pass")

    core = None
    counts = {}
    for number, line in enumerate(lines, start=1):
        if line.startswith("DUTY CORE"):
            found = re.match(r"DUTY CORE (\d+)$", line)
            if not found:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            core = int(found.group(1))
        elif line.startswith("DUTY GATE"):
            found = re.match(r"DUTY GATE (\d+) (\d+) (\d+) (\d+) (.+)$", line)
            if not found:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            index = int(found.group(1))
            if index >= len(rows) or rows[index]["gate"] != found.group(5):
                raise InputError(f"{path}:{number}: gate {index} is {found.group(5)}, "
                                 f"not a gate of the netlist in that place")
            if index in counts:
                raise InputError(f"{path}:{number}: gate {found.group(5)} counted twice")
            counts[index] = tuple(int(found.group(column)) for column in (2, 3, 4))

    if core is None:
        raise InputError(f"{path}: no clk_core edge count")
    if core == 0:
        raise InputError(f"{path}: no clk_core edge after the reset release")
    missing = [row["gate"] for index, row in enumerate(rows) if index not in counts]
    if missing:
        raise InputError(f"{path}: no counts for {len(missing)} of {len(rows)} clock gates, first {missing[0]}")
    unknown = [(rows[index]["gate"], values[2]) for index, values in sorted(counts.items()) if values[2]]
    if unknown:
        raise InputError(f"{path}: unknown output after an edge at {len(unknown)} of {len(rows)} clock gates, "
                         f"first {unknown[0][0]} ({unknown[0][1]} edges)")
    for index, (clock, opened, _) in counts.items():
        if opened > clock:
            raise InputError(f"{path}: gate {rows[index]['gate']} opened on {opened} of {clock} edges")
    for index, row in enumerate(rows):
        row["core_edges"] = core
        row["clock_edges"], row["open_edges"], _ = counts[index]
    return core


# table and summary

def ratio(numerator, denominator):
    return f"{numerator / denominator:.4f}" if denominator else "-"


def write_table(path, rows):
    columns = ("gate", "kind", "fed_by", "registers", "core_edges", "clock_edges", "open_edges",
               "duty", "conditional_duty")
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in (
                row["gate"], row["kind"], row["fed_by"] or "-", row["registers"], row["core_edges"],
                row["clock_edges"], row["open_edges"], ratio(row["open_edges"], row["core_edges"]),
                ratio(row["open_edges"], row["clock_edges"]))) + "\n")


def summary(netlist, rows, register_count, core, cycles, seconds):
    by_name = {row["gate"]: row for row in rows}

    def ungated_edges(row):
        while row["fed_by"]:
            row = by_name[row["fed_by"]]
        return row["clock_edges"]

    gated = sum(row["registers"] for row in rows)
    weighted = sum(row["registers"] * row["open_edges"] for row in rows) / (gated * core)
    all_edges = sum(row["registers"] * ungated_edges(row) for row in rows)
    passed = sum(row["registers"] * row["open_edges"] for row in rows)

    bins = [[0, 0] for _ in range(10)]
    for row in rows:
        tenth = min(10 * row["open_edges"] // core, 9)
        bins[tenth][0] += 1
        bins[tenth][1] += row["registers"]

    units = sum(row["kind"] == "unit" for row in rows)
    nested = sum(bool(row["fed_by"]) for row in rows)
    window = f"the first {cycles:,} clk_core edges after the reset release" if cycles else "the whole workload"
    lines = [
        f"netlist: {netlist}",
        f"window: {window}, {core:,} clk_core edges",
        f"clock gates: {len(rows):,} ({units} unit, {len(rows) - units:,} inferred, {nested:,} behind another gate)",
        f"gated registers: {gated:,} of {register_count:,}",
        f"register-weighted mean duty: {weighted:.4f}",
        f"register clock edges stopped: {100 * (all_edges - passed) / all_edges:.1f}% "
        f"({all_edges - passed:,} of {all_edges:,})" if all_edges else "register clock edges stopped: -",
    ]
    if seconds is not None:
        lines.append(f"simulation wall time: {seconds:.0f} s")
    lines += ["", "duty\tgates\tregisters"]
    for tenth, (gates, registers) in enumerate(bins):
        upper = "1.0]" if tenth == 9 else f"{(tenth + 1) / 10:.1f})"
        lines.append(f"[{tenth / 10:.1f}, {upper}\t{gates}\t{registers}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[2])
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/duty")
    parser.add_argument("--cycles", type=int, default=0,
                        help="stop after this many clk_core edges from the reset release")
    parser.add_argument("--log", help="read this log of an earlier run instead of simulating")
    arguments = parser.parse_args()
    if arguments.cycles < 0:
        parser.error("--cycles must not be negative")
    netlist = os.path.abspath(arguments.netlist)
    out = os.path.abspath(arguments.out)
    log = os.path.abspath(arguments.log) if arguments.log else os.path.join(out, LOG)
    os.chdir(ROOT)

    for name in (TABLE, SUMMARY):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    try:
        gates, registers, register_count = read_netlist(netlist)
        rows = gate_table(netlist, gates, registers)
        print(f"{netlist}: {len(rows)} clock gates, {sum(row['registers'] for row in rows)} "
              f"of {register_count} registers behind them")
        os.makedirs(out, exist_ok=True)

        seconds = None
        if not arguments.log:
            write_monitor(os.path.join(out, MONITOR), rows)
            code, seconds = simulate(netlist, out, arguments.cycles)
            if code != 0:
                raise InputError(f"the simulation failed (exit code {code}), see {log}")
        core = read_log(log, rows, arguments.cycles)
    except InputError as error:
        print(f"GATE DUTY FAIL: {error}")
        return 1

    write_table(os.path.join(out, TABLE), rows)
    text = summary(netlist, rows, register_count, core, arguments.cycles, seconds)
    with open(os.path.join(out, SUMMARY), "w") as report:
        report.write(text)
    print(text, end="")
    print(f"GATE DUTY PASS: {os.path.join(out, TABLE)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
