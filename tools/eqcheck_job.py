#!/usr/bin/env python3
"""Set up an eqcheck job that proves a netlist equal to gatesyn's reference of the RTL."""

import argparse
import pathlib
import re
import shutil
import sys


def drop_outputs(text, top, ports):
    """Turn top-level outputs into plain wires, so their drivers stay but are not compared."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def box_modules(boxes_text):
    return re.findall(r"^\s*module\s+(\w+)", boxes_text, re.M)


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("eqcheck_job: unbalanced parentheses in an instance")


def free_box_inputs(text, modules, ports):
    """Leave the named input pins of every box instance unconnected."""
    instance = re.compile(r"^\s*(%s)\s+(\\\S+\s|\w+)\s*\(" % "|".join(map(re.escape, modules)), re.M)
    pieces = []
    position = 0
    count = 0
    for found in instance.finditer(text):
        if found.start() < position:
            continue
        end = closing(text, found.end() - 1)
        body = text[found.end():end]
        for port in ports:
            pin = re.search(r"\.%s\s*\(" % re.escape(port), body)
            if pin:
                stop = closing(body, pin.end() - 1)
                body = body[:pin.start()] + f".{port}()" + body[stop:]
                count += 1
        pieces.append(text[position:found.end()] + body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="gatesyn's reference, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="the --stages folder of the same synthesis run")
    parser.add_argument("--work", required=True, help="a real folder; the inputs go one folder below it")
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held constant, such as scan_en=0")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="an output that the reference lacks, such as scan_out")
    parser.add_argument("--ignore-cell", action="append", default=[], metavar="PATTERN",
                        help="physical-only cells, such as taps and fillers")
    parser.add_argument("--free-box-input", action="append", default=[], metavar="PORT",
                        help="an input of the boxes that is read only with scan on, such as scan_in")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+", help="Liberty files, cells first and macros last")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    reference = pathlib.Path(args.reference)
    boxes = reference.with_name(reference.name + ".boxes")
    for source in (reference, boxes, pathlib.Path(args.netlist)):
        if not source.is_file():
            sys.exit(f"eqcheck_job: {source} is missing")
    shutil.copyfile(boxes, inputs / "ref.v.boxes")
    golden = reference.read_text()
    netlist = pathlib.Path(args.netlist).read_text()
    if args.drop_output:
        netlist = drop_outputs(netlist, args.top, args.drop_output)
    if args.free_box_input:
        # Both sides lose the same pins, so the boxes are still compared at
        # every other pin.
        modules = box_modules(boxes.read_text())
        if not modules:
            sys.exit("eqcheck_job: --free-box-input, but the reference has no boxes")
        golden, golden_count = free_box_inputs(golden, modules, args.free_box_input)
        netlist, netlist_count = free_box_inputs(netlist, modules, args.free_box_input)
        if golden_count != netlist_count or not golden_count:
            sys.exit(f"eqcheck_job: {golden_count} box pins freed in the reference, {netlist_count} in the netlist")
    (inputs / "ref.v").write_text(golden)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(args.hints, inputs / "stages")
    if args.free_box_input:
        # The hints' stages are netlists of the reference's synthesis, so
        # they lose the same pins.
        for stage in sorted((inputs / "stages").glob("*.v")):
            text, _ = free_box_inputs(stage.read_text(), modules, args.free_box_input)
            stage.write_text(text)

    libs = [str(pathlib.Path(lib).resolve()) for lib in args.libs]
    for lib in libs:
        if not pathlib.Path(lib).is_file():
            sys.exit(f"eqcheck_job: {lib} is missing")

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.ignore_cell:
        lines.append(f"ignored_cells: {listed(args.ignore_cell)}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hold:
        held = []
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                sys.exit(f"eqcheck_job: --hold {item} needs PORT=0 or PORT=1")
            held.append(f"{port}: {value}")
        lines.append("constants: {" + ", ".join(held) + "}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
