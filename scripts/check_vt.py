#!/usr/bin/env python3
"""Count the standard cells of a DEF by threshold voltage and hold SLVT to its share."""
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of cells")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = Counter()
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if flavor is None or PHYSICAL.match(master):
            continue
        counts[FLAVOR[flavor.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL slvt share: no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / total
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor} {counts[flavor]} cells, {100.0 * counts[flavor] / total:.1f}%")
    ok = share <= args.max_slvt
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {share:.1f}% of {total} cells against {args.max_slvt:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
