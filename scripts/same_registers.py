#!/usr/bin/env python3
"""Check that a layout netlist holds the registers of the synthesized one."""
import argparse
import re
import sys

from count_cells import read_cells


def registers(netlist, kinds):
    text = open(netlist).read()
    names = set()
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if kinds.get(cell) == "register":
            names.add(name.lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized")
    parser.add_argument("layout")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    kinds = read_cells(arguments.liberty)
    before = registers(arguments.synthesized, kinds)
    after = registers(arguments.layout, kinds)
    if before == after:
        print(f"{arguments.layout}: the {len(after)} registers of {arguments.synthesized}")
        return 0

    # A layout of another netlist leaves the equivalence search without a
    # relation between the registers, and it then runs to its time limit.
    missing = sorted(before - after)
    extra = sorted(after - before)
    print(f"{arguments.layout} was laid out from another netlist than {arguments.synthesized}: "
          f"it lacks {len(missing)} of its registers and has {len(extra)} others")
    for name in missing[:5]:
        print(f"  missing {name}")
    for name in extra[:5]:
        print(f"  present {name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
