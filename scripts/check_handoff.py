#!/usr/bin/env python3
"""Checks that the hand-off views exist and agree with each other."""

import argparse
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}

# Commands of the SDC standard, and the object queries that may stand in
# brackets. Tcl's own commands are left out: a hand-off SDC is plain.
SDC_COMMANDS = set("""
create_clock create_generated_clock create_voltage_area current_design current_instance group_path
set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
set_wire_load_model set_wire_load_selection_group
""".split())
SDC_QUERIES = set("""
all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs
get_nets get_pins get_ports
""".split())
MACROS = 32
PIN_COLUMNS = ["pin", "direction", "edge", "group", "layer", "x_um", "y_um", "order", "planned_order"]
MACRO_COLUMNS = ["instance", "bank", "macro", "contents", "x_um", "y_um", "orientation"]
MACRO_CONTENTS = {0: "color", 1: "color", 2: "depth_stencil", 3: "depth_stencil"}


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


def macro_instances(path, master):
    names = re.findall(r"^\s*" + re.escape(master) + r"\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", require(path).read_text(), re.M)
    return [name.lstrip("\\") for name in names]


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


def tcl_commands(text, line=1):
    """(line, words) of each command of a Tcl script, with words as written."""
    commands = []
    words = []
    word = ""
    braces = brackets = 0
    quoted = False
    start = None
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            if text[index + 1] == "\n":
                line += 1
                char = " "
                index += 1
            else:
                word += text[index:index + 2]
                index += 2
                continue
        if char == "\n":
            line += 1
        if not words and not word and braces == brackets == 0 and not quoted:
            if char == "#":
                end = text.find("\n", index)
                index = len(text) if end < 0 else end
                continue
            if char in " \t\n;":
                index += 1
                continue
            start = line
        if braces:
            braces += (char == "{") - (char == "}")
            word += char
        elif brackets:
            brackets += (char == "[") - (char == "]")
            word += char
        elif char == "{" and not quoted:
            braces = 1
            word += char
        elif char == "[":
            brackets = 1
            word += char
        elif char == '"':
            quoted = not quoted
            word += char
        elif not quoted and char in " \t\n;":
            if word:
                words.append(word)
                word = ""
            if char in "\n;":
                commands.append((start, words))
                words = []
        else:
            word += char
        index += 1
    if braces or brackets or quoted:
        raise Failed(f"line {start}: unbalanced braces, brackets or quotes")
    if word:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def substitutions(word):
    """Bracketed commands and variables of a word, outside braces."""
    found = []
    depth = 0
    start = None
    braces = 0
    for index, char in enumerate(word):
        if char == "{" and depth == 0:
            braces += 1
        elif char == "}" and depth == 0:
            braces -= 1
        elif braces == 0 and char == "$" and depth == 0:
            found.append(("variable", word[index:index + 20]))
        elif braces == 0 and char == "[":
            depth += 1
            if depth == 1:
                start = index + 1
        elif braces == 0 and char == "]" and depth:
            depth -= 1
            if depth == 0:
                found.append(("command", word[start:index]))
    return found


def plain_sdc(text):
    """Number of commands; fails on any that is not standard SDC."""
    commands = tcl_commands(text)
    for line, words in commands:
        if words[0] not in SDC_COMMANDS:
            raise Failed(f"line {line}: '{words[0]}' is no standard SDC command")
        for word in words[1:]:
            if word.startswith("{*}"):
                raise Failed(f"line {line}: argument expansion {word[:20]}")
            for kind, inner in substitutions(word):
                if kind == "variable":
                    raise Failed(f"line {line}: variable {inner}")
                for _, query in tcl_commands(inner, line):
                    if query[0] not in SDC_QUERIES:
                        raise Failed(f"line {line}: '{query[0]}' in brackets is no SDC object query")
    return len(commands)


