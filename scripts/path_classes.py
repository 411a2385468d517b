#!/usr/bin/env python3
"""Sort the endpoints that scripts/endpoint_slack.tcl wrote into path classes.

Usage: path_classes.py FILE.tsv [--limit PS]

Prints, for each class, the number of endpoints at or under the limit
(default 0 ps), the number failing, the worst slack and the worst path's
startpoint and endpoint. A line that fits no class is a fault, so that a
new kind of path is never dropped unseen.
"""
import argparse
import re
import sys

# (class, startpoint pattern, endpoint pattern), first match wins.
CLASSES = [
    ("scan links", r".", r"/SI$"),
    ("table writes inside a level",
     r"^u_(search\d|encoder)/(command_|stage_write|stage_clear|clear_count|u_(pair|node|leaf)\.(part\d|clear_))", r"."),
    ("search SRAM read into the next stage",
     r"^u_search\d/u_(pair|node|leaf)\.u_sram\d\.u_macro/", r"^u_search\d/"),
    ("search key and tree compares",
     r"^u_search\d/u_(pair|node|leaf)\.", r"^u_search\d/u_(pair|node|leaf)\."),
    ("search cover merge into the match register",
     r"^u_search\d/", r"^u_search\d/match_"),
    ("encoder SRAM read into the trie walk",
     r"^u_encoder/u_(dst|src)_trie\.u_level\d\.u_macro/", r"^u_encoder/"),
    ("encoder port and protocol labels",
     r"^u_encoder/(u_(dport|sport|proto)\.|(dst|src)_port|protocol|stage_)",
     r"^u_encoder/(u_(dport|sport|proto)\.|u_(dst|src)_trie\.u_level1)"),
    ("label hop into each search pipeline",
     r"^u_encoder/label_", r"^(u_search\d/|u_top_tree)"),
    ("match hop into the resolver",
     r"^u_search\d/match_", r"^u_resolver"),
    ("resolver merge", r"^u_resolver", r"^u_resolver"),
    ("top tree", r"^u_top_tree", r"^u_(top_tree|resolver)"),
    ("fabric side (AHB-Lite and hclk)", r"^(ahb_|hresetn|u_ahb_regs)", r"."),
    ("key port", r"^key_", r"."),
    ("result port", r".", r"^result_"),
    ("table-write bus", r"^u_write_path", r"."),
    ("reset pipeline", r"^u_reset_pipe", r"."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file")
    parser.add_argument("--limit", type=float, default=0.0)
    args = parser.parse_args()
    header = None
    rows = {}
    with open(args.file) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"FAULT path classes: line {number} has {len(fields)} fields")
            slack = float(fields[0])
            start, end = fields[1], fields[2]
            name = classify(start, end)
            if name is None:
                sys.exit(f"FAULT path classes: line {number} fits no class: {start} -> {end}")
            if slack > args.limit:
                continue
            rows.setdefault(name, []).append((slack, start, end))
    if header is None:
        sys.exit("FAULT path classes: no header line")
    print(header)
    print(f"{'class':46} {'<=limit':>7} {'failing':>7} {'worst':>7}  worst path")
    for name, _, _ in CLASSES:
        paths = sorted(rows.get(name, []))
        if not paths:
            print(f"{name:46} {0:7d} {0:7d} {'-':>7}")
            continue
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        slack, start, end = paths[0]
        print(f"{name:46} {len(paths):7d} {failing:7d} {slack:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
