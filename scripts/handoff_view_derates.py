#!/usr/bin/env python3
"""Puts the block's derates into the delay and clock tree arcs of a timing view."""

import argparse
import re
import sys
from pathlib import Path

GLOBAL_DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$", re.M)
DELAY_TABLE = re.compile(r"((?:cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;", re.M)

# Delay arcs whose early copy carries an sdf_cond, and arcs that are early or late by name
EDGE_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CLOCK_TREE_ARCS = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


def derates(sdc_text):
    found = {}
    for when, kind, value in GLOBAL_DERATE.findall(sdc_text):
        found[(when, kind)] = float(value)
    result = {}
    for when in ("early", "late"):
        cell = found.get((when, "cell_delay"))
        net = found.get((when, "net_delay"))
        # One factor serves a whole arc only where cells and wires are derated alike
        if cell is None or net is None or cell != net:
            raise ValueError(f"{when} derates of cells ({cell}) and nets ({net}) are not one global value")
        result[when] = cell
    return result


def scale_values(text, factor):
    def number(match):
        return f"{float(match.group(0)) * factor:.2f}"
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", number, text)


def derate_group(group, factors, counts):
    kind = TIMING_TYPE.search(group)
    if not kind:
        return group
    kind = kind.group(1)
    if kind in EDGE_ARCS:
        when = "early" if re.search(r"^\s*sdf_cond\s*:", group, re.M) else "late"
    elif kind in CLOCK_TREE_ARCS:
        when = CLOCK_TREE_ARCS[kind]
    else:
        return group
    counts[when] += 1
    return DELAY_TABLE.sub(lambda m: m.group(1) + scale_values(m.group(2), factors[when]) + m.group(3), group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path, help="constraints the view was written from")
    parser.add_argument("view", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    try:
        factors = derates(args.sdc.read_text())
    except ValueError as error:
        print(f"{args.sdc}: {error}", file=sys.stderr)
        return 1
    text = args.view.read_text()
    if "carry the block's derates" in text:
        print(f"{args.view}: already derated", file=sys.stderr)
        return 1

    # Timing groups are cut at each 'timing() {' and closed by brace depth
    counts = {"early": 0, "late": 0}
    pieces = []
    position = 0
    for start in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", text, re.M):
        if start.start() < position:
            continue
        depth = 0
        index = start.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pieces.append(text[position:start.start()])
        pieces.append(derate_group(text[start.start():index + 1], factors, counts))
        position = index + 1
    pieces.append(text[position:])
    result = "".join(pieces)

    if not counts["early"] or not counts["late"]:
        print(f"{args.view}: no early or no late delay arcs ({counts})", file=sys.stderr)
        return 1
    note = (f"  /* Delay and clock tree arcs carry the block's derates, early {factors['early']} and "
            f"late {factors['late']}, like its checks. */\n")
    result = re.sub(r"^(library\s*\([^)]*\)\s*\{\n)", lambda m: m.group(1) + note, result, count=1, flags=re.M)
    args.output.write_text(result)
    print(f"{args.output}: {counts['late']} late and {counts['early']} early arcs derated "
          f"by {factors['late']} and {factors['early']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
