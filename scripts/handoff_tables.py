#!/usr/bin/env python3
"""Pin and macro tables of the routed layout, from its final DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

MACRO_CONTENTS = {0: "color", 1: "color", 2: "depth_stencil", 3: "depth_stencil"}
MACRO_NAME = re.compile(r"^u_bank\[(\d+)\]\.u_sram(\d+)\.u_macro$")
EDGES = ("east", "west", "north", "south")

# Offset of a shape point in the frame of a placed pin, by DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def read_def(path, macro_master):
    units = None
    die = None
    macros = []
    pins = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    if pins:
                        break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components" and f" {macro_master} " in text:
                match = re.search(r"^\s*-\s+(\S+)\s+" + re.escape(macro_master)
                                  + r"\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
                if not match:
                    raise Unparsed(f"component: {text.strip()}")
                name = match.group(1).replace("\\", "")
                macros.append((name, int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section == "pins":
                header = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", text, re.S)
                if not header:
                    raise Unparsed(f"pin: {text.strip()}")
                name = header.group(1).replace("\\", "")
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not (direction and layer and place) or place.group(3) not in ORIENT:
                    raise Unparsed(f"pin: {text.strip()}")
                low = ORIENT[place.group(3)](int(layer.group(2)), int(layer.group(3)))
                high = ORIENT[place.group(3)](int(layer.group(4)), int(layer.group(5)))
                x = int(place.group(1)) + (low[0] + high[0]) / 2
                y = int(place.group(2)) + (low[1] + high[1]) / 2
                pins[name] = (direction.group(1).lower(), layer.group(1), x, y)
    if not units or not die or not pins:
        raise Unparsed(f"{path}: units {units}, die {die}, {len(pins)} pins")
    return units, die, macros, pins


def read_plan(path):
    plan = {}
    edge = group = None
    counts = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "edge":
            edge = words[1]
        elif words[0] == "group":
            group = words[1]
        else:
            counts[edge] = counts.get(edge, 0) + 1
            plan[words[0]] = (edge, group, counts[edge])
    return plan


def edge_of(die, x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--macro", required=True, help="master of the macros")
    parser.add_argument("--pins", required=True, type=Path, help="pin table to write")
    parser.add_argument("--macros", required=True, type=Path, help="macro table to write")
    args = parser.parse_args()

    try:
        units, die, macros, pins = read_def(args.def_file, args.macro)
    except Unparsed as error:
        print(f"handoff_tables: unparsed {error}")
        return 2
    plan = read_plan(args.pin_order)

    # Place of each pin along its edge, east and west from the north end,
    # north and south from the west end, as the plan counts them
    rows = []
    for name, (direction, layer, x, y) in pins.items():
        edge = edge_of(die, x, y)
        rows.append([name, direction, edge, layer, x, y])
    order = {}
    for edge in EDGES:
        along = [row for row in rows if row[2] == edge]
        if edge in ("east", "west"):
            along.sort(key=lambda row: (-row[5], row[0]))
        else:
            along.sort(key=lambda row: (row[4], row[0]))
        for place, row in enumerate(along, start=1):
            order[row[0]] = place

    args.pins.parent.mkdir(parents=True, exist_ok=True)
    with args.pins.open("w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["pin", "direction", "edge", "group", "layer", "x_um", "y_um", "order", "planned_order"])
        for name, direction, edge, layer, x, y in sorted(rows, key=lambda row: (row[2], order[row[0]])):
            planned_edge, group, planned = plan.get(name, ("", "", ""))
            table.writerow([name, direction, edge, group, layer, f"{x / units:.3f}", f"{y / units:.3f}",
                            order[name], planned if planned_edge == edge else ""])

    with args.macros.open("w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["instance", "bank", "macro", "contents", "x_um", "y_um", "orientation"])
        for name, x, y, orientation in sorted(macros, key=lambda item: item[0]):
            match = MACRO_NAME.match(name)
            if not match or int(match.group(2)) not in MACRO_CONTENTS:
                print(f"handoff_tables: macro {name} has no bank and number")
                return 2
            bank, number = int(match.group(1)), int(match.group(2))
            table.writerow([name, bank, number, MACRO_CONTENTS[number], f"{x / units:.3f}", f"{y / units:.3f}",
                            orientation])

    print(f"pins: {len(rows)} in {args.pins}, macros: {len(macros)} in {args.macros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
