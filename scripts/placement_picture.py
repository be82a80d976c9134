#!/usr/bin/env python3
"""Draw a placed or routed DEF: standard cells coloured by top-level unit, the
macros with their names, and the pins grouped by bus.

Runs in a Python that has the klayout module:
  placement_picture.py --def FILE --lef-dir DIR --out FILE.png [--width PIXELS]
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as kdb
import klayout.lay as klay

from check_floorplan import Def, box_of, read_lef

# unit groups, in legend order, with their colours
GROUPS = [
    ("walkers", r"walker\[", 0xd62728),
    ("append", r"u_append\.", 0x1f77b4),
    ("compactor and splicer", r"u_compact\.", 0x2ca02c),
    ("ingress", r"u_ingress\.", 0xff7f0e),
    ("ordering check", r"u_order\.", 0x9467bd),
    ("bank controller 0", r"u_bank0\.", 0x8c564b),
    ("bank controller 1", r"u_bank1\.", 0xbcbd22),
    ("bank controller 2", r"u_bank2\.", 0x393b79),
    ("bank controller 3", r"u_bank3\.", 0xf0c000),
    ("dispatch, bucket, result", r"u_(dispatch|bucket|result)\.", 0xe377c2),
    ("register port", r"u_csr", 0x17becf),
    ("top level: crossbar, buffers", r".", 0x9a9a9a),
]
PHYSICAL = re.compile(r"^(TAP|FILLER|DECAP)")
MACRO_COLOUR = 0xd8d8c0
PIN_COLOUR = 0x000000
TEXT_COLOUR = 0x000000


def group_of(name):
    name = name.replace("\\", "")
    for index, (_, pattern, _) in enumerate(GROUPS):
        if re.match(pattern, name):
            return index
    return len(GROUPS) - 1


PORTS = {"hdr": "header port", "req": "request port", "res": "result port", "csr": "register port", "scan": "scan"}


def bus_of(pin):
    name = re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))
    if name.endswith(("_clk", "_rst_n")):
        return name
    return PORTS.get(name.split("_")[0], name)


SHORT = {"log": "log", "pointer": "ptr", "source": "src", "tag": "tag"}


def macro_label(name):
    match = re.match(r"u_bank(\d)\.u_(log|pointer)_ram", name)
    if match:
        return f"{SHORT[match.group(2)]} {match.group(1)}"
    match = re.match(r"u_bucket\.u_(source|tag)_ram", name)
    if match:
        return f"bucket {SHORT[match.group(1)]}"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef_dir)
    design = Def(args.def_file)
    if not design.components:
        sys.exit("no components in the DEF")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cell_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    pin_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    left, bottom, right, top_edge = design.die
    top.shapes(die_layer).insert(box(left, bottom, right, top_edge))

    counts = defaultdict(int)
    missing = set()
    for name, component in design.components.items():
        master, x, y, _ = component
        if x is None or PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        x1, y1, x2, y2 = box_of(component, sizes)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box(x1, y1, x2, y2))
            label = macro_label(name.replace("\\", ""))
            # pointer and bucket macros are narrow, so their labels stand lower than the log macros'
            height = 0.5 if "log" in label else 0.25
            top.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(x1 + 0.5, y1 + height * (y2 - y1))))
            continue
        group = group_of(name)
        counts[group] += 1
        top.shapes(cell_layers[group]).insert(box(x1, y1, x2, y2))
    if missing:
        sys.exit(f"no LEF size for: {' '.join(sorted(missing))}")

    # pins as marks, one label a bus at its middle
    buses = defaultdict(list)
    for name, (layer, place, special) in design.pins.items():
        if place is None or special:
            continue
        x, y = place
        top.shapes(pin_layer).insert(box(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
        buses[bus_of(name)].append((x, y))
    placed = []
    for bus, points in sorted(buses.items()):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        # labels stand just inside the die edge that holds the bus
        if abs(y - top_edge) < 1.0:
            y -= 4.0
        elif abs(y - bottom) < 1.0:
            y += 1.5
        if abs(x - right) < 1.0:
            x -= 3.0 + 1.6 * len(bus)
        elif abs(x - left) < 1.0:
            x += 1.5
        # labels that would overlap are stacked upwards
        while any(abs(y - other_y) < 5.0 and abs(x - other_x) < 2.0 * max(len(bus), other_len)
                  for other_x, other_y, other_len in placed):
            y += 5.0
        placed.append((x, y, len(bus)))
        top.shapes(text_layer).insert(kdb.DText(bus, kdb.DTrans(x, y)))

    # legend to the east of the die
    legend_x = right + 6.0
    for index, (title, _, _) in enumerate(GROUPS):
        y = top_edge - 6.0 - index * 7.0
        top.shapes(cell_layers[index]).insert(box(legend_x, y, legend_x + 5.0, y + 4.0))
        top.shapes(text_layer).insert(kdb.DText(f"{title} ({counts[index]})", kdb.DTrans(legend_x + 7.0, y)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.6")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    layout_index = view.show_layout(layout, False)
    view.max_hier()

    def layer_style(layer, colour, solid=True):
        props = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if solid else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    view.clear_layers()
    layer_style(die_layer, 0x000000, solid=False)
    for layer, (_, _, colour) in zip(cell_layers, GROUPS):
        layer_style(layer, colour)
    layer_style(macro_layer, MACRO_COLOUR)
    layer_style(pin_layer, PIN_COLOUR)
    layer_style(text_layer, TEXT_COLOUR)
    view.zoom_box(kdb.DBox(left - 4.0, bottom - 4.0, right + 100.0, top_edge + 4.0))
    height = int(args.width * (top_edge - bottom + 8.0) / (right - left + 104.0))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
