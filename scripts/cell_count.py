#!/usr/bin/env python3
"""Count the cells of a flat netlist by the top-level instance they came from."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign"}


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", head)


def main():
    text = open(sys.argv[1]).read()
    cells = Counter()
    macros = Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master.startswith("fakeram"):
            macros[unit_of(name)] += 1
        else:
            cells[unit_of(name)] += 1
    width = max(len(unit) for unit in cells)
    print(f"{'unit':<{width}}  {'cells':>7}  macros")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>7}  {macros.get(unit, 0)}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(macros.values())}")


if __name__ == "__main__":
    main()
