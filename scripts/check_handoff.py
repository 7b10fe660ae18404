#!/usr/bin/env python3
"""Checks that the hand-off views exist and agree with each other."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Failed(Exception):
    pass


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"missing or empty: {path}")
    return path


def netlist_view(path, design):
    text = require(path).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(design) + r"\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        raise Failed(f"{path}: no module {design}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = {}
    for direction, high, low, name in PORT_DECLARATION.findall(body):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    masters = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return ports, masters, body


def lef_view(path, design):
    text = require(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != design:
        raise Failed(f"{path}: no macro {design}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M) or not size:
        raise Failed(f"{path}: {design} is no block with a size")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin, re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M))
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_view(path, design):
    text = require(path).read_text()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+)\s*;", text, re.M)
    cell = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(design) + r'"?\s*\)\s*\{', text, re.M)
    if not voltage or not cell:
        raise Failed(f"{path}: no nominal voltage or no cell {design}")
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    starts.append((len(text), None))
    for (start, name), (stop, _) in zip(starts, starts[1:]):
        block = text[start:stop]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", block, re.M)
        # The late arcs are the rising and falling edge groups without an sdf_cond
        late = []
        for arc in re.split(r"^\s*timing\s*\(\s*\)\s*\{", block, flags=re.M)[1:]:
            if re.search(r"timing_type\s*:\s*(rising|falling)_edge", arc) and "sdf_cond" not in arc:
                rise = re.search(r"cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([^\",]+)", arc)
                if rise:
                    late.append(float(rise.group(1)))
        pins[name] = (direction.group(1) if direction else None, late)
    return float(voltage.group(1)), pins


def spef_view(path, design):
    ports = set()
    nets = 0
    section = None
    last = ""
    with require(path).open() as stream:
        for line in stream:
            if line.startswith("*DESIGN ") and line.split(None, 1)[1].strip().strip('"') != design:
                raise Failed(f"{path}: design is not {design}")
            if line.startswith("*D_NET"):
                nets += 1
            if line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports":
                fields = line.split()
                if len(fields) == 2 and fields[1] in ("I", "O", "B"):
                    ports.add(fields[0])
                elif line.strip():
                    section = None
            if line.strip():
                last = line.strip()
    if nets == 0 or last != "*END":
        raise Failed(f"{path}: {nets} nets, last line '{last}'")
    return ports, nets


def gds_view(path, design):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(require(path)))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Failed(f"{path}: top cells {tops}")
    box = layout.top_cells()[0].dbbox()
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", required=True, help="corners from slowest to fastest")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--supply-layer", action="append", required=True, help="layer of every supply pin")
    args = parser.parse_args()

    stem = args.dir / args.design
    failures = []

    def judge(name, function):
        try:
            result = function()
        except Failed as error:
            failures.append(name)
            print(f"FAIL {name}: {error}")
            return None
        return result

    def netlist():
        ports, masters, body = netlist_view(stem.with_suffix(".v"), args.design)
        physical = sorted({master for master in masters if PHYSICAL_ONLY.match(master)})
        if physical:
            raise Failed(f"physical-only cells in the netlist: {', '.join(physical)}")
        scan = [port for port in ports if port.startswith(("scan_in[", "scan_out["))]
        unconnected = [port for port in scan if not re.search(r"\(\s*" + re.escape(port) + r"\s*\)", body)]
        if not scan or unconnected:
            raise Failed(f"{len(scan)} scan ports, unconnected: {' '.join(unconnected[:5])}")
        flops = sum(1 for master in masters if master.startswith("SDFH"))
        print(f"PASS netlist: {len(ports)} ports, {len(masters)} cells, {flops} scan flops, {len(scan)} scan ports")
        return ports

    def lef(ports):
        size, pins = lef_view(stem.with_suffix(".lef"), args.design)
        signal = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
        if signal != set(ports):
            missing = sorted(set(ports) - signal)[:5]
            extra = sorted(signal - set(ports))[:5]
            raise Failed(f"{len(signal)} signal pins against {len(ports)} ports (missing {missing}, extra {extra})")
        for use in ("POWER", "GROUND"):
            supplies = [name for name, (kind, _) in pins.items() if kind == use]
            if len(supplies) != 1 or pins[supplies[0]][1] != set(args.supply_layer):
                raise Failed(f"{use} pins {supplies}, each must lie on {' and '.join(args.supply_layer)}")
        print(f"PASS lef: {size[0]} x {size[1]} um, {len(signal)} signal pins and one supply pin each on "
              f"{' and '.join(args.supply_layer)}")
        return size

    def liberty(corner, ports):
        voltage, pins = liberty_view(args.dir / f"{args.design}_{corner}.lib", args.design)
        if set(pins) != set(ports):
            raise Failed(f"{corner}: {len(pins)} pins against {len(ports)} ports")
        outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
        untimed = [name for name in outputs if not pins[name][1]]
        if untimed:
            raise Failed(f"{corner}: {len(untimed)} outputs without a clock arc, such as {untimed[0]}")
        worst = max(max(pins[name][1]) for name in outputs)
        print(f"PASS liberty {corner}: {len(pins)} pins, {voltage} V, clock to output at most {worst:.1f} ps")
        return voltage, worst

    def spef(corner, ports):
        named, nets = spef_view(args.dir / f"{args.design}_{corner}.spef", args.design)
        if named != set(ports):
            raise Failed(f"{corner}: {len(named)} ports against {len(ports)}")
        print(f"PASS spef {corner}: {nets} nets, {len(named)} ports")

    def sdc(mode):
        text = require(args.dir / f"{args.design}_{mode}.sdc").read_text()
        clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", text, re.M)
        if not clocks:
            raise Failed(f"{mode}: no clock")
        print(f"PASS sdc {mode}: clocks {' '.join(clocks)}")

    def gds(size):
        box = gds_view(stem.with_suffix(".gds"), args.design)
        if size and (abs(box[0]) > 1e-3 or abs(box[1]) > 1e-3
                     or abs(box[2] - size[0]) > 1e-3 or abs(box[3] - size[1]) > 1e-3):
            raise Failed(f"outline {box} against the LEF's {size[0]} x {size[1]}")
        print(f"PASS gds: one top cell, outline {box[2]} x {box[3]} um")

    ports = judge("netlist", netlist)
    if ports is None:
        print("the other views are not compared without the netlist's ports")
        return 1
    size = judge("lef", lambda: lef(ports))
    judge("gds", lambda: gds(size))
    corners = {}
    for corner in args.corner:
        corners[corner] = judge(f"liberty {corner}", lambda: liberty(corner, ports))
        judge(f"spef {corner}", lambda: spef(corner, ports))
    for mode in args.mode:
        judge(f"sdc {mode}", lambda: sdc(mode))

    # Each faster corner must give a shorter clock to output; one view written
    # with another corner loaded would not
    for slower, faster in zip(args.corner, args.corner[1:]):
        if corners.get(slower) and corners.get(faster):
            if corners[faster][1] >= corners[slower][1] or corners[faster][0] == corners[slower][0]:
                failures.append(f"corners {slower} {faster}")
                print(f"FAIL corners: {faster} ({corners[faster][0]} V, {corners[faster][1]:.1f} ps) "
                      f"is not faster than {slower} ({corners[slower][0]} V, {corners[slower][1]:.1f} ps)")

    print(f"{len(failures)} failed" if failures else "all views pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
