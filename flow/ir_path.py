#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Break a sign-off run's static IR drop down along the path from a feed point to the worst instance.")
parser.add_argument("ir_dir", help="the ir folder of a sign-off run (NET.current.csv, NET.voltage.csv, NET.log, NET.tcl)")
parser.add_argument("def_file", help="the routed DEF that the run judged")
parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, for its supply pins")
parser.add_argument("--net", action="append", help="supply net (default: VDD and VSS)")
parser.add_argument("--instance", help="end the path at this instance (default: the worst one)")
parser.add_argument("--tolerance", type=float, default=5.0,
                    help="largest difference in percent between the path's sum and the solver's drop")
args = parser.parse_args()
nets = args.net or ["VDD", "VSS"]
ir_dir = Path(args.ir_dir)


def fail(message):
    print(f"FAULT ir_path: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_rows(path):
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader, None)
            return list(reader)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def layer_level(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    if not match:
        fail(f"unknown layer {name}")
    return int(match.group(1))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {args.def_file}")
    return match.group(1)


class BoxIndex:
    def __init__(self, bucket=10.0):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, box, item):
        x1, y1, x2, y2 = box
        for i in range(int(x1 // self.bucket), int(x2 // self.bucket) + 1):
            for j in range(int(y1 // self.bucket), int(y2 // self.bucket) + 1):
                self.cells[(i, j)].append((box, item))

    def find(self, x, y, slack=0.0):
        for box, item in self.cells.get((int(x // self.bucket), int(y // self.bucket)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box, item


# DEF
def_text = read(args.def_file)
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if not units_match:
    fail(f"no UNITS in {args.def_file}")
units = int(units_match.group(1))

# via name: bottom metal, cuts, half extent of the cut array
vias_defined = {}
for entry in re.split(r"^\s*- ", section(def_text, "VIAS"), flags=re.M)[1:]:
    name = entry.split()[0]
    bottom = min(int(level) for level in re.findall(r"\bM(\d+)\b", entry))
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
    if rowcol:
        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        cut_x, cut_y = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups())
        space_x, space_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups())
        extent = ((columns * cut_x + (columns - 1) * space_x) / 2 / units,
                  (rows * cut_y + (rows - 1) * space_y) / 2 / units)
        vias_defined[name] = (bottom, rows * columns, extent)
        continue
    cuts = re.findall(r"\+ RECT V\d+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if not cuts:
        fail(f"via {name} has neither ROWCOL nor cut rectangles")
    extent = (max(abs(int(value)) for cut in cuts for value in (cut[0], cut[2])) / units,
              max(abs(int(value)) for cut in cuts for value in (cut[1], cut[3])) / units)
    vias_defined[name] = (bottom, len(cuts), extent)

components = {}
for name, master, x, y, orientation in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                                  section(def_text, "COMPONENTS"), re.M):
    components[name] = (master, int(x) / units, int(y) / units, orientation)

# HARDENED BLOCKS
blocks = {}
for lef_file in args.lef:
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", read(lef_file), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
            if "USE POWER" not in pin_body and "USE GROUND" not in pin_body:
                continue
            rects = []
            layer = None
            for line in pin_body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *(float(value) for value in words[1:5])))
            pins[pin] = rects
        blocks[macro] = (float(size.group(1)), float(size.group(2)), pins)


def read_special_net(net):
    match = re.search(rf"^\s*- {net} .*?;\s*$", section(def_text, "SPECIALNETS"), re.M | re.S)
    if not match:
        fail(f"net {net} not in the DEF's SPECIALNETS")
    wires = defaultdict(BoxIndex)
    vias = defaultdict(BoxIndex)
    for line in match.group(0).splitlines():
        shape = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \S+)?(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \)(.*)",
                         line)
        if not shape:
            continue
        layer, width, x, y, rest = shape.groups()
        width, x, y = int(width) / units, int(x) / units, int(y) / units
        end = re.match(r"\s*\( (-?\d+|\*) (-?\d+|\*)", rest)
        if end:
            x2 = x if end.group(1) == "*" else int(end.group(1)) / units
            y2 = y if end.group(2) == "*" else int(end.group(2)) / units
            half = width / 2
            if x == x2:
                box = (x - half, min(y, y2), x + half, max(y, y2))
            else:
                box = (min(x, x2), y - half, max(x, x2), y + half)
            wires[layer].add(box, width)
            continue
        name = rest.split()[0] if rest.split() else None
        if name not in vias_defined:
            fail(f"via {name} of net {net} is not defined in the DEF")
        bottom, cuts, (half_x, half_y) = vias_defined[name]
        vias[bottom].add((x - half_x, y - half_y, x + half_x, y + half_y), {"cuts": cuts, "resistors": 0, "current": 0.0})

    for instance, (master, x, y, orientation) in components.items():
        if master not in blocks:
            continue
        if orientation != "N":
            fail(f"{instance} is placed {orientation}; only N is handled")
        for layer, x1, y1, x2, y2 in blocks[master][2].get(net, []):
            wires[layer].add((x + x1, y + y1, x + x2, y + y2), None)
    return wires, vias


# SIGN-OFF RUN
def run_setting(net, name):
    match = re.search(rf"^set ::so::{name} \[list (.*)\]\s*$", read(ir_dir / f"{net}.tcl"), re.M)
    if not match:
        fail(f"no {name} in {net}.tcl")
    return match.group(1)


def read_ohms(net):
    values = re.findall(r'"([^"]*)"', run_setting(net, "ohms"))
    return {values[i]: float(values[i + 1]) for i in range(0, len(values) - 1, 2)}


def read_sources(net):
    found = re.findall(r'\[list "(M\d+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', run_setting(net, "sources"))
    if not found:
        fail(f"no feed points in {net}.tcl")
    return [(layer, *(int(value) / units for value in box)) for layer, *box in found]


def supply_volts(net):
    match = re.search(r"Supply voltage\s*: ([\d.eE+-]+) V", read(ir_dir / f"{net}.log"))
    if not match:
        fail(f"no supply voltage in {net}.log")
    return float(match.group(1))


def worst_instance(net, supply):
    worst = None
    for row in read_rows(ir_dir / f"{net}.voltage.csv"):
        name, volts = row[0].replace("\\", ""), float(row[5])
        if args.instance and name != args.instance:
            continue
        drop = volts if supply == 0 else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, name, float(row[3]), float(row[4]))
    if worst is None:
        fail(f"no instance {args.instance or ''} in {net}.voltage.csv")
    return worst


