#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="The static IR drop of each level at one grade, from its sign-off report, "
                                 "against its share of the limit, and the drops of the levels added")
parser.add_argument("--grade", required=True, help="the grade, for the messages")
parser.add_argument("--level", required=True, nargs=4, action="append", metavar=("NAME", "LIMITS", "LAYOUT", "REPORT"),
                    help="a level's configuration name, its limits file whose ir_drop_pct is its share, "
                    "the DEF that the report must have judged, and the report")
parser.add_argument("--top", help="the configuration of the top, whose drop adds to each partition's")
parser.add_argument("--total", type=float, help="the whole limit in percent, for a partition and the top together")
args = parser.parse_args()
faults = 0


def fault(name, message):
    global faults
    faults += 1
    print(f"FAULT ir {name}: {message}")


# DROP OF ONE LEVEL
# The share from the limits file, and the drop of each rail from the ir
# items of the report, or its worst rail where it names none.
def level_drop(name, limits, layout, report_path):
    try:
        with open(limits, "rb") as text:
            share = tomllib.load(text)["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        return fault(name, f"no ir_drop_pct under [limits] in {limits} ({error})")
    try:
        with open(report_path) as text:
            report = json.load(text)
    except OSError as error:
        return fault(name, f"no sign-off report ({error.strerror}: {report_path})")
    except json.JSONDecodeError as error:
        return fault(name, f"the report {report_path} cannot be read ({error})")
    try:
        with open(layout, "rb") as text:
            digest = hashlib.sha256(text.read()).hexdigest()
    except OSError as error:
        return fault(name, f"no layout ({error.strerror}: {layout})")

    # The report must be of this layout, not of an earlier one
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        return fault(name, f"the report does not list {layout} among its inputs")
    if judged != digest:
        return fault(name, f"the report judged another version of {layout}")

    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        return fault(name, "the report has no figure ir_drop_pct (was the ir check run?)")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if found and value:
            rails[found.group(1)] = float(value.group(1))
    rails = rails or {"worst rail": worst}
    text = ", ".join(f"{rail} {drop:.2f}%" for rail, drop in rails.items())
    if worst > share:
        fault(name, f"{worst:.2f}% of the supply, over the level's share of {share:g}% ({text})")
    else:
        print(f"ok    ir {name}: {worst:.2f}% of the supply, the level's share is {share:g}% ({text})")
    return share, rails


drops = {name: level_drop(name, limits, layout, report) for name, limits, layout, report in args.level}

# SHARES AND DROPS ADDED
# The drops of the top and of a partition add up on every rail, so the
# shares must fit the whole limit, and so must the measured drops.
if args.top and args.total is not None and args.top in drops and len(drops) > 1:
    partitions = [name for name in drops if name != args.top]
    if drops[args.top] and all(drops[name] for name in partitions):
        top_share, top_rails = drops[args.top]
        share = top_share + max(drops[name][0] for name in partitions)
        if share > args.total:
            fault(f"grade {args.grade}", f"the shares add to {share:g}%, over the limit of {args.total:g}%")
        for rail, top_drop in top_rails.items():
            below = {name: drops[name][1].get(rail, max(drops[name][1].values())) for name in partitions}
            partition = max(below, key=below.get)
            total = top_drop + below[partition]
            text = (f"{rail} {below[partition]:.2f}% in {partition} and {top_drop:.2f}% at the top, "
                    f"{total:.2f}% of the limit of {args.total:g}%")
            if total > args.total:
                fault(f"grade {args.grade}", text)
            else:
                print(f"ok    ir grade {args.grade}: {text}")
    else:
        fault(f"grade {args.grade}", "the drops cannot be added, since a level has no figure")

sys.exit(1 if faults else 0)
