#!/usr/bin/env python3
"""Area of a flat netlist by top-level unit and by cell class.

Usage: area_report.py NETLIST LIB [LIB ...]

The areas come from the Liberty files given (plain or gzip). Classes:
  flops      registers (DFF*, SDF*)
  d-mux      a multi-input cell whose output drives only register D pins
             (the enable or reset multiplexer in front of a flop)
  clock-gate ICG cells
  buffers    BUF* and HB* cells
  logic      all other standard cells
Macros are counted apart. Register kinds come from the register names that
synthesis writes ($_DFF_, $_DFFE_, $_SDFF_, $_SDFFE_, $_SDFFCE_).
An instance whose master has no area in the libraries stops the report.
"""
import gzip
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign"}


def areas(files):
    result = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for cell, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", text, re.S):
            result[cell] = float(area)
    return result


def unit_of(name):
    name = name.lstrip("\\").strip()
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def kind_of(name):
    match = re.search(r"\$_(S?DFF\w*?)_", name)
    if not match:
        return "other"
    base = match.group(1)
    return {"DFF": "plain", "DFFE": "enable", "SDFF": "sync-reset", "SDFFE": "enable+sync-reset",
            "SDFFCE": "enable+sync-reset"}.get(base, base.lower())


def main():
    text = open(sys.argv[1]).read()
    area = areas(sys.argv[2:])
    cells = []
    readers = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        cells.append((master, name.strip(), pins))
        for pin, net in pins.items():
            readers[net].append((master, pin))
    if not cells:
        sys.exit("no instances read")
    missing = sorted({master for master, _, _ in cells if master not in area})
    if missing:
        sys.exit(f"no area for: {' '.join(missing)}")

    def is_flop(master):
        return master.startswith(("DFF", "SDF"))

    table = defaultdict(Counter)
    counts = defaultdict(Counter)
    kinds = defaultdict(Counter)
    macro_area = 0.0
    for master, name, pins in cells:
        unit = unit_of(name)
        if master.startswith("fakeram"):
            macro_area += area[master]
            continue
        if is_flop(master):
            cls = "flops"
            kinds[unit][kind_of(name)] += 1
        elif master.startswith("ICG"):
            cls = "clock-gate"
        elif master.startswith(("BUF", "HB")):
            cls = "buffers"
        else:
            out = pins.get("Y") or pins.get("QN") or pins.get("Q")
            loads = [r for r in readers.get(out, []) if r[1] not in ("Y", "QN", "Q")]
            if len(pins) > 3 and loads and all(is_flop(m) and p == "D" for m, p in loads):
                cls = "d-mux"
            else:
                cls = "logic"
        table[unit][cls] += area[master]
        counts[unit][cls] += 1
    classes = ["flops", "d-mux", "clock-gate", "buffers", "logic"]
    units = sorted(table, key=lambda u: -sum(table[u].values()))
    print(f"{'unit':<18}" + "".join(f"{c:>12}" for c in classes) + f"{'total':>11}{'cells':>8}")
    total = Counter()
    total_cells = 0
    for unit in units:
        row = table[unit]
        total.update(row)
        n = sum(counts[unit].values())
        total_cells += n
        print(f"{unit:<18}" + "".join(f"{row[c]:12.1f}" for c in classes) + f"{sum(row.values()):11.1f}{n:8d}")
    print(f"{'total':<18}" + "".join(f"{total[c]:12.1f}" for c in classes) + f"{sum(total.values()):11.1f}{total_cells:8d}")
    print(f"macros {macro_area:.1f} um2")
    print()
    knames = ["plain", "enable", "sync-reset", "enable+sync-reset", "other"]
    print(f"{'registers':<18}" + "".join(f"{k:>19}" for k in knames))
    for unit in units:
        print(f"{unit:<18}" + "".join(f"{kinds[unit][k]:19d}" for k in knames))
    all_kinds = Counter()
    for unit in units:
        all_kinds.update(kinds[unit])
    print(f"{'total':<18}" + "".join(f"{all_kinds[k]:19d}" for k in knames))


if __name__ == "__main__":
    main()