def sta_read(sdc, netlist, design, libraries):
    """Reads the SDC alone in sta on the netlist; fails on any warning or error it gives."""
    script = "\n".join([f"read_liberty {library}" for library in libraries] + [
        f"read_verilog {netlist}",
        f"link_design {design}",
        'puts "SDC READ BEGIN"',
        f"if {{[catch {{read_sdc {sdc}}} message]}} {{ puts \"Error: $message\" }}",
        'puts "SDC READ END [llength [all_clocks]] clocks"',
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write(script + "\n")
        stream.flush()
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", stream.name],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failed(f"sta did not run: {error}")
    output = result.stdout + result.stderr
    match = re.search(r"^SDC READ BEGIN\n(.*?)^SDC READ END (\d+) clocks$", output, re.M | re.S)
    if result.returncode != 0 or not match:
        raise Failed(f"sta ended with {result.returncode} before the SDC was read: {output.strip()[-300:]}")
    complaints = [line for line in match.group(1).splitlines() if re.search(r"\b(Warning|Error)\b", line)]
    if complaints:
        raise Failed(f"sta: {len(complaints)} warnings or errors, first: {complaints[0]}")
    return int(match.group(2))


def read_table(path, columns):
    with require(path).open(newline="") as stream:
        table = csv.DictReader(stream)
        if table.fieldnames != columns:
            raise Failed(f"{path}: columns {table.fieldnames}, not {columns}")
        return list(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", required=True, help="corners from slowest to fastest")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--supply-layer", action="append", required=True, help="layer of every supply pin")
    parser.add_argument("--macro", required=True, help="master of the macros in the macro table")
    parser.add_argument("--liberty", action="append", nargs=2, metavar=("CORNER", "FILE"), default=[],
                        help="library of a corner, for reading each SDC in sta")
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

    libraries = {}
    for corner, path in args.liberty:
        libraries.setdefault(corner, []).append(path)

    def sdc(mode, corner):
        path = args.dir / f"{args.design}_{mode}_{corner}.sdc"
        text = require(path).read_text()
        count = plain_sdc(text)
        clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", text, re.M)
        if not clocks:
            raise Failed(f"{mode} {corner}: no clock")
        if corner not in libraries:
            raise Failed(f"{mode} {corner}: no library given for sta")
        read = sta_read(path, stem.with_suffix(".v"), args.design, libraries[corner])
        print(f"PASS sdc {mode} {corner}: {count} standard SDC commands, clocks {' '.join(clocks)}, "
              f"read alone in sta on the netlist with {read} clocks and no warning")

    def stray_sdc(path):
        plain_sdc(require(path).read_text())

    def pin_table(ports, size):
        rows = read_table(args.dir / f"{args.design}_pins.csv", PIN_COLUMNS)
        named = [row["pin"] for row in rows]
        if len(set(named)) != len(named) or set(named) != set(ports):
            missing = sorted(set(ports) - set(named))[:5]
            extra = sorted(set(named) - set(ports))[:5]
            raise Failed(f"{len(named)} rows against {len(ports)} ports (missing {missing}, extra {extra})")
        edges = {}
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            if row["direction"] != ports[row["pin"]] or not re.fullmatch(r"M[2-9]", row["layer"]):
                raise Failed(f"{row['pin']}: direction {row['direction']}, layer {row['layer']}")
            if size and not (0 <= x <= size[0] and 0 <= y <= size[1]):
                raise Failed(f"{row['pin']} at {x}, {y} lies outside the outline")
            edges.setdefault(row["edge"], []).append(row)
        for edge, along in edges.items():
            places = sorted(int(row["order"]) for row in along)
            if places != list(range(1, len(along) + 1)):
                raise Failed(f"{edge} edge: places are not 1 to {len(along)}")
            moved = [row["pin"] for row in along if row["order"] != row["planned_order"]]
            if moved:
                raise Failed(f"{edge} edge: {len(moved)} pins away from the planned order, such as {moved[0]}")
        print(f"PASS pin table: {len(rows)} pins, "
              f"{', '.join(f'{len(along)} {edge}' for edge, along in sorted(edges.items()))}, in the planned order")

    def macro_table(macros):
        rows = read_table(args.dir / f"{args.design}_macros.csv", MACRO_COLUMNS)
        named = [row["instance"] for row in rows]
        places = {(int(row["bank"]), int(row["macro"])) for row in rows}
        if len(rows) != MACROS or len(set(named)) != MACROS or len(places) != MACROS:
            raise Failed(f"{len(rows)} rows, {len(set(named))} instances, {len(places)} bank places, not {MACROS}")
        if set(named) != set(macros):
            raise Failed(f"instances differ from the netlist's {len(macros)} macros, "
                         f"such as {sorted(set(named) ^ set(macros))[:1]}")
        for row in rows:
            if MACRO_CONTENTS.get(int(row["macro"])) != row["contents"]:
                raise Failed(f"{row['instance']}: macro {row['macro']} holds {row['contents']}")
        print(f"PASS macro table: {len(rows)} macros in {len({bank for bank, _ in places})} banks")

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
        for corner in args.corner:
            judge(f"sdc {mode} {corner}", lambda: sdc(mode, corner))
    expected = {f"{args.design}_{mode}_{corner}.sdc" for mode in args.mode for corner in args.corner}
    for path in sorted(args.dir.glob("*.sdc")):
        if path.name not in expected:
            judge(f"sdc {path.name}", lambda: stray_sdc(path))
    judge("pin table", lambda: pin_table(ports, size))
    judge("macro table", lambda: macro_table(macro_instances(stem.with_suffix(".v"), args.macro)))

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
