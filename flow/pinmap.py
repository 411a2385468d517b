#!/usr/bin/env python3
import argparse
import csv
import re
from collections import OrderedDict

parser = argparse.ArgumentParser(description="Write the top-level pin map from the routed DEF.")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="the top's SDC of one mode as the timer wrote it, every value resolved")
parser.add_argument("--csv", help="the same map, one row a pin")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)

# PINS
# Each signal pin has one shape and one place; the shape's centre, turned
# by the pin's orientation, gives its position, and the nearest die edge is
# its edge.
TURN = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
        "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
pins = []
for entry in re.split(r"^\s+- ", pins_text, flags=re.M)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    layer, x1, y1, x2, y2 = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
    x, y, orientation = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry).groups()
    cx, cy = (int(x1) + int(x2)) / 2, (int(y1) + int(y2)) / 2
    a, b, c, d = TURN[orientation]
    px = int(x) + a * cx + b * cy
    py = int(y) + c * cx + d * cy
    distances = {"west": px - die[0], "east": die[2] - px, "south": py - die[1], "north": die[3] - py}
    edge = min(distances, key=distances.get)
    along = py if edge in ("west", "east") else px
    pins.append({"name": name, "direction": direction, "layer": layer, "edge": edge,
                 "along": along / units, "x": px / units, "y": py / units})

# CLOCKS AND BUDGETS
# External delays by mode, from the SDC that the timer wrote after reading
# the project's own, so that every pattern and variable is resolved. Each
# figure counts from the mean clock arrival at the top's registers.
modes = []
budgets = {}
clock_ports = {}
held = {}
delay_line = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (-max|-min)(?: -add_delay)?"
                        r"(?: -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{([^}]*)\}\]$")
for entry in args.sdc:
    mode, _, path = entry.partition("=")
    if not path:
        raise SystemExit(f"pinmap: --sdc wants MODE=FILE, not {entry}")
    modes.append(mode)
    with open(path) as handle:
        sdc = handle.read()
    for clock, port in re.findall(r"^create_clock -name (\w+) .*\[get_ports \{([^}]*)\}\]$", sdc, re.M):
        clock_ports[port] = clock
    for value, port in re.findall(r"^set_case_analysis ([01]) \[get_ports \{([^}]*)\}\]$", sdc, re.M):
        held.setdefault(port, {})[mode] = value
    found = 0
    for line in sdc.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = delay_line.match(line)
        if not match:
            raise SystemExit(f"pinmap: unparsed line in {path}: {line}")
        _, value, clock, side, port = match.groups()
        budgets.setdefault(port, {}).setdefault(mode, {}).setdefault(clock, {})[side[1:]] = float(value)
        found += 1
    if not found:
        raise SystemExit(f"pinmap: no port delays in {path}")


def clock_of(name):
    if name in clock_ports:
        return "clock source"
    clocks = sorted({clock for mode in budgets.get(name, {}).values() for clock in mode})
    return ", ".join(clocks) if clocks else "none"


def budget_of(name, mode):
    by_clock = budgets.get(name, {}).get(mode)
    if not by_clock:
        return ""
    text = "; ".join(f"{figures.get('max', 0):.0f} / {figures.get('min', 0):.0f}" + (f" ({clock})" if len(by_clock) > 1 else "")
                     for clock, figures in sorted(by_clock.items()))
    if mode in held.get(name, {}):
        text += f", held at {held[name][mode]}"
    return text


def figures_of(name, mode, side):
    by_clock = budgets.get(name, {}).get(mode, {})
    return "; ".join(f"{figures[side]:.0f}" for clock, figures in sorted(by_clock.items()) if side in figures)


for pin in pins:
    pin["clock"] = clock_of(pin["name"])
    for mode in modes:
        pin[mode] = budget_of(pin["name"], mode)
unbudgeted = [pin["name"] for pin in pins if pin["clock"] == "none"]
if args.sdc and unbudgeted:
    raise SystemExit(f"pinmap: ports with no clock in the SDC: {' '.join(unbudgeted)}")

# BUSES
def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)

buses = OrderedDict()
for pin in sorted(pins, key=lambda pin: (pin["edge"], bus_of(pin["name"])[0], bus_of(pin["name"])[1] or 0)):
    bus, bit = bus_of(pin["name"])
    buses.setdefault(bus, []).append((bit, pin))

