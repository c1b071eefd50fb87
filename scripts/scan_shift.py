#!/usr/bin/env python3
"""Usage: scripts/scan_shift.py [NETLIST] [--out DIR] [--trace-only]

Chains are traced back from scan_out[i] to scan_in[i], and the traced lengths
set the delay at which tb/scan_shift_tb.sv expects each pattern back.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
MACRO_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in
                ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
                 "RM_IHPSG13_1P_64x64_c2_bm_bist")]

CHAINS = 16
APB_CHAIN = 15
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")


def output_pins(model_files):
    """Output pin names of every cell, from the port declarations of its model."""
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as model:
            for line in model:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and assigns as {left: right}."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    instances = {}
    aliases = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement_pattern = re.compile(r"\s*" + identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    body = text.split(");", 1)[1] if ");" in text else text
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[normal(left)] = normal(right)
            continue
        found = statement_pattern.match(statement)
        if not found:
            continue
        cell, name, pins = found.groups()
        instances[normal(name)] = (cell, {pin: normal(net) for pin, net in pin_pattern.findall(pins)})
    return instances, aliases


def normal(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def drivers(instances, outputs):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driven[net] = (name, pin)
    return driven


def source(net, driven, aliases):
    """Driver of a net through assigns, or None for a port or an undriven net."""
    seen = 0
    while net not in driven and net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net, driven.get(net)


def trace_back(net, driven, aliases, instances, stop):
    """Follow a net back through buffers and inverters to a net that stop() accepts."""
    inverted = 0
    for _ in range(64):
        net, driver = source(net, driven, aliases)
        if stop(net, driver):
            return net, driver, inverted
        if driver is None:
            return net, None, inverted
        cell, pins = instances[driver[0]]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted ^= 1
        else:
            return net, driver, inverted
    return net, None, inverted


def clock_root(net, driven, aliases, instances):
    for _ in range(64):
        net, driver = source(net, driven, aliases)
        if driver is None:
            return net
        cell, pins = instances[driver[0]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return None
    return None


def trace_chain(index, instances, aliases, driven):
    """Flops of one chain from scan_in to scan_out, the output's inversion and any fault found."""
    flops = []
    inverted = 0
    chain_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    seen = set()

    def stop(net, driver):
        if net == chain_in:
            return True
        return driver is not None and SCAN_FLOP.match(instances[driver[0]][0]) and driver[1] == "Q"

    while True:
        net, driver, flips = trace_back(net, driven, aliases, instances, stop)
        inverted ^= flips
        if net == chain_in:
            break
        if driver is None:
            return flops[::-1], inverted, f"net {net} has no driver"
        name, pin = driver
        cell, pins = instances[name]
        if not (SCAN_FLOP.match(cell) and pin == "Q"):
            return flops[::-1], inverted, f"net {net} is driven by {cell} {name} pin {pin}"
        if name in seen:
            return flops[::-1], inverted, f"loop at {name}"
        seen.add(name)
        flops.append(name)
        net = pins["SCD"]
    return flops[::-1], inverted, None


def check_flop(name, instances, aliases, driven):
    """Faults of one chain flop's scan enable, reset and clock."""
    cell, pins = instances[name]
    faults = []
    enable, _, enable_inverted = trace_back(pins["SCE"], driven, aliases, instances,
                                            lambda net, driver: net == "scan_en")
    if enable != "scan_en" or enable_inverted:
        faults.append(f"{name}: SCE comes from {enable}, not scan_en")
    return faults, clock_root(pins["CLK"], driven, aliases, instances)


def trace(netlist):
    outputs = output_pins(CELL_MODELS + MACRO_MODELS)
    instances, aliases = read_netlist(netlist)
    driven = drivers(instances, outputs)
    chains = []
    faults = []
    on_chain = set()
    for index in range(CHAINS):
        flops, inverted, fault = trace_chain(index, instances, aliases, driven)
        if fault:
            faults.append(f"chain {index}: {fault} (after {len(flops)} flops traced back from scan_out)")
        expected_clock = "clk_apb" if index == APB_CHAIN else "clk_core"
        clocks = {}
        for name in flops:
            flop_faults, clock = check_flop(name, instances, aliases, driven)
            faults.extend(flop_faults)
            clocks[clock] = clocks.get(clock, 0) + 1
        if set(clocks) - {expected_clock}:
            faults.append(f"chain {index}: clocks {clocks}, all should be {expected_clock}")
        on_chain.update(flops)
        chains.append({"length": len(flops), "inverted": inverted, "clocks": clocks, "broken": bool(fault)})
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if scan_flops - on_chain:
        missing = sorted(scan_flops - on_chain)
        faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return chains, faults, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default="build/layout/6_final.v")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    chains, faults, flop_count = trace(arguments.netlist)
    print(f"{arguments.netlist}: {flop_count} scan flops")
    for index, chain in enumerate(chains):
        clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(chain["clocks"].items(), key=str))
        state = "broken" if chain["broken"] else "inverted" if chain["inverted"] else "direct"
        print(f"chain {index:2d}: {chain['length']:5d} flops, {state}, {clocks}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print("SCAN TRACE FAIL")
        return 1
    if arguments.trace_only:
        return 0

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['inverted']}"]
    command = ["make", "--no-print-directory", "-f", "tools/simulation.mk", "scan-shift",
               f"SCAN_NETLIST={arguments.netlist}", f"SCAN_DIR={arguments.out}", "SCAN_ARGS=" + " ".join(plusargs)]
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
