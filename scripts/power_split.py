#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
PLACEMENTS = ("u_search0", "u_search1", "u_search2", "u_search3", "u_encoder")
KINDS = ("macros", "clock network", "registers", "other logic")


def fault(message):
    print(f"FAULT power split: {message}")
    sys.exit(1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fault(f"cannot read {path}: {error.strerror}")


# CELL MODELS
# The kit's models without timing, for each threshold flavour. A specify
# block gives way to wires from the pins to their delayed copies, and the
# flops and latches get 50 ps from clock to output, so that a flop behind a
# deeper branch of the clock tree still samples its neighbour's old value.
def untimed(module):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)
    if not header:
        return module
    pins = header.group(1).replace(" ", "").split(",")
    delayed = [pin for pin in dict.fromkeys(re.findall(r"\bdelayed_(\w+)", module)) if pin in pins]
    wires = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    module = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", lambda _: wires, module, flags=re.M | re.S)
    return re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", module)


def prepare(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(args.kit)
    files = []
    for flavour in ("R", "L", "SL"):
        text = []
        for name in KIT_FILES:
            source = read(kit / name)
            if flavour != "R":
                source = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source)
            text.append(re.sub(r"^module\b.*?^endmodule\b", lambda found: untimed(found.group(0)),
                               source, flags=re.M | re.S))
        (work / f"cells_{flavour}.v").write_text("\n".join(text))
        files.append(str(work / f"cells_{flavour}.v"))
    for path in args.model + args.netlist + args.bench:
        if not pathlib.Path(path).is_file():
            fault(f"no file {path}")
        files.append(path)
    (work / "files.f").write_text("\n".join(files) + "\n")


# The workload's window as the bench prints it, in ps
def window(args):
    text = read(args.log)
    figures = dict(re.findall(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$", text, re.M))
    if len(figures) != 2 or "BENCH PASS" not in text:
        fault(f"{args.log} gives no passing workload with its window")
    print(round(float(figures["window_start_ns"]) * 1000), round(float(figures["window_end_ns"]) * 1000))


# BREAKDOWN
# Each instance's power from the timer, by level and kind, in mW
def read_instances(path):
    rows = []
    for line in read(path).splitlines():
        if line.startswith("instance "):
            _, name, kind, power = line.split()
            rows.append((name, kind.replace("_", " "), float(power)))
    if not rows:
        fault(f"{path} holds no instance power")
    return rows


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in PLACEMENTS and "/" in name else "pcl"


def breakdown(path):
    table = {level: dict.fromkeys(KINDS, 0.0) for level in PLACEMENTS + ("pcl",)}
    for name, kind, power in read_instances(path):
        if kind not in KINDS:
            fault(f"{path}: {name} has no known kind '{kind}'")
        table[level_of(name)][kind] += power * 1e3
    return table


def report(args):
    lines = []
    totals = {}
    for grade, path, signoff_dir in args.run:
        table = breakdown(path)
        total = sum(sum(row.values()) for row in table.values())
        totals[grade] = total
        lines.append(f"Power on the workload at {grade}, mW, typical corner, flat")
        lines.append("")
        lines.append(f"{'level':<12} " + " ".join(f"{kind:>14}" for kind in KINDS) + f" {'all':>10}")
        for level, row in table.items():
            lines.append(f"{level:<12} " + " ".join(f"{row[kind]:>14.2f}" for kind in KINDS)
                         + f" {sum(row.values()):>10.2f}")
        sums = {kind: sum(row[kind] for row in table.values()) for kind in KINDS}
        lines.append(f"{'block':<12} " + " ".join(f"{sums[kind]:>14.2f}" for kind in KINDS) + f" {total:>10.2f}")
        lines.append("")
        figures = {}
        for config in ("pcl", "pcl_search", "pcl_encoder"):
            name = config if grade == "1060" else f"{config}_{grade}"
            report_path = pathlib.Path(signoff_dir) / name / "report.json"
            try:
                figures[config] = json.loads(report_path.read_text())["figures"]
            except (OSError, ValueError, KeyError):
                fault(f"no sign-off figures in {report_path}")
        signoff_total = figures["pcl"]["power_mw"]
        top_own = signoff_total - figures["pcl"]["macro_power_mw"]
        lines.append(f"sign-off power_mw of pcl at {grade}: {signoff_total:.2f} "
                     f"(top's own cells {top_own:.2f}, search run {figures['pcl_search']['power_mw']:.2f} "
                     f"counted four times, encoder run {figures['pcl_encoder']['power_mw']:.2f})")
        lines.append(f"flat total against sign-off: {total:.2f} against {signoff_total:.2f} mW "
                     f"({100.0 * (total - signoff_total) / signoff_total:+.1f}%)")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")


parser = argparse.ArgumentParser(description="power of the block by level and kind of cell, from the workload's activity")
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("prepare", help="cell models and the file list of the workload's run")
step.add_argument("--kit", required=True)
step.add_argument("--model", action="append", default=[])
step.add_argument("--netlist", action="append", default=[])
step.add_argument("--bench", action="append", default=[])
step.add_argument("--work", required=True)
step = commands.add_parser("window", help="the workload's window from the run's log")
step.add_argument("--log", required=True)
step = commands.add_parser("report", help="the breakdown of each grade")
step.add_argument("--run", nargs=3, action="append", required=True, metavar=("GRADE", "INSTANCES", "SIGNOFF_DIR"))
step.add_argument("--out")
args = parser.parse_args()
{"prepare": prepare, "window": window, "report": report}[args.command](args)
