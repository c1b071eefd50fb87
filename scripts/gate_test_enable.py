#!/usr/bin/env python3
"""Connect the test enable (SCE) of every inferred clock gate to scan_mode."""
import argparse
import sys

from clock_gates import TEST_ENABLE, TIE_PINS, NetlistError, inferred_gates, read_netlist


def constant_of(module, net, seen=()):
    """The value of a tied or assigned constant net, or None for any other driver."""
    if net.startswith("1'b"):
        return net[3:]
    if net in module.directions or net in seen:
        return None
    for instance, pin in module.connections()[net]:
        tie = TIE_PINS.get(instance.cell)
        if tie and pin == tie[0]:
            return tie[1][3:]
    for left, right, _ in module.assigns:
        if net in left:
            return constant_of(module, right[left.index(net)], seen + (net,))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    arguments = parser.parse_args()

    try:
        module, text = read_netlist(arguments.netlist_in)
    except NetlistError as error:
        print(f"gate_test_enable: {error}", file=sys.stderr)
        return 1
    if module.directions.get(TEST_ENABLE) != "input":
        print(f"gate_test_enable: {arguments.netlist_in}: no {TEST_ENABLE} input port", file=sys.stderr)
        return 1

    # check every gate before writing anything
    changes = []
    refused = []
    kept = 0
    values = {"0": 0, "1": 0}
    nets = set()
    for gate in inferred_gates(module):
        bits = gate.pins.get("SCE")
        if not bits or len(bits) != 1:
            refused.append(f"gate {gate.name} (line {gate.line}): SCE is not connected to a single net")
            continue
        net = bits[0]
        if net == TEST_ENABLE:
            kept += 1
            continue
        value = constant_of(module, net)
        if value not in values:
            refused.append(f"gate {gate.name} (line {gate.line}): SCE net {net} is not driven by a tie cell "
                           "or a constant")
            continue
        values[value] += 1
        if not net.startswith("1'b"):
            nets.add(net)
        changes.append(gate.spans["SCE"])
    if refused:
        for message in refused:
            print(f"gate_test_enable: {arguments.netlist_in}: {message}", file=sys.stderr)
        print(f"gate_test_enable: {len(refused)} gates refused, {arguments.netlist_out} not written",
              file=sys.stderr)
        return 1

    # splice scan_mode into the SCE connections and copy all else as it is
    parts = []
    position = 0
    for start, end in sorted(changes):
        parts += [text[position:start], TEST_ENABLE]
        position = end
    parts.append(text[position:])
    try:
        with open(arguments.netlist_out, "w", encoding="utf-8", errors="surrogateescape", newline="") as target:
            target.write("".join(parts))
    except OSError as error:
        print(f"gate_test_enable: {arguments.netlist_out}: cannot write ({error.strerror})", file=sys.stderr)
        return 1

    # tie cells and assigns stay in place, even where their net now has no load
    loads = module.connections()
    moved = set(changes)
    read = {bit for _, right, _ in module.assigns for bit in right}
    for net in sorted(nets):
        others = [(instance, pin) for instance, pin in loads[net]
                  if instance.spans.get(pin) not in moved and TIE_PINS.get(instance.cell, ("",))[0] != pin]
        if not others and net not in read and net not in module.directions:
            print(f"gate_test_enable: constant net {net} now has no load; its driver is left in place")
    print(f"gate_test_enable: {len(changes)} gates moved to {TEST_ENABLE} ({values['0']} tied low, "
          f"{values['1']} tied high), {kept} already on it, written to {arguments.netlist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
