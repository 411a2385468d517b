#!/usr/bin/env python3
import argparse
import fnmatch
import json
import pathlib
import re
import sys
import textwrap
import tomllib

PARTITIONS = {"pcl_search": ["u_search0", "u_search1", "u_search2", "u_search3"], "pcl_encoder": ["u_encoder"]}
MODES = ("func", "shift")
# Each grade's name, and the suffix of its configurations and budgets files
GRADES = {"1060": ("1.06 GHz", ""), "1250": ("1.25 GHz", "_1250")}
CORNERS = ("slow", "fast")
INTERFACES = {
    "labels": "labels, encoder to search and top tree",
    "matches": "matches, search to resolver",
    "write_bus": "write bus to the partitions",
    "keys": "keys into the encoder",
    "resets": "core reset into the partitions",
    "scan": "scan chains between levels",
}
DELAY = re.compile(r"^\s*set_(input|output)_delay\s+.*?-(max|min)\s+(-?\d+(?:\.\d+)?|\$\w+|\[dict get \$\w+ \w+\])\s+.*?\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
BY_GRADE = re.compile(r"^\s*set\s+(\w+)\s+\[dict get \{([^}]*)\} \$speed_grade\]\s*$")
TABLE = re.compile(r"^\s*set\s+(\w+)\s+\{([^}]*)\}\s*$")
FROM_TABLE = re.compile(r"^\[dict get \$(\w+) (\w+)\]$")


def fault(message):
    print(f"FAULT flat timing: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fault(f"cannot read {path} ({error.strerror})")


# PORT GROUPS
# Each set_input_delay or set_output_delay of a partition's SDC names a
# group of ports with its -max and -min budget in ps: a number, a variable
# set earlier from a table by grade, or an entry of a table set earlier.
def sdc_groups(level, mode, grade):
    groups = {}
    by_grade = {}
    tables = {}
    path = f"{CONSTRAINTS}/{level}_{mode}.sdc"
    for line in read_text(path).splitlines():
        table = BY_GRADE.match(line)
        if table:
            words = table.group(2).split()
            by_grade[table.group(1)] = dict(zip(words[::2], words[1::2]))
            continue
        table = TABLE.match(line)
        if table:
            words = table.group(2).split()
            tables[table.group(1)] = dict(zip(words[::2], words[1::2]))
            continue
        found = DELAY.match(line)
        if not found:
            if re.match(r"^\s*set_(input|output)_delay\b", line):
                fault(f"cannot read the port delay in {path}: {line.strip()}")
            continue
        direction, side, value, ports = found.groups()
        entry = FROM_TABLE.match(value)
        if entry:
            value = tables.get(entry.group(1), {}).get(entry.group(2))
            if not value or not re.fullmatch(r"-?\d+(?:\.\d+)?", value):
                fault(f"cannot read the port delay from its table in {path}: {line.strip()}")
        elif value.startswith("$"):
            value = by_grade.get(value[1:], {}).get(grade)
            if not value or not re.fullmatch(r"-?\d+(?:\.\d+)?", value):
                fault(f"cannot read the port delay at grade {grade} in {path}: {line.strip()}")
        patterns = tuple(ports.strip("{}").split())
        groups.setdefault((direction, patterns), {})[side] = float(value)
    if not groups:
        fault(f"no port delays in {path}")
    return groups


def write_groups(args):
    lines = []
    for level in PARTITIONS:
        for direction, patterns in sdc_groups(level, args.mode, args.grade):
            lines.append(f"{level} {direction} {' '.join(patterns)}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


# REPORTS
def paths(path):
    try:
        return json.loads(pathlib.Path(path).read_text()).get("checks", [])
    except (OSError, json.JSONDecodeError) as error:
        fault(f"cannot read the timing report {path} ({error})")


def worst(found):
    return min(found, key=lambda check: check["slack"]) if found else None


def ps(seconds):
    return seconds * 1e12


def group_file(instance, patterns):
    name = "_".join(patterns).replace("*", "all").replace("[", "").replace("]", "")
    return f"port_{instance}_{name}"


def boundary_arrival(check, instance, direction):
    """Arrival where the worst path crosses the instance's edge: at the first
    pin inside it for an input, at the last pin inside it for an output."""
    points = check["source_path"]
    inside = [point["pin"].startswith(instance + "/") for point in points]
    for index in range(1, len(points)):
        if direction == "input" and inside[index] and not inside[index - 1]:
            return ps(points[index]["arrival"])
        if direction == "output" and inside[index - 1] and not inside[index]:
            return ps(points[index - 1]["arrival"])
    return None


def session(work, sdc_dir, mode, corner):
    folder = pathlib.Path(work) / f"{mode}_{corner}"
    text = read_text(folder / "clock_arrival.txt")
    arrival = {}
    for line in text.splitlines():
        words = line.split()
        arrival[words[0]] = float(words[1])
    sdc = read_text(f"{sdc_dir}/pcl_{mode}.sdc")
    uncertainty = {}
    for side in ("setup", "hold"):
        found = re.search(r"set_clock_uncertainty -%s (\d+(?:\.\d+)?)" % side, sdc)
        if not found:
            fault(f"no {side} uncertainty in {sdc_dir}/pcl_{mode}.sdc")
        uncertainty[side] = float(found.group(1))
    return folder, arrival, uncertainty


def figures(args, grade, work):
    """Slacks of every session of one grade, and the flat figure of each port group."""
    results = {"interfaces": {}, "ports": {}, "groups": {}}
    for mode in MODES:
        groups = {level: sdc_groups(level, mode, grade) for level in PARTITIONS}
        results["groups"][mode] = groups
        for corner in CORNERS:
            folder, arrival, uncertainty = session(work, args.sdc_dir, mode, corner)
            period = arrival["period"]
            if mode == "func":
                results["period"] = period
            for side in ("max", "min"):
                check = worst(paths(folder / f"all_{side}.json"))
                results["interfaces"][(mode, corner, "all", side)] = check and ps(check["slack"])
                for name in INTERFACES:
                    check = worst(paths(folder / f"interface_{name}_{side}.json"))
                    results["interfaces"][(mode, corner, name, side)] = check and ps(check["slack"])
            for level, instances in PARTITIONS.items():
                for (direction, patterns), budget in groups[level].items():
                    for instance in instances:
                        mean = arrival[instance]
                        for side in ("max", "min"):
                            check = worst(paths(folder / f"{group_file(instance, patterns)}_{side}.json"))
                            if check is None:
                                results["ports"][(level, mode, corner, direction, patterns, instance, side)] = None
                                continue
                            slack = ps(check["slack"])
                            at = boundary_arrival(check, instance, direction)
                            if at is None:
                                fault(f"the worst path through {instance}/{' '.join(patterns)} never crosses its edge")
                            # The external delay that would give the partition
                            # alone the flat slack, counted from its mean clock
                            if direction == "input":
                                figure = at - mean
                            elif side == "max":
                                figure = period - uncertainty["setup"] - (at - mean) - slack
                            else:
                                figure = slack - (at - mean) + uncertainty["hold"]
                            results["ports"][(level, mode, corner, direction, patterns, instance, side)] = (figure, slack)
    return results


# SUMMARY
def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def summary(results, args, grade):
    failures = []
    print(f"flat timing at {GRADES[grade][0]}: {args.source}")
    print(f"{'mode':6} {'corner':7} {'paths':42} {'setup (ps)':>11} {'hold (ps)':>10}")
    for mode in MODES:
        for corner in CORNERS:
            for name, label in [("all", "worst of all")] + list(INTERFACES.items()):
                setup = results["interfaces"][(mode, corner, name, "max")]
                hold = results["interfaces"][(mode, corner, name, "min")]
                print(f"{mode:6} {corner:7} {label:42} {signed(setup):>11} {signed(hold):>10}")
                if name != "all":
                    continue
                # Setup is judged at the slow corner, hold at both
                if corner == "slow" and setup is not None and setup < 0:
                    failures.append(f"setup {setup:+.1f} ps at {GRADES[grade][0]} in {mode} at the slow corner")
                if hold is not None and hold < 0:
                    failures.append(f"hold {hold:+.1f} ps at {GRADES[grade][0]} in {mode} at the {corner} corner")
    return failures


# BUDGET PAGE
def budget_limits(level, mode, direction, patterns, grade):
    """The budgets file's bound on a group: the first entry matching every port."""
    path = f"signoff/{level}{GRADES[grade][1]}.budgets.toml"
    try:
        entries = tomllib.loads(read_text(path)).get("timing", {}).get("port", [])
    except tomllib.TOMLDecodeError as error:
        fault(f"cannot read {path} ({error})")
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if all(fnmatch.fnmatchcase(pattern, entry["name"]) for pattern in patterns):
            low, high = entry[key]
            return f"{low * 1000:g} / {high * 1000:g}"
    return "none"


def cell(value):
    return "none" if value is None else f"{value:.0f}"


def group_figures(results, level, mode, direction, patterns):
    """Each placement's flat maximum, and its flat minima and slacks over both corners."""
    maxima = []
    minima = []
    setups = []
    holds = []
    for instance in PARTITIONS[level]:
        setup = results["ports"][(level, mode, "slow", direction, patterns, instance, "max")]
        maxima.append(setup and setup[0])
        setups.append(setup and setup[1])
        for corner in CORNERS:
            hold = results["ports"][(level, mode, corner, direction, patterns, instance, "min")]
            minima.append(hold and hold[0])
            holds.append(hold and hold[1])
    return maxima, minima, setups, holds


def shown_groups(results, level, mode):
    """Port groups of one mode; shift mode times only the scan ports."""
    for (direction, patterns), budget in results["groups"][mode][level].items():
        if mode == "shift" and not all(pattern.startswith("scan_") for pattern in patterns):
            continue
        yield direction, patterns, budget


def budget_misses(results, level):
    """Every flat figure of a partition outside its budget, in both modes."""
    misses = []
    instances = PARTITIONS[level]
    for mode in MODES:
        for direction, patterns, budget in shown_groups(results, level, mode):
            maxima, minima, _, _ = group_figures(results, level, mode, direction, patterns)
            for instance, value in zip(instances, maxima):
                if value is not None and "max" in budget and value > budget["max"]:
                    misses.append(f"``{instance}`` {mode} ``{' '.join(patterns)}``: {value:.1f} ps "
                                  f"against a ``-max`` of {budget['max']:.0f} ps")
            for index, instance in enumerate(instances):
                values = [value for value in minima[index * len(CORNERS):(index + 1) * len(CORNERS)] if value is not None]
                value = min(values, default=None)
                if value is not None and "min" in budget and value < budget["min"]:
                    misses.append(f"``{instance}`` {mode} ``{' '.join(patterns)}``: {value:.1f} ps "
                                  f"against a ``-min`` of {budget['min']:.0f} ps")
    return list(dict.fromkeys(misses))


def grade_tables(results, grade):
    """The tables of one grade, a section for each partition."""
    lines = []
    for level, instances in PARTITIONS.items():
        title = f"``{level}``"
        lines += ["", title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        header = ["mode", "ports", "direction", "bounds min / max", "SDC max"]
        header += [f"flat max ``{instance}``" for instance in instances]
        header += ["SDC min", "flat min", "flat setup slack", "flat hold slack", "within budget"]
        lines.append("   * - " + header[0])
        lines += [f"     - {text}" for text in header[1:]]
        for mode in MODES:
            for direction, patterns, budget in shown_groups(results, level, mode):
                maxima, minima, setups, holds = group_figures(results, level, mode, direction, patterns)
                known_max = [value for value in maxima if value is not None]
                known_min = [value for value in minima if value is not None]
                within = (all(value <= budget.get("max", float("inf")) for value in known_max)
                          and all(value >= budget.get("min", float("-inf")) for value in known_min))
                verdict = ("yes" if within else "no") if known_max or known_min else "no path"
                row = [mode, "``" + " ".join(patterns) + "``", direction,
                       budget_limits(level, mode, direction, patterns, grade), cell(budget.get("max"))]
                row += [cell(value) for value in maxima]
                row += [cell(budget.get("min")), cell(min(known_min) if known_min else None),
                        cell(min([value for value in setups if value is not None], default=None)),
                        cell(min([value for value in holds if value is not None], default=None)),
                        verdict]
                lines.append("   * - " + row[0])
                lines += [f"     - {text}" for text in row[1:]]
        outside = budget_misses(results, level)
        if outside:
            lines += ["", "Flat figures outside their budget:", ""]
            lines += [f"- {text}" for text in outside]
        else:
            lines += ["", "Every flat figure is within its budget."]
    return lines


def write_page(by_grade, args):
    lines = [
        "Port budgets",
        "============",
        "",
        "Each partition is hardened alone against its port budgets: the external",
        "delay of every port, counted from the mean clock arrival at the",
        "partition's own registers. The partition's SDC sets each budget, within",
        "the bounds of its budgets file in ``signoff/``. Beside each budget stands",
        "the flat figure, the external delay that the same port shows when the",
        "whole design is timed flat with every level's netlist linked. A partition",
        "closed alone is then as good as the flat design wherever the flat figure",
        "is within its budget: at most the budget for ``-max`` and at least it",
        "for ``-min``.",
        "",
        "One layout serves both speed grades, so the same netlists and parasitics",
        "are timed once at each grade, with that grade's SDC of every level and",
        "the budgets of its configurations.",
        "",
        "This page is generated by ``make flat-timing`` (``scripts/flat_timing.py``)",
        "and is rewritten by every run, so it is never edited by hand.",
        "",
        "Source of the figures",
        "---------------------",
        "",
    ]
    lines += textwrap.wrap(f"The figures below are from {args.source}.", 74)
    lines += [
        "Setup (``-max``) figures are at the slow corner. Hold (``-min``) figures",
        "are the worse of the slow and fast corners. The SRAM views are typical",
        "only, so a figure on a path through a macro is an estimate.",
        "",
        "For an input, the flat figure is the arrival at the first pin inside the",
        "partition, less the partition's mean clock arrival. For an output, it is",
        "the external delay that would give the partition alone the flat slack of",
        "the worst path through the port. Figures are in ps.",
    ]
    for grade, results in by_grade.items():
        title = f"{GRADES[grade][0]} grade, clk at {results['period']:.0f} ps"
        lines += ["", title, "-" * len(title)]
        lines += grade_tables(results, grade)
    pathlib.Path(args.page).write_text("\n".join(lines) + "\n")


def report(args):
    failures = []
    by_grade = {}
    for grade, work in args.run:
        if grade not in GRADES:
            fault(f"unknown grade {grade}; known are {', '.join(GRADES)}")
        by_grade[grade] = figures(args, grade, work)
        failures += summary(by_grade[grade], args, grade)
        for level in PARTITIONS:
            for miss in budget_misses(by_grade[grade], level):
                failures.append(f"budget at {GRADES[grade][0]}: {miss.replace('``', '')}")
    if args.page:
        write_page(by_grade, args)
        print(f"flat timing: budgets and flat figures of {len(by_grade)} grades written to {args.page}")
    for failure in failures:
        print(f"FAULT flat timing: {failure}")
    if failures:
        sys.exit(1)
    print(f"flat timing: setup and hold met in both modes at {' and '.join(GRADES[grade][0] for grade in by_grade)}, "
          "every flat figure within its budget")


parser = argparse.ArgumentParser(description="Port groups for flat timing, and its summary and budget page")
commands = parser.add_subparsers(dest="command", required=True)
groups = commands.add_parser("groups", help="the partitions' port groups of one mode")
groups.add_argument("--mode", required=True, choices=MODES)
groups.add_argument("--grade", required=True, choices=GRADES)
groups.add_argument("--constraints", default="constraints", help="where the partitions' SDCs are")
groups.add_argument("--out", required=True)
summarize = commands.add_parser("report", help="slacks of every session, and the budget page")
summarize.add_argument("--run", required=True, nargs=2, action="append", metavar=("GRADE", "WORK"),
                       help="a grade and the work folder of its sessions")
summarize.add_argument("--sdc-dir", default="constraints", help="where the top's SDCs were read")
summarize.add_argument("--constraints", default="constraints", help="where the partitions' SDCs are")
summarize.add_argument("--source", required=True, help="what was timed, for the summary and the page")
summarize.add_argument("--page", help="the budget page to write")
arguments = parser.parse_args()
CONSTRAINTS = arguments.constraints
if arguments.command == "groups":
    write_groups(arguments)
else:
    report(arguments)
