#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Compare the top's timing view with flat timing at its ports.")
commands = parser.add_subparsers(dest="command", required=True)
prepare = commands.add_parser("prepare", help="wrapper netlist and port constraints for both timers")
prepare.add_argument("--netlist", required=True, help="the top's routed netlist")
prepare.add_argument("--sdc", required=True, help="the top's functional SDC as the timer wrote it")
prepare.add_argument("--wrapper", required=True)
prepare.add_argument("--port-sdc", required=True)
compare = commands.add_parser("compare", help="port slack of the view against the flat design")
compare.add_argument("--work", required=True)
compare.add_argument("--corners", nargs="+", required=True)
compare.add_argument("--tolerance", type=float, required=True, help="ps")
compare.add_argument("--report", required=True)
args = parser.parse_args()

# Ports held by case analysis in the functional mode. The view keeps their
# arcs, since case analysis on the pin of a library cell does not reach
# inside it, so they are listed but not compared.
HELD = {"scan_en"}

GROUPS = [
    ("key fields", "input", r"key_(dst|src)_(addr|port)|key_protocol"),
    ("key valid and tag", "input", r"key_(valid|tag)"),
    ("result", "output", r"result_.*"),
    ("AHB-Lite inputs", "input", r"ahb_.*|hresetn"),
    ("AHB-Lite outputs", "output", r"ahb_.*"),
    ("core reset", "input", r"rst_n"),
    ("scan inputs", "input", r"scan_in"),
    ("scan outputs", "output", r"scan_out"),
]


def group_of(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, group_direction, pattern in GROUPS:
        if direction == group_direction and re.fullmatch(pattern, base):
            return name
    return None


# WRAPPER AND CONSTRAINTS
# The view is a library cell, so a plain timer links it inside a module
# with the same ports. Both timers read one SDC: the top's own with each
# budget counted from the clock at the clk pin, where the view's arcs
# start, and not from a register inside it.
if args.command == "prepare":
    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"^module pcl \((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"port_compare: no module pcl in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", body, re.M):
        declarations.setdefault(name, (direction, width))
    missing = [port for port in ports if port not in declarations]
    if missing:
        sys.exit(f"port_compare: ports without a declaration: {' '.join(missing)}")
    with open(args.wrapper, "w") as handle:
        handle.write(f"module pcl_view ({', '.join(ports)});\n")
        for port in ports:
            direction, width = declarations[port]
            handle.write(f"  {direction} {width + ' ' if width else ''}{port};\n")
        handle.write(f"  pcl u_pcl ({', '.join(f'.{port}({port})' for port in ports)});\n")
        handle.write("endmodule\n")

    with open(args.sdc) as handle:
        sdc = handle.read()
    references = len(re.findall(r" -reference_pin ", sdc))
    sdc = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", sdc)
    sdc = re.sub(r"^current_design .*\n", "", sdc, flags=re.M)
    if " -reference_pin " in sdc:
        sys.exit("port_compare: a reference pin is left in the port constraints")
    with open(args.port_sdc, "w") as handle:
        handle.write(f"# Written by flow/port_compare.py from {args.sdc}, with {references} reference pins taken off\n")
        handle.write(sdc)
    print(f"port_compare: {len(ports)} ports in {args.wrapper}, {references} reference pins taken off in {args.port_sdc}")
    sys.exit(0)


# COMPARISON
def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"port_compare: unparsed line in {path}: {line.rstrip()}")
            port, direction, setup, hold = fields
            table[port] = (direction, float(setup), float(hold))
    if not table:
        sys.exit(f"port_compare: {path} is empty")
    return table


def difference(view, flat):
    if math.isinf(view) and math.isinf(flat):
        return 0.0
    if math.isinf(view) or math.isinf(flat):
        return math.inf
    return abs(view - flat)


rows = []
faults = []
held = set()
for corner in args.corners:
    view = read_table(f"{args.work}/view_{corner}.txt")
    flat = read_table(f"{args.work}/flat_{corner}.txt")
    if set(view) != set(flat):
        faults.append(f"{corner}: the view and the flat design have different ports: "
                      f"{' '.join(sorted(set(view) ^ set(flat)))}")
        continue
    summary = {}
    for port in sorted(view):
        direction = view[port][0]
        if re.sub(r"\[\d+\]$", "", port) in HELD:
            held.add(port)
            continue
        group = group_of(port, direction)
        if group is None:
            faults.append(f"{corner}: port {port} ({direction}) is in no group")
            continue
        entry = summary.setdefault(group, {"ports": 0, "setup": [], "hold": [], "worst": (0.0, "")})
        entry["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            entry[check].append((view[port][index], flat[port][index]))
            gap = difference(view[port][index], flat[port][index])
            if gap > entry["worst"][0]:
                entry["worst"] = (gap, f"{port} {check}")
            if gap > args.tolerance:
                faults.append(f"{corner}: {port} {check} slack {view[port][index]:.1f} ps in the view, "
                              f"{flat[port][index]:.1f} ps flat")
    for name, _, _ in GROUPS:
        if name not in summary:
            continue
        entry = summary[name]
        worst_view_setup = min(value[0] for value in entry["setup"])
        worst_flat_setup = min(value[1] for value in entry["setup"])
        worst_view_hold = min(value[0] for value in entry["hold"])
        worst_flat_hold = min(value[1] for value in entry["hold"])
        rows.append([corner, name, str(entry["ports"]),
                     f"{worst_view_setup:.1f}", f"{worst_flat_setup:.1f}",
                     f"{worst_view_hold:.1f}", f"{worst_flat_hold:.1f}",
                     f"{entry['worst'][0]:.1f} ({entry['worst'][1]})"])

# REPORT
lines = [
    "Top timing view against flat timing",
    "===================================",
    "",
    "Written by ``flow/port_compare.py`` (``make handoff``). Each view",
    "``pcl_CORNER.lib`` is timed in a plain timer inside a wrapper with the top's",
    "ports, and the flat design (every level's routed netlist, each partition's",
    "parasitics on each of its instances) is timed at the same corner, both with",
    "the top's functional SDC as the timer wrote it, budgets counted from the",
    "clock at the ``clk`` and ``hclk`` pins. Slack is the worst of every path",
    "through the port, in ps. The largest difference is over every port of the",
    f"group, and the check fails where one exceeds {args.tolerance:.0f} ps.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
]
header = ["corner", "ports", "count", "setup view", "setup flat", "hold view", "hold flat", "largest difference"]
for row in [header] + rows:
    lines.append("   * - " + row[0])
    lines += ["     - " + cell for cell in row[1:]]
lines.append("")
if held:
    lines += [f"Not compared: {', '.join(sorted(held))}, held at 0 by case analysis in the",
              "functional mode, which the view's arcs do not see.", ""]
if faults:
    lines += ["Differences over the tolerance:", ""] + [f"- {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"- and {len(faults) - 40} more")
    lines.append("")
else:
    lines += [f"Every compared port is within {args.tolerance:.0f} ps at every corner.", ""]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines))
for row in rows:
    print("port_compare: " + " | ".join(row))
print(f"port_compare: {len(faults)} differences over {args.tolerance:.0f} ps, report in {args.report}")
sys.exit(1 if faults else 0)
