#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into inner wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+(\\?\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"{source}: the top has none of {' '.join(ports)}")
    start, end = header.span()
    text = text[:start] + f"module {header.group(1)}({', '.join(kept)});" + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;",
                              rf"\1wire \2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