def resistance(node0, node1, wires, vias, ohms):
    # The solver takes the longer side of a step as its length and the
    # shape's extent across it as the width.
    if node0[0] == node1[0]:
        dx, dy = abs(node0[1] - node1[1]), abs(node0[2] - node1[2])
        width = None
        for box, _ in wires[node0[0]].find(node0[1], node0[2], slack=1e-3):
            if box[0] - 1e-3 <= node1[1] <= box[2] + 1e-3 and box[1] - 1e-3 <= node1[2] <= box[3] + 1e-3:
                across = box[3] - box[1] if dx > dy else box[2] - box[0]
                width = across if width is None else max(width, across)
        if width is None or max(dx, dy) == 0:
            return None, None
        return ohms[node0[0]] * max(dx, dy) / width, width
    low = min(node0, node1, key=lambda node: layer_level(node[0]))
    for _, array in vias[layer_level(low[0])].find(low[1], low[2], slack=0.05):
        return array, None
    return None, None


def analyse(net):
    ohms = read_ohms(net)
    wires, vias = read_special_net(net)
    supply = supply_volts(net)
    reported, target_name, target_x, target_y = worst_instance(net, supply)

    # RESISTORS
    resistors = []
    unmapped = defaultdict(int)
    counted = defaultdict(int)
    for row in read_rows(ir_dir / f"{net}.current.csv"):
        node0 = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
        node1 = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
        current = abs(float(row[6]))
        value, width = resistance(node0, node1, wires, vias, ohms)
        if isinstance(value, dict):
            value["resistors"] += 1
            value["current"] += current
        elif value is None:
            unmapped[(node0[0], node1[0])] += 1
        counted[(node0[0], node1[0])] += 1
        resistors.append([node0, node1, current, value, width, None])
    if not resistors:
        fail(f"{net}.current.csv is empty")

    # The solver splits a via array into groups of cuts of its own choosing,
    # so each resistor of an array is given the array's mean drop.
    for resistor in resistors:
        array = resistor[3]
        if isinstance(array, dict):
            via_layer = "V" + str(min(layer_level(resistor[0][0]), layer_level(resistor[1][0])))
            resistor[5] = array["cuts"] / array["resistors"]
            drop = array["current"] * ohms[via_layer] / array["cuts"]
            resistor[3] = drop / resistor[2] if resistor[2] > 0 else ohms[via_layer] / resistor[5]

    # A DEF other than the run's leaves the upper grid unmatched.
    for pair, count in counted.items():
        if min(layer_level(layer) for layer in pair) >= 6 and unmapped.get(pair, 0) > 0.02 * count:
            fail(f"{unmapped[pair]} of {count} {pair[0]}-{pair[1]} resistors of {net} match no shape of "
                 f"{args.def_file}; is it the DEF that the run judged?")

    # FEED POINTS
    # The solver puts a feed point's terminal at the centre of its box.
    by_layer = defaultdict(set)
    for resistor in resistors:
        by_layer[resistor[0][0]].add(resistor[0])
        by_layer[resistor[1][0]].add(resistor[1])
    feeds = set()
    for layer, x1, y1, x2, y2 in read_sources(net):
        inside = [node for node in by_layer[layer] if x1 <= node[1] <= x2 and y1 <= node[2] <= y2]
        if not inside:
            fail(f"no node of {net} inside the feed point {layer} ({x1}, {y1}) ({x2}, {y2})")
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        feeds.add(min(inside, key=lambda node: (node[1] - centre[0]) ** 2 + (node[2] - centre[1]) ** 2))

    # PATH
    # Each node gets the least sum of |I|R from any feed point. Along the
    # path that follows the current, that sum is the node's drop.
    adjacency = defaultdict(list)
    for index, (node0, node1, current, value, width, cuts) in enumerate(resistors):
        if value is not None:
            adjacency[node0].append((node1, current * value, index))
            adjacency[node1].append((node0, current * value, index))
    drop = {node: 0.0 for node in feeds}
    came = {}
    queue = [(0.0, node) for node in feeds]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop.get(node, math.inf):
            continue
        for other, weight, index in adjacency[node]:
            if value + weight < drop.get(other, math.inf):
                drop[other] = value + weight
                came[other] = (node, index)
                heapq.heappush(queue, (value + weight, other))

    ends = [node for node in drop if abs(node[1] - target_x) < 1e-3 and abs(node[2] - target_y) < 1e-3]
    if not ends:
        fail(f"no grid node of {net} at {target_name} ({target_x}, {target_y}) is reached from the feed points")
    end = max(ends, key=lambda node: drop[node])
    path = []
    node = end
    while node in came:
        previous, index = came[node]
        path.append((previous, node, resistors[index]))
        node = previous
    path.reverse()
    if not path:
        fail(f"{target_name} lies on a feed point of {net}")

    # STEPS
    steps = []
    for previous, node, (_, _, current, value, width, cuts) in path:
        kind = previous[0] if previous[0] == node[0] else "V" + str(min(layer_level(previous[0]), layer_level(node[0])))
        if not steps or steps[-1]["kind"] != kind:
            steps.append({"kind": kind, "start": previous, "length": 0.0, "widths": set(), "cuts": set(),
                          "currents": [], "drop": 0.0, "ohms": 0.0})
        step = steps[-1]
        step["end"] = node
        step["drop"] += current * value
        step["ohms"] += value
        step["currents"].append(current)
        if kind.startswith("M"):
            step["length"] += max(abs(previous[1] - node[1]), abs(previous[2] - node[2]))
            step["widths"].add(round(width, 3))
        else:
            step["cuts"].add(round(cuts, 1))

    total = drop[end]
    start = path[0][0]
    print(f"{net}: from the feed point at {start[0]} ({start[1]:.3f}, {start[2]:.3f}) "
          f"to {target_name} at {end[0]} ({end[1]:.3f}, {end[2]:.3f})")
    print(f"  {'step':<5} {'from (um)':>18} {'to (um)':>18} {'length':>7} {'width':>11} {'cuts':>6} "
          f"{'I (mA)':>13} {'R (ohm)':>8} {'drop (mV)':>9} {'share':>6}")
    for step in steps:
        first, last = step["start"], step["end"]
        width = "/".join(f"{value:g}" for value in sorted(step["widths"]))
        cuts = "/".join(f"{value:g}" for value in sorted(step["cuts"]))
        length = f"{step['length']:.2f}" if step["kind"].startswith("M") else ""
        currents = f"{min(step['currents']) * 1e3:.2f}-{max(step['currents']) * 1e3:.2f}"
        print(f"  {step['kind']:<5} {f'({first[1]:.2f}, {first[2]:.2f})':>18} {f'({last[1]:.2f}, {last[2]:.2f})':>18} "
              f"{length:>7} {width:>11} {cuts:>6} {currents:>13} {step['ohms']:8.3f} "
              f"{step['drop'] * 1e3:9.2f} {step['drop'] / total * 100:5.1f}%")
    by_kind = defaultdict(float)
    for step in steps:
        by_kind[step["kind"]] += step["drop"]
    print("  by layer (mV): " + ", ".join(f"{kind} {value * 1e3:.2f}"
                                          for kind, value in sorted(by_kind.items(), key=lambda item: -item[1])))
    difference = (total - reported) / reported * 100
    print(f"  path sum {total * 1e3:.2f} mV, solver's drop at {target_name} {reported * 1e3:.2f} mV ({difference:+.1f}%)")
    if unmapped:
        print("  resistors that match no DEF shape, left out of the paths: "
              + ", ".join(f"{low}-{high} {count}" for (low, high), count in sorted(unmapped.items())))

    # BLOCK CURRENT
    # The solver ties every supply pin shape of a hardened block to the
    # block's one terminal at the centre of that shape.
    if target_name in components and components[target_name][0] in blocks:
        master, x, y, _ = components[target_name]
        block_width, block_height, pins = blocks[master]
        shapes = pins.get(net, [])
        pin_layer = max((layer for layer, *_ in shapes), key=layer_level)
        upper = f"M{layer_level(pin_layer) + 1}"
        centres = {(layer, round(x + (x1 + x2) / 2, 4), round(y + (y1 + y2) / 2, 4)) for layer, x1, y1, x2, y2 in shapes}
        entry = []
        from_centres = 0.0
        for node0, node1, current, *_ in resistors:
            if not (x <= node0[1] <= x + block_width and y <= node0[2] <= y + block_height):
                continue
            if {node0[0], node1[0]} == {pin_layer, upper}:
                entry.append((current, node0 if node0[0] == pin_layer else node1))
            if node0[0] == node1[0] == pin_layer and (node0 in centres or node1 in centres):
                from_centres += current
        entry.sort(reverse=True)
        currents = [current for current, _ in entry]
        block_total = sum(currents)
        print(f"  {target_name}: {from_centres * 1e3:.1f} mA leaves the centres of its {len(shapes)} {pin_layer} pins "
              f"along the pins")
        print(f"  {target_name}: {block_total * 1e3:.1f} mA rises through {len(entry)} {pin_layer}-{upper} via nodes over it")
        if entry:
            shares = [f"largest {count} {sum(currents[:count]) / block_total * 100:.0f}%"
                      for count in (1, 10, 24, 50, 100) if count <= len(entry)]
            print(f"    largest {currents[0] * 1e3:.2f} mA, median {currents[len(currents) // 2] * 1e3:.3f} mA; "
                  + ", ".join(shares))
            columns = defaultdict(float)
            for current, node in entry:
                columns[node[1]] += current
            print("    by column (x um: mA): " + ", ".join(f"{column:.1f}: {value * 1e3:.1f}"
                                                         for column, value in sorted(columns.items())))
    if abs(difference) > args.tolerance:
        print(f"  the path sum is {difference:+.1f}% off the solver's drop, beyond {args.tolerance:g}%")
        return False
    return True


results = [analyse(net) for net in nets]
if not all(results):
    fail(f"a path does not add up to the solver's drop within {args.tolerance:g}%")
