#!/usr/bin/env python3
"""Write the signal pins of a placed or routed DEF in edge order."""
import argparse
import re
import sys

EDGES = {"south": 0, "east": 1, "north": 2, "west": 3}


def read_pins(path):
    units, die, pins = None, None, {}
    block = []
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                block.append(line)
    if units is None or die is None or not in_pins:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS section")
    for text in re.split(r"\n\s*- ", "\n" + "".join(block))[1:]:
        name = text.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                      "+ SPECIAL" in text)
    return die, pins


def edge_rows(die, pins):
    die_left, die_bottom, die_right, die_top = die
    rows = []
    for name, (layer, place, special) in pins.items():
        if special or place is None:
            continue
        x, y = place
        if abs(y - die_bottom) < 0.5:
            rows.append(("south", x, name, layer, x, y))
        elif abs(x - die_right) < 0.5:
            rows.append(("east", y, name, layer, x, y))
        elif abs(y - die_top) < 0.5:
            rows.append(("north", -x, name, layer, x, y))
        else:
            rows.append(("west", -y, name, layer, x, y))
    return sorted(rows, key=lambda row: (EDGES[row[0]], row[1]))


def write_order(die, pins, out):
    out.write("# edge order pin layer x_um y_um, counterclockwise from the southwest corner\n")
    for index, (edge, _, name, layer, x, y) in enumerate(edge_rows(die, pins)):
        out.write(f"{edge} {index} {name} {layer} {x:.3f} {y:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="file to write, standard output if left out")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if not any(not special and place for _, place, special in pins.values()):
        raise SystemExit(f"{args.def_file}: no placed signal pin")
    if args.output:
        with open(args.output, "w") as out:
            write_order(die, pins, out)
    else:
        write_order(die, pins, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