# DOCUMENT
lines = []
def table(header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    lines.append("")

width_um = (die[2] - die[0]) / units
height_um = (die[3] - die[1]) / units
title = "Murrelet-PCL pin map"
lines += [title, "=" * len(title), ""]
lines += [
    "This file is generated by ``flow/pinmap.py`` from the routed top-level DEF",
    "(``make doc/pinmap.rst``) and is not edited by hand. Positions are the",
    "centres of the pin shapes in microns, from the lower-left corner of the",
    f"die, which is {width_um:.3f} x {height_um:.3f} um. A position along the north or south",
    "edge is x, and along the west edge it is y.",
    "",
    "The parser to the north drives the key pins, and the match-action stage to",
    "the south takes the result pins. The control port, clocks, resets and scan",
    "pins are on the west edge.",
    "",
    "The edge and layer of every pin are frozen. They are the assignment of",
    "*Floorplan and clocking* (section Pins) and of *Murrelet-PCL interface*",
    "(section Top-level ports), unchanged since RTL freeze. From release 2.0",
    "on, every pin also keeps the shape, layer and position of release 1.1.",
    "``make check-pins-pcl`` fails on a routed top with any pin off its edge,",
    "column or layer, an edge with more or fewer pins, or a pin that differs",
    "from its released shape.",
    "",
]
if modes:
    lines += [
        "A budget is the external delay of the port in ps, ``-max`` / ``-min``, in",
        "the modes " + ", ".join(f"``{mode}``" for mode in modes[:-1]) + f" and ``{modes[-1]}``" + ", each suffix naming",
        "a speed grade (1060 for 1.06 GHz, 1250 for 1.25 GHz). A budget counts from the mean",
        "arrival of the port's clock at the top's own registers, not from the clock",
        "pin, so the chip's clock must reach ``clk`` and ``hclk`` early by the",
        "block's insertion delay (*Integration notes*, section Clocks). A pin with two",
        "clocks has a budget for each.",
        "",
    ]

lines += ["Buses", "-----", ""]
rows = []
for bus, bits in buses.items():
    pin = bits[0][1]
    low = min(bit[1]["along"] for bit in bits)
    high = max(bit[1]["along"] for bit in bits)
    width = f"[{max(bit for bit, _ in bits)}:{min(bit for bit, _ in bits)}]" if bits[0][0] is not None else ""
    layers = ", ".join(sorted({bit[1]["layer"] for bit in bits}))
    span = f"{low:.3f}" if len(bits) == 1 else f"{low:.3f} to {high:.3f}"
    row = [f"``{bus}{width}``", pin["direction"], pin["edge"], layers, span]
    if modes:
        clocks = sorted({bit[1]["clock"] for bit in bits})
        row.append(", ".join(clocks))
        for mode in modes:
            figures = sorted({bit[1][mode] for bit in bits})
            row.append(figures[0] if len(figures) == 1 else "by bit, see below")
    rows.append(row)
header = ["bus", "direction", "edge", "layer", "position (um)"]
if modes:
    header += ["clock"] + [f"budget {mode} (ps)" for mode in modes]
table(header, rows)

for edge in ("north", "south", "west", "east"):
    members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
    if not members:
        continue
    heading = f"{edge.capitalize()} edge"
    lines += [heading, "-" * len(heading), ""]
    header = ["pin", "direction", "layer", "x (um)", "y (um)"]
    if modes:
        header += ["clock"] + [f"budget {mode} (ps)" for mode in modes]
    rows = []
    for pin in members:
        row = [f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
        if modes:
            row += [pin["clock"]] + [pin[mode] for mode in modes]
        rows.append(row)
    table(header, rows)

with open(args.out, "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")

# CSV
if args.csv:
    fields = ["pin", "direction", "edge", "layer", "along_um", "x_um", "y_um", "clock"]
    for mode in modes:
        fields += [f"{mode}_max_ps", f"{mode}_min_ps", f"{mode}_held_at"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["along"])):
            writer.writerow([pin["name"], pin["direction"], pin["edge"], pin["layer"], f"{pin['along']:.3f}",
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}", pin.get("clock", "")]
                            + [value for mode in modes for value in (figures_of(pin["name"], mode, "max"),
                               figures_of(pin["name"], mode, "min"), held.get(pin["name"], {}).get(mode, ""))])
print(f"pinmap: {len(pins)} signal pins on {len({pin['edge'] for pin in pins})} edges written to {args.out}"
      + (f" and {args.csv}" if args.csv else ""))
