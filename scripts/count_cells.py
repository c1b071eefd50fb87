#!/usr/bin/env python3
"""Count the cells of a mapped netlist, with and without buffers and ties."""
import argparse
import collections
import re
import sys


def read_cells(paths):
    kinds = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = text[match.end():text.find("\n  cell", match.end())]
            if re.search(r"\b(ff|latch|memory)\s*\(", body):
                kinds[name] = "register" if not re.search(r"\bmemory\s*\(", body) else "macro"
                continue
            inputs = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body))
            functions = re.findall(r'direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]*)"', body)
            functions += re.findall(r'function\s*:\s*"([^"]*)"\s*;[^{}]*?direction\s*:\s*"?output', body)
            if not functions:
                outputs = re.search(r'direction\s*:\s*"?output', body)
                kinds[name] = "macro" if outputs else "physical"
            elif all(f.strip() in ("0", "1") for f in functions):
                kinds[name] = "tie"
            elif all(f.strip() in inputs for f in functions):
                kinds[name] = "buffer"
            else:
                kinds[name] = "logic"
    return kinds


def count(netlist, kinds):
    text = open(netlist).read()
    found = collections.Counter()
    for cell in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", text, re.M):
        if cell in kinds:
            found[cell] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    kinds = read_cells(arguments.liberty)
    cells = count(arguments.netlist, kinds)
    by_kind = collections.Counter()
    for cell, number in cells.items():
        by_kind[kinds[cell]] += number
    placed = sum(number for cell, number in cells.items() if kinds[cell] not in ("physical", "macro"))
    rows = [
        ("cells", placed),
        ("cells without buffers and ties", placed - by_kind["buffer"] - by_kind["tie"]),
        ("registers", by_kind["register"]),
        ("buffers", by_kind["buffer"]),
        ("ties", by_kind["tie"]),
        ("macros", by_kind["macro"]),
    ]
    for name, number in rows:
        print(f"{name:32} {number:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
