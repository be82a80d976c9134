#!/usr/bin/env python3
"""Hold the floorplan and the placed design to the floorplan and scan targets.

Prints one line per check and exits 1 if any fails.
"""
import argparse
import glob
import math
import re
import sys
from collections import defaultdict

import pin_order

ROTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Result:
    def __init__(self, listed=()):
        self.failures = 0
        self.open = 0
        self.listed = set(listed)

    def report(self, name, ok, detail):
        key = "floorplan_" + re.sub(r"\W+", "_", name).strip("_")
        if ok:
            print(f"PASS {name}: {detail}")
        elif key in self.listed:
            print(f"FAIL {name}: {detail} (open, listed as {key})")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1


# misses that stand in the pending list, one key and its reason a row
def read_pending(path):
    keys = []
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.append(fields[0])
    return keys


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(lef_dir):
    sizes, directions = {}, defaultdict(dict)
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.components = {}
        for line in re.findall(r"^\s*- .*?;", self.section(text, "COMPONENTS"), re.M | re.S):
            words = line.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if place:
                self.components[words[1]] = (words[2], int(place.group(1)) / self.units,
                                             int(place.group(2)) / self.units, place.group(3))
            else:
                self.components[words[1]] = (words[2], None, None, None)
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                               special)
        self.soft_blockages = [[int(value) / self.units for value in box] for box in re.findall(
            r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES"))]
        self.nets = {}
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        self.signal_route_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", self.section(text, "NETS")))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        left = min(x for x, y, count, step in self.rows)
        bottom = min(y for x, y, count, step in self.rows)
        right = max(x + count * step for x, y, count, step in self.rows)
        height = min(b - a for a, b in zip(sorted({y for _, y, _, _ in self.rows}), sorted({y for _, y, _, _ in self.rows})[1:]))
        top = max(y for x, y, count, step in self.rows) + height
        return left, bottom, right, top


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(floorplan, sizes, settings, result):
    left, bottom, right, top = floorplan.core()
    core_area = (right - left) * (top - bottom)
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in floorplan.components.values()
               if master in sizes and not master.startswith("TAPCELL"))
    target = float(settings["FLOORPLAN_UTILIZATION"])
    utilization = area / core_area
    result.report("utilization", abs(utilization - target) <= 0.005,
                  f"{100 * utilization:.2f}% of a {right - left:.2f} x {top - bottom:.2f} um core, target {100 * target:.0f}%")
    aspect = (right - left) / (top - bottom)
    result.report("outline", abs(aspect - float(settings["FLOORPLAN_ASPECT"])) <= 0.05,
                  f"core {aspect:.3f}:1, long side east-west")


def macro_role(name, master):
    bank = re.search(r"u_bank(\d)[./]", name)
    if master == "fakeram_256x128" and bank:
        return f"log{bank.group(1)}"
    if master == "fakeram7_256x32" and bank and "u_pointer_ram" in name:
        return f"pointer{bank.group(1)}"
    if "u_bucket" in name and "u_source_ram" in name:
        return "source"
    if "u_bucket" in name and "u_tag_ram" in name:
        return "tag"
    return None


def check_macros(placed, sizes, settings, result):
    left, bottom, right, top = placed.core()
    macros = {}
    for name, component in placed.components.items():
        master = component[0]
        if master.startswith("fakeram"):
            macros[macro_role(name, master) or name] = (name, component, box_of(component, sizes))
    roles = ["log0", "pointer0", "pointer1", "log1", "log2", "pointer2", "pointer3", "log3", "source", "tag"]
    missing = [role for role in roles if role not in macros]
    result.report("macro count", not missing and len(macros) == 10,
                  f"{len(macros)} macros" + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return None

    turned = [f"{macros[role][0]} {ROTATIONS.get(macros[role][1][3], macros[role][1][3])}"
              for role in roles if macros[role][1][3] not in ("N", "FN")]
    result.report("macro orientation", not turned, "all R0 or MY" if not turned else "turned: " + ", ".join(turned))

    # pins face across each channel: log0 MY, pointer0 R0, pointer1 MY, log1 R0, the same for 2 and 3, buckets MY
    facing = {"log0": "FN", "pointer0": "N", "pointer1": "FN", "log1": "N",
              "log2": "FN", "pointer2": "N", "pointer3": "FN", "log3": "N", "source": "FN", "tag": "FN"}
    wrong = [role for role in roles if macros[role][1][3] != facing[role]]
    result.report("macro facing", not wrong, "each log bank faces its pointer bank, buckets face east"
                  if not wrong else "wrong: " + ", ".join(wrong))

    loose = [role for role in roles if role not in ("pointer1", "pointer3", "tag") and abs(macros[role][2][3] - top) > 0.001]
    stack_gap = float(settings.get("MACRO_STACK_GAP", 0))
    loose += [role for role in ("pointer1", "pointer3", "tag")
              if abs(macros[role.replace("1", "0").replace("3", "2").replace("tag", "source")][2][1] - macros[role][2][3] - stack_gap) > 0.001]
    outside = [role for role in roles if macros[role][2][0] < left or macros[role][2][2] > right or macros[role][2][1] < bottom]
    result.report("macro row", not loose and not outside,
                  f"one row flush with the north edge at {top:.3f} um, stacked macros {stack_gap} um apart" if not loose and not outside
                  else f"not flush: {' '.join(loose)} outside: {' '.join(outside)}")

    order = [("log0", "pointer0"), ("pointer0", "log1"), ("log1", "log2"), ("log2", "pointer2"),
             ("pointer2", "log3"), ("log3", "source")]
    backwards = [f"{west}/{east}" for west, east in order if macros[west][2][2] > macros[east][2][0] + 0.001]
    result.report("macro order", not backwards, "west to east as planned" if not backwards else "out of order: " + " ".join(backwards))

    channel = float(settings["MACRO_CHANNEL"])
    gaps = {f"{west}/{east}": macros[east][2][0] - macros[west][2][2]
            for west, east in (("log0", "pointer0"), ("pointer0", "log1"), ("log2", "pointer2"), ("pointer2", "log3"))}
    narrow = {pair: gap for pair, gap in gaps.items() if abs(gap - channel) > 0.1}
    result.report("channels", not narrow, f"{len(gaps)} channels of {min(gaps.values()):.2f} to {max(gaps.values()):.2f} um"
                  if not narrow else "off size: " + ", ".join(f"{pair} {gap:.2f}" for pair, gap in narrow.items()))
    return macros, gaps


def check_keepouts(placed, sizes, settings, macros, result):
    row_halo = float(settings["MACRO_ROWS_HALO_X"])
    channel_boxes = []
    for west, east in (("log0", "pointer0"), ("pointer0", "log1"), ("log2", "pointer2"), ("pointer2", "log3")):
        channel_boxes.append((macros[west][2][2], macros[west][2][1], macros[east][2][0], macros[west][2][3]))
    covered = [box for box in channel_boxes
               if any(abs(b[0] - box[0]) < 0.1 and abs(b[2] - box[2]) < 0.1 and b[1] <= box[1] + 0.1 and b[3] >= box[3] - 0.1
                      for b in placed.soft_blockages)]
    result.report("channel blockages", len(covered) == len(channel_boxes),
                  f"{len(covered)} of {len(channel_boxes)} channels under a soft blockage")

    intruders = []
    for name, component in placed.components.items():
        master = component[0]
        if master.startswith("fakeram") or component[1] is None or master not in sizes:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for macro_name, _, (mx0, my0, mx1, my1) in macros.values():
            if x0 < mx1 + row_halo - 0.001 and x1 > mx0 - row_halo + 0.001 and y0 < my1 + row_halo - 0.001 and y1 > my0 - row_halo + 0.001:
                in_channel = any(x0 >= c[0] - 0.001 and x1 <= c[2] + 0.001 for c in channel_boxes)
                if not in_channel or (x0 < mx1 and x1 > mx0):
                    intruders.append(name)
                break
    result.report("macro keep-out", not intruders,
                  f"no cell within {row_halo} um of a macro outside the channels" if not intruders
                  else f"{len(intruders)} cells, such as {intruders[0]}")


RESULT_PINS = ["res_valid", "res_ready"] + [f"res_data[{bit}]" for bit in range(137)]


def check_pins(placed, result, revision="base", frozen=None):
    die_left, die_bottom, die_right, die_top = placed.die
    middle_x = (die_left + die_right) / 2
    middle_y = (die_bottom + die_top) / 2

    def edge(x, y):
        if abs(x - die_left) < 0.5:
            return "west"
        if abs(x - die_right) < 0.5:
            return "east"
        if abs(y - die_bottom) < 0.5:
            return "south"
        if abs(y - die_top) < 0.5:
            return "north"
        return "inside"

    rules = [
        ("header ingress", r"hdr_", lambda x, y: edge(x, y) == "west"),
        ("receive request", r"req_", lambda x, y: edge(x, y) == "east" and y < middle_y),
        ("match result", r"res_", lambda x, y: edge(x, y) == "east" and y >= middle_y) if revision == "base"
        else ("match result", r"res_", lambda x, y: edge(x, y) == "north" and x >= middle_x),
        ("register port", r"csr_", lambda x, y: edge(x, y) == "south" and x < middle_x),
        ("scan", r"scan_", lambda x, y: edge(x, y) == "south"),
        ("clock and reset", r"core_(clk|rst_n)$", lambda x, y: edge(x, y) in ("south", "west")
         and math.hypot(x - die_left, y - die_bottom) < 10),
    ]
    for label, pattern, rule in rules:
        pins = {name: pin for name, pin in placed.pins.items() if re.match(pattern, name) and not pin[2]}
        unplaced = [name for name, pin in pins.items() if pin[1] is None]
        wrong = [name for name, pin in pins.items() if pin[1] is not None and not rule(*pin[1])]
        result.report(f"pins {label}", pins and not unplaced and not wrong,
                      f"{len(pins)} pins" + (f", misplaced: {' '.join(sorted(wrong)[:5])}" if wrong else "")
                      + (f", unplaced: {len(unplaced)}" if unplaced else ""))
    layers = {pin[0] for pin in placed.pins.values() if not pin[2]}
    result.report("pin layers", layers <= set(SIGNAL_LAYERS), "signal pins on " + " ".join(sorted(layers)))

    # scan pins run west to east in chain order
    order = ["scan_en"] + [name for index in range(8) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
    placed_order = [name for name in order if name in placed.pins and placed.pins[name][1] is not None]
    by_x = sorted(placed_order, key=lambda name: placed.pins[name][1][0])
    result.report("pin order", placed_order == order and by_x == order,
                  "scan pins west to east in chain order" if by_x == order
                  else "scan pins out of order: " + " ".join(by_x[:6]))
    if revision == "eco":
        check_eco_pins(placed, frozen, result)


def check_eco_pins(placed, frozen, result):
    # result pins west to east on the north edge: res_valid, res_ready, then res_data from bit 0
    top = placed.die[3]
    missing = [name for name in RESULT_PINS if placed.pins.get(name, (None, None))[1] is None]
    off_edge = [name for name in RESULT_PINS if name not in missing and abs(placed.pins[name][1][1] - top) >= 0.5]
    placed_order = [name for name in RESULT_PINS if name not in missing]
    behind = [(west, east) for west, east in zip(placed_order, placed_order[1:])
              if placed.pins[east][1][0] <= placed.pins[west][1][0]]
    ok = not missing and not off_edge and not behind
    result.report("result pin order", ok,
                  f"{len(RESULT_PINS)} result pins west to east on the north edge from res_valid to res_data[136]" if ok
                  else (f"unplaced: {' '.join(missing[:5])} " if missing else "")
                  + (f"off the north edge: {' '.join(off_edge[:5])} " if off_edge else "")
                  + " ".join(f"{east} not east of {west}" for west, east in behind[:3]))

    # every other pin keeps the frozen layer and place
    others = sorted(set(frozen.pins) - set(RESULT_PINS))
    changed = [name for name in others if placed.pins.get(name) != frozen.pins[name]]
    added = sorted(set(placed.pins) - set(frozen.pins))
    result.report("pins unchanged", not changed and not added,
                  f"{len(others)} other pins on the frozen layer and place" if not changed and not added
                  else f"changed: {' '.join(changed[:5])}" + (f" added: {' '.join(added[:5])}" if added else ""))


def write_pin_order(placed, path):
    with open(path, "w") as out:
        pin_order.write_order(placed.die, placed.pins, out)


def check_layers(placed, settings, result):
    # the router reaches pins on M1 below its lowest routing layer
    allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(settings["MAX_ROUTING_LAYER"]) + 1] \
        if settings.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS else []
    result.report("routing layers", settings.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS and placed.signal_route_layers <= set(allowed),
                  f"signals on M1 to {settings.get('MAX_ROUTING_LAYER')}"
                  + (f", wires on {' '.join(sorted(placed.signal_route_layers))}" if placed.signal_route_layers else ", no signal wires yet"))
    result.report("supply mesh", {"M8", "M9"} <= placed.special_layers, "supply on " + " ".join(sorted(placed.special_layers)))


def check_chains(placed, directions, settings, result):
    masters = {name: component[0] for name, component in placed.components.items()}
    drivers, loads = {}, defaultdict(list)
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin.startswith("scan_out") or pin in ("res_valid", "hdr_ready") or not pin:
                    continue
            direction = "INPUT" if inst == "PIN" else directions.get(masters.get(inst, ""), {}).get(pin)
            if direction == "OUTPUT" or (inst == "PIN" and direction == "INPUT" and not pin.startswith("scan_out")):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def clock_of(inst):
        for _ in range(64):
            net = pin_net.get((inst, "CLK"))
            if net is None:
                return None
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            if (inst, "CLK") not in pin_net:
                if (inst, "A") not in pin_net:
                    return None
                pin_net[(inst, "CLK")] = pin_net[(inst, "A")]
        return None

    def shift_loads(net):
        # scan inputs behind the buffers and inverters that repair put on a net, clock-class ones included
        found, nets = [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", masters.get(inst, "")):
                    if (inst, "Y") in pin_net:
                        nets.append(pin_net[(inst, "Y")])
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = sorted(name for name, master in masters.items() if master.startswith("DFFHQN"))
    result.report("scan swap", scan_flops and not plain,
                  f"{len(scan_flops)} scan flops" + (f", {len(plain)} plain flops left, such as {plain[0]}" if plain else ""))

    plan = settings["SCAN_CHAINS"].split()
    wanted = {plan[i]: int(plan[i + 1]) for i in range(0, len(plan), 2)}
    chained, chains, faults = set(), defaultdict(int), []
    for index in range(sum(wanted.values())):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            nexts = shift_loads(net)
            if not nexts:
                break
            if len(nexts) > 1:
                faults.append(f"chain {index} forks")
                break
            flop = nexts[0]
            if flop in chained:
                faults.append(f"chain {index} loops at {flop}")
                break
            chained.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not members:
            faults.append(f"chain {index} is not stitched")
            continue
        # the port sits behind its scan enable gate and any buffers
        end = pin_net.get(("PIN", f"scan_out[{index}]"))
        while end != net and end in drivers and re.match(r"(CK)?(BUF|INV)|HB|AND2", masters.get(drivers[end][0], "")):
            end = pin_net.get((drivers[end][0], "A"))
        if end != net:
            faults.append(f"chain {index} does not end at scan_out[{index}]")
        clocks = {clock_of(flop) for flop in members}
        if len(clocks) != 1:
            faults.append(f"chain {index} mixes clocks {' '.join(sorted(str(c) for c in clocks))}")
            continue
        clock = clocks.pop()
        chains[clock] += 1
        last = members[-1]
        if "first_stage" in last:
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
    left_out = scan_flops - chained
    if left_out:
        faults.append(f"{len(left_out)} scan flops on no chain")
    if dict(chains) != wanted and not any("not stitched" in fault for fault in faults):
        faults.append(f"chains per clock {dict(chains)}, planned {wanted}")
    result.report("scan chains", not faults,
                  f"{len(chained)} flops on {sum(chains.values())} chains ({', '.join(f'{c} {n}' for c, n in sorted(chains.items()))})"
                  if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pin-order", help="file to write the pins in edge order to")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco: result pins on the east half of the north edge, other pins as in --frozen")
    parser.add_argument("--frozen", help="routed DEF of the base revision, for --revision eco")
    parser.add_argument("--pending", help="pending list whose floorplan_* rows are reported as open, not failed")
    args = parser.parse_args()
    if args.revision == "eco" and not args.frozen:
        parser.error("--revision eco needs --frozen")

    settings = read_config(args.config)
    sizes, directions = read_lef(args.lef_dir)
    result = Result(read_pending(args.pending) if args.pending else ())
    floorplan = Def(args.floorplan)
    placed = floorplan if args.placed == args.floorplan else Def(args.placed)

    check_outline(floorplan, sizes, settings, result)
    found = check_macros(placed, sizes, settings, result)
    if found:
        check_keepouts(placed, sizes, settings, found[0], result)
    check_pins(placed, result, args.revision, Def(args.frozen) if args.frozen else None)
    check_layers(placed, settings, result)
    check_chains(placed, directions, settings, result)
    if args.pin_order:
        write_pin_order(placed, args.pin_order)

    print(f"floorplan check: {result.failures} failed, {result.open} open and listed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
