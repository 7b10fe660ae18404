#!/usr/bin/env python3
"""Holds a floorplan or placed DEF of pixel_packer and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import ORIENT, read_def, read_lef_masters, read_make_settings, scan_twin  # noqa: E402

MACRO = "fakeregfile_128x64"
EDGE_TOLERANCE = 0.5

# Pin sides by prefix
SIDES = [
    ("rd_", "east"), ("wb_", "east"), ("tls_", "north"), ("quad_", "west"), ("ring_", "west"),
    ("scan_", "west"), ("core_clk", "west"), ("ring_clk", "west"), ("core_rst_n", "west"),
    ("ring_rst_n", "west"),
]
PIN_LAYERS = {"east": {"M4", "M6"}, "west": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<24} {detail}")
        if not passed:
            self.failures += 1

    def figure(self, item, detail):
        print(f"      {item:<24} {detail}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def bank_and_macro(name):
    bank = re.search(r"u_bank\D{0,3}(\d+)", name)
    sram = re.search(r"u_sram(\d+)", name)
    if not bank or not sram:
        return None
    return int(bank.group(1)), int(sram.group(1))


def placed_box(component, master):
    orient = ORIENT.get(component.orient, component.orient)
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        return (component.x, component.y, component.x + master.height, component.y + master.width)
    return (component.x, component.y, component.x + master.width, component.y + master.height)


def check_outline(design, report):
    lx, ly, ux, uy = design.die
    width = ux - lx
    height = uy - ly
    ratio = height / width
    report.result(abs(ratio - 2.0) <= 0.02 and height > width, "outline",
                  f"die {width:.3f} x {height:.3f} um, height {ratio:.3f} x width (2:1, east and west long)")


def check_frozen_outline(design, settings, limits, report):
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
    except (KeyError, ValueError):
        report.result(False, "frozen outline", "the layout settings give no DIE_AREA and CORE_AREA in um")
        return
    bounds = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(die) != 4 or len(core) != 4 or not bounds:
        report.result(False, "frozen outline", "DIE_AREA, CORE_AREA or the die_area_um2 goal is malformed or missing")
        return
    placed_core = core_box(design)
    die_equal = all(abs(placed - frozen) <= 0.001 for placed, frozen in zip(design.die, die))
    core_equal = placed_core is not None and all(abs(placed - frozen) <= 0.001
                                                 for placed, frozen in zip(placed_core, core))
    area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    detail = (f"die ({' '.join(f'{value:.3f}' for value in design.die)}), frozen ({' '.join(f'{v:.3f}' for v in die)}); "
              f"rows span ({' '.join(f'{value:.3f}' for value in placed_core) if placed_core else 'none'}), "
              f"frozen core ({' '.join(f'{v:.3f}' for v in core)}); area {area:.2f} um2, limit {bounds[0]}")
    report.result(die_equal and core_equal and area <= bounds[0], "frozen outline", detail)


def core_box(design):
    if not design.rows:
        return None
    height = 0.27
    return (min(row["x"] for row in design.rows), min(row["y"] for row in design.rows),
            max(row["x"] + row["width"] for row in design.rows),
            max(row["y"] for row in design.rows) + height)


def check_utilization(design, masters, stage, target, tolerance, report):
    core = core_box(design)
    if core is None:
        report.result(False, "utilization", "the DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    scan_growth = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            report.result(False, "utilization", f"{component.master} is in no LEF")
            return
        if master.kind.startswith("BLOCK"):
            macros += master.area
            continue
        cells += master.area
        twin = scan_twin(master.name)
        if twin and twin in masters:
            scan_growth += masters[twin].area - master.area
    utilization = 100.0 * (cells + scan_growth + macros) / core_area
    detail = (f"{utilization:.1f}% of the {core_area:.0f} um2 core (cells {cells:.0f}, "
              f"macros {macros:.0f}, scan growth still to come {scan_growth:.0f} um2)")
    if stage == "floorplan":
        report.result(abs(utilization - target) <= tolerance, "utilization", f"{detail}, target {target:g}%")
    else:
        report.figure("utilization", detail)


def shelves(design, masters, report):
    macros = [component for component in design.components.values() if component.master == MACRO]
    report.result(len(macros) == 32, "macro count", f"{len(macros)} {MACRO}, 32 expected")
    middle = (design.die[1] + design.die[3]) / 2
    result = {"north": [], "south": []}
    for component in macros:
        box = placed_box(component, masters[MACRO])
        side = "north" if (box[1] + box[3]) / 2 > middle else "south"
        result[side].append((component, box))
    return result


def check_macros(design, masters, shelf_macros, report):
    lx, ly, ux, uy = design.die
    master = masters[MACRO]
    m4_tracks = [track for track in design.tracks if track["axis"] == "Y" and "M4" in track["layers"]]
    pin_offsets = sorted({(pin["rect"][1] + pin["rect"][3]) / 2 for pin in master.pins.values()
                          if pin.get("use") == "SIGNAL" and pin.get("layer") == "M4" and "rect" in pin})
    problems = []
    for side, color in (("north", {0, 1}), ("south", {2, 3})):
        entries = shelf_macros[side]
        for component, box in entries:
            names = bank_and_macro(component.name)
            if names is None:
                problems.append(f"cannot tell bank and macro of {component.name}")
                continue
            if names[1] not in color:
                problems.append(f"{component.name} (macro {names[1]}) on the {side} shelf")
            if box[0] < lx or box[1] < ly or box[2] > ux or box[3] > uy:
                problems.append(f"{component.name} outside the die")
            if m4_tracks and pin_offsets and ORIENT.get(component.orient) in ("R0", "MY"):
                track = m4_tracks[0]
                for offset in (pin_offsets[0], pin_offsets[-1]):
                    position = (box[1] + offset - track["start"]) / track["step"]
                    if abs(position - round(position)) > 1e-3:
                        problems.append(f"{component.name} pins off the M4 tracks")
                        break
        rows = {}
        for component, box in entries:
            rows.setdefault(round(box[1], 3), []).append((component, box))
        if len(rows) != 2 or any(len(row) != 8 for row in rows.values()):
            problems.append(f"{side} shelf is not two rows of eight")
            continue
        columns = []
        for row_y, row in sorted(rows.items()):
            row.sort(key=lambda entry: entry[1][0])
            columns.append([bank_and_macro(component.name) for component, _ in row])
            for index, (component, box) in enumerate(row):
                orient = ORIENT.get(component.orient, component.orient)
                wanted = "MY" if index % 2 == 0 else "R0"
                if orient != wanted:
                    problems.append(f"{component.name} is {orient}, {wanted} expected at place {index} of its row")
                if index + 1 < len(row):
                    gap = row[index + 1][1][0] - box[2]
                    if index % 2 == 0 and not 6.0 <= gap <= 10.0:
                        problems.append(f"channel of {gap:.2f} um after {component.name}, about 8 expected")
                    if index % 2 == 1 and not -1e-6 <= gap <= 0.5:
                        problems.append(f"pairs {gap:.2f} um apart after {component.name}, back to back expected")
            west = row[0][1][0] - lx
            if not 8.0 <= west <= 14.0:
                problems.append(f"{side} shelf starts {west:.2f} um from the west edge, about 10 expected")
        if columns and all(None not in column for column in columns):
            for first, second in zip(columns[0], columns[1]):
                if first[0] != second[0]:
                    problems.append(f"{side} shelf column holds banks {first[0]} and {second[0]}")
    report.result(not problems, "macro shelves",
                  "; ".join(problems[:6]) if problems else "color north, depth south, MY/R0 pairs around channels")


def check_keepouts(design, masters, shelf_macros, halo_x, halo_y, report):
    boxes = [box for entries in shelf_macros.values() for _, box in entries]
    inflated = [(box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
                for box in boxes]
    intruders = []
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") or not component.status:
            continue
        box = placed_box(component, master)
        for area in inflated:
            if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                intruders.append(component.name)
                break
    rows_inside = 0
    for row in design.rows:
        box = (row["x"], row["y"], row["x"] + row["width"], row["y"] + 0.27)
        if any(box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1] for area in inflated):
            rows_inside += 1
    report.result(not intruders and rows_inside == 0, "macro keep-outs",
                  f"{len(intruders)} cells and {rows_inside} rows within {halo_x:g} x {halo_y:g} um of a macro"
                  + (f", such as {intruders[0]}" if intruders else ""))


def pin_side(design, pin):
    lx, ly, ux, uy = design.die
    if abs(pin.x - ux) <= EDGE_TOLERANCE:
        return "east"
    if abs(pin.x - lx) <= EDGE_TOLERANCE:
        return "west"
    if abs(pin.y - uy) <= EDGE_TOLERANCE:
        return "north"
    if abs(pin.y - ly) <= EDGE_TOLERANCE:
        return "south"
    return "inside"


def check_pins(design, shelf_macros, report):
    lx, ly, ux, uy = design.die
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    wrong = []
    unplaced = [pin.name for pin in signal_pins if not pin.placed]
    for pin in signal_pins:
        if not pin.placed:
            continue
        wanted = next((side for prefix, side in SIDES if pin.name.startswith(prefix)), None)
        side = pin_side(design, pin)
        if wanted is None:
            wrong.append(f"{pin.name} has no side")
        elif side != wanted:
            wrong.append(f"{pin.name} on the {side} edge, {wanted} expected")
        elif not set(pin.layers) <= PIN_LAYERS[side]:
            wrong.append(f"{pin.name} on {','.join(pin.layers)}")
    report.result(not wrong and not unplaced and signal_pins, "pin sides",
                  f"{len(signal_pins)} pins, {len(unplaced)} unplaced"
                  + (f", {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ""))

    clock = design.pins.get("core_clk")
    south_end = ly + 0.05 * (uy - ly)
    report.result(clock is not None and clock.placed and pin_side(design, clock) == "west" and clock.y <= south_end,
                  "core clock entry",
                  f"core_clk at y {clock.y:.2f} um, south end is below {south_end:.2f}" if clock else "no core_clk")

    east_zone = max((box[2] for entries in shelf_macros.values() for _, box in entries), default=lx)
    tile = [pin for pin in signal_pins if pin.name.startswith("tls_") and pin.placed]
    report.result(bool(tile) and all(pin.x >= east_zone for pin in tile), "tile port pins",
                  f"tls_* from x {min((pin.x for pin in tile), default=0):.2f} um, east zone from {east_zone:.2f}")

    # Color bytes north of the sideband, depth bytes south of it
    slots = sum(1 for name in design.pins if name.startswith("rd_slot_valid["))
    color, depth, sideband = [], [], []
    for pin in signal_pins:
        match = re.fullmatch(r"(rd_data|wb_data|wb_mask)\[(\d+)\]", pin.name)
        if match and slots:
            index = int(match.group(2))
            per_slot = 32 if match.group(1) == "wb_mask" else 256
            (color if index % per_slot < per_slot // 2 else depth).append(pin.y)
        elif pin.name.startswith(("rd_", "wb_")):
            sideband.append(pin.y)
    ordered = bool(color and depth and sideband) and min(color) > max(sideband) and max(depth) < min(sideband)
    report.result(ordered, "east pin order",
                  f"color {min(color, default=0):.1f}-{max(color, default=0):.1f}, "
                  f"sideband {min(sideband, default=0):.1f}-{max(sideband, default=0):.1f}, "
                  f"depth {min(depth, default=0):.1f}-{max(depth, default=0):.1f} um")


def check_layers(design, settings, limits, shelf_macros, report):
    top_signal = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer")
    try:
        low = layer_number(settings.get("MIN_ROUTING_LAYER"))
        high = layer_number(settings.get("MAX_ROUTING_LAYER"))
        limit = layer_number(top_signal)
        supply_limit = layer_number(top_supply)
    except ValueError as error:
        report.result(False, "routing layers", f"cannot read the layer settings: {error}")
        return
    report.result(low >= 1 and high == limit, "routing layers",
                  f"signals on M{low} to M{high}, the specification's top signal layer is {top_signal}")

    supply_layers = set()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            supply_layers.update(pin.layers)
    above = [layer for layer in supply_layers if layer_number(layer) <= limit or layer_number(layer) > supply_limit]
    report.result(bool(supply_layers) and not above and top_supply in supply_layers, "supply pins",
                  f"VDD and VSS pins on {', '.join(sorted(supply_layers)) or 'no layer'}, "
                  f"above {top_signal} up to {top_supply} expected")

    too_high = [wire for wire in design.special_wires if layer_number(wire["layer"]) > supply_limit]
    report.result(not too_high, "supply wires", f"{len(too_high)} supply wires above {top_supply}")

    # The lane between a shelf's rows may carry the core grid's M6 pair; over
    # the macros M6 is left to signals.
    areas = [box for entries in shelf_macros.values() for _, box in entries]
    straps = [wire for wire in design.special_wires
              if wire["layer"] == "M6" and wire["box"][2] - wire["box"][0] > 2.0
              and any(wire["box"][0] < area[2] and wire["box"][2] > area[0]
                      and wire["box"][1] < area[3] and wire["box"][3] > area[1] for area in areas)]
    report.result(not straps, "no M6 over macros",
                  f"{len(straps)} M6 straps over the shelves' macros"
                  + (f", such as {straps[0]['net']} at y {straps[0]['box'][1]:.2f}" if straps else ""))


def check_scan(design, masters, stage, chains_wanted, longest_allowed, report):
    plain = [component.name for component in design.components.values() if scan_twin(component.master)]
    scan = [component for component in design.components.values() if component.master.startswith("SDF")]
    report.result(not plain and scan, "scan flops",
                  f"{len(scan)} scan flops, {len(plain)} plain flops"
                  + (f", such as {plain[0]}" if plain else ""))
    if stage != "place":
        return

    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def output_pins(component):
        master = masters[design.components[component].master]
        return [name for name, pin in master.pins.items()
                if pin.get("direction") == "OUTPUT" and pin.get("use", "SIGNAL") == "SIGNAL"]

    def single_input(component):
        master = masters[design.components[component].master]
        inputs = [name for name, pin in master.pins.items()
                  if pin.get("direction") == "INPUT" and pin.get("use", "SIGNAL") == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    # Each flop's output reaches the next flop's scan input, or the scan
    # output, through the buffers and inverters that repair put in between.
    # A chain can pass a register with a wide fan-out, such as the core
    # reset, whose buffer tree is more than eight cells deep.
    def successors(net, end):
        found = []
        seen = set()
        frontier = [net]
        for _ in range(24):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN":
                        if pin == end:
                            found.append(("PIN", end))
                        continue
                    if component not in design.components:
                        continue
                    if pin == "SI" and design.components[component].master.startswith("SDF"):
                        found.append((component, pin))
                    elif single_input(component) == pin:
                        outputs = output_pins(component)
                        if outputs and (component, outputs[0]) in net_of:
                            following.append(net_of[(component, outputs[0])])
            frontier = following
        return found

    lengths = []
    broken = []
    for chain in range(chains_wanted):
        end = f"scan_out[{chain}]"
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        complete = False
        while net is not None and length <= 4 * longest_allowed:
            found = successors(net, end)
            if found == [("PIN", end)]:
                complete = True
                break
            if len(found) != 1:
                break
            flop = found[0][0]
            length += 1
            outputs = output_pins(flop)
            net = net_of.get((flop, outputs[0])) if outputs else None
        if complete:
            lengths.append(length)
        else:
            broken.append(chain)
    longest = max(lengths, default=0)
    report.result(not broken and len(lengths) == chains_wanted and longest <= longest_allowed, "scan chains",
                  f"{len(lengths)} of {chains_wanted} chains from scan_in to scan_out, longest {longest} "
                  f"(at most {longest_allowed}), {sum(lengths)} flops"
                  + (f", chains {broken[:5]} broken" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["floorplan", "place"], required=True)
    parser.add_argument("--config", required=True, help="the flow's make settings")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=56.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--chains", type=int, default=33)
    parser.add_argument("--chain-length", type=int, default=650)
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.limits] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL  inputs                   {path} is missing")
            return 1

    masters = read_lef_masters(args.lef)
    settings = read_make_settings(args.config)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    design = read_def(args.def_file)
    if MACRO not in masters:
        print(f"FAIL  inputs                   no LEF gives {MACRO}")
        return 1
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if unknown:
        print(f"FAIL  inputs                   {len(unknown)} masters are in no LEF, such as {unknown[0]}")
        return 1

    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        print(f"FAIL  inputs                   {args.config} sets no MACRO_ROWS_HALO_X and _Y")
        return 1

    print(f"{args.def_file}, {args.stage}")
    report = Report()
    check_outline(design, report)
    check_frozen_outline(design, settings, limits, report)
    check_utilization(design, masters, args.stage, args.utilization, args.tolerance, report)
    shelf_macros = shelves(design, masters, report)
    check_macros(design, masters, shelf_macros, report)
    check_keepouts(design, masters, shelf_macros, halo_x, halo_y, report)
    check_pins(design, shelf_macros, report)
    check_layers(design, settings, limits, shelf_macros, report)
    check_scan(design, masters, args.stage, args.chains, args.chain_length, report)
    if report.failures:
        print(f"{report.failures} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
