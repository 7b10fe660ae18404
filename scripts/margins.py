#!/usr/bin/env python3
"""Tables of where the routed layout's margin is, from the tables of flow/margins.tcl and flow/margins_stage.tcl."""

import argparse
import collections
import csv
import glob
import os
import re
import struct
import sys
import zlib

# Port budgets of the specification: prefix, period and outside share (ps)
INTERFACES = (
    ("quad_", 769, 300),
    ("rd_", 769, 290),
    ("wb_", 769, 290),
    ("tls_", 769, 390),
    ("ring_", 5000, 2000),
    ("scan_", 769, 0.4 * 769),
)
SETUP_UNCERTAINTY = 21
CLASSES = ("port", "macro", "pick loop", "crossbar", "other")
HOLD_CLASSES = ("scan", "macro", "port", "functional")
STAGES = (
    ("base_4_cts", "clock tree (4_cts)"),
    ("base_5_1_grt", "global route (5_1_grt)"),
    ("base_5_route", "detailed route (5_route)"),
    ("base_6_final", "final (6_final)"),
    ("eco_6_final", "ECO (eco/6_final)"),
)
# Capacity the global route keeps back per layer (flow/route_global.tcl)
LAYER_ADJUSTMENT = {"M2": 0.25, "M3": 0.15, "M4": 0.20, "M5": 0.15, "M6": 0.05, "M7": 0.10}
WITHIN_PS = 20


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"ERROR: missing table {path}")
    with open(path) as stream:
        rows = list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise SystemExit(f"ERROR: empty table {path}")
    return rows


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def interface(port):
    for prefix, period, outside in INTERFACES:
        if port.startswith(prefix):
            return period, outside
    return None


def table(header, rows):
    """reStructuredText list-table"""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def unit_of(name):
    """Top-level unit of an instance or pin name"""
    if "/" not in name and "." not in name:
        return "port" if not name.startswith("_") else "top"
    head = name.split("/")[0]
    return re.sub(r"\\?\[.*$", "", head.split(".")[0]) if "." in head else "top"


def setup_class(start, end, start_kind=None, end_kind=None):
    def is_port(name, kind):
        return kind == "port" if kind else "/" not in name

    def is_macro(name, kind):
        return kind == "macro" if kind else ".u_macro/" in name

    if is_port(start, start_kind) or is_port(end, end_kind):
        return "port"
    if is_macro(start, start_kind) or is_macro(end, end_kind):
        return "macro"
    loop = ("u_window.", "u_packer.")
    if start.startswith(loop) and end.startswith(loop):
        return "pick loop"
    crossbar = ("u_read_xbar.", "u_write_xbar.")
    if start.startswith(crossbar) or end.startswith(crossbar):
        return "crossbar"
    return "other"


def signoff_slacks(path, check):
    """{endpoint: (slack ps, startpoint)} of the sign-off timer's table"""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in (check, f"output {check}"):
                continue
            if len(fields) < 7:
                raise SystemExit(f"ERROR: unparsed line in {path}: {line.strip()}")
            found[fields[5]] = (1000 * float(fields[4]), fields[6])
    if not found:
        raise SystemExit(f"ERROR: no {check} slack in {path}")
    return found


def ports_section(rows, signoff):
    by_bus = collections.OrderedDict()
    for row in rows:
        if row["class"] != "logic":
            continue
        by_bus.setdefault(bus(row["port"]), []).append(row)
    out = []
    for name, members in by_bus.items():
        budget = interface(name)
        timed = [row for row in members if row["slack"] != "-"]
        if budget:
            period, outside = budget
            inside = period - outside - SETUP_UNCERTAINTY
            inside_text = f"{inside:.0f} ({100 * inside / period:.0f}%)"
        else:
            inside_text = "n/a"
        if not timed:
            out.append([f"``{name}``", members[0]["reached"], "not timed in the flow", inside_text,
                        "-", "-", "-", "-"])
            continue
        worst = min(timed, key=lambda row: float(row["slack"]))
        after_port = float(worst["required"]) - float(worst["port_arrival"])
        used = float(worst["data_arrival"]) - float(worst["port_arrival"])
        signoff_text = "-"
        if signoff is not None:
            starts = [slack for slack, start in signoff.values() if bus(start) == name]
            if starts:
                signoff_text = f"{min(starts):+.1f}"
            else:
                end = signoff.get(worst["far_end"])
                signoff_text = f"at least {end[0]:+.1f}" if end else "not listed"
        out.append([f"``{name}``" + (f" ({len(members)})" if len(members) > 1 else ""),
                    worst["reached"], f"{worst['logic_cells']} cells to ``{worst['far_end']}``", inside_text,
                    f"{after_port:.0f}", f"{used:.0f}", f"{float(worst['slack']):+.1f}", signoff_text])
    header = ["Port (bits)", "Logic cone ends at", "Worst path", "Inside budget, ps (share)",
              "Left after the port, ps", "Used, ps", "Slack, flow", "Slack, sign-off"]
    outputs = [row for row in rows if row["direction"] == "output" and row["class"] != "register"]
    inputs = [row for row in rows if row["direction"] == "input"]
    text = f"Input ports with logic before their first register: {sum(len(m) for m in by_bus.values())} of " \
           f"{len(inputs)}. Output ports not driven from a register: {len(outputs)}.\n\n"
    return text + table(header, out)


def setup_section(flow_rows, signoff):
    text = ""
    sources = [("flow", [(float(r["slack"]), r["startpoint"], r["endpoint"],
                          setup_class(r["startpoint"], r["endpoint"], r["start_kind"], r["end_kind"]))
                         for r in flow_rows])]
    if signoff is not None:
        sources.append(("sign-off", [(slack, start, end, setup_class(start, end))
                                     for end, (slack, start) in signoff.items()]))
    for label, paths in sources:
        worst_all = min(path[0] for path in paths)
        rows = []
        for name in CLASSES:
            members = sorted(path for path in paths if path[3] == name)
            if not members:
                rows.append([name, "-", "0", "0", "-"])
                continue
            worst = members[0]
            near_class = sum(1 for path in members if path[0] <= worst[0] + WITHIN_PS)
            near_all = sum(1 for path in members if path[0] <= worst_all + WITHIN_PS)
            rows.append([name, f"{worst[0]:+.1f}", str(near_class), str(near_all),
                         f"``{worst[1]}`` to ``{worst[2]}``"])
        text += f"Setup at SS, {label}, worst {worst_all:+.1f} ps, endpoints within {WITHIN_PS} ps:\n\n"
        text += table(["Class", "Worst, ps", f"Within {WITHIN_PS} ps of the class's worst",
                       f"Within {WITHIN_PS} ps of the worst", "Worst path"], rows) + "\n"
    return text


def def_locations(def_path, names):
    """{component: (x, y, orientation)} in um for the named components"""
    wanted = set(names)
    found = {}
    units = 1000
    with open(def_path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                    if match:
                        found[name] = (int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
    return found


def clock_section(logs, def_path):
    line_format = re.compile(r"^CLOCK (\S+) (\S+) sinks (\d+) unreached (\d+) insertion (\S+) skew (\S+) "
                             r"latest (\S*) earliest (\S*)$")
    rows = []
    for path in sorted(logs):
        with open(path) as stream:
            for line in stream:
                match = line_format.match(line.strip())
                if match and match.group(1) == "core_clk":
                    rows.append(match.groups())
    if len(rows) != 3:
        raise SystemExit(f"ERROR: {len(rows)} core_clk lines in the clock tree logs, expected 3")
    order = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: order[row[1]])
    names = set()
    for row in rows:
        names.update(re.sub(r"/[^/]+$", "", pin).replace("\\", "") for pin in row[6:8])
    places = def_locations(def_path, names)

    def place(pin):
        inst = re.sub(r"/[^/]+$", "", pin).replace("\\", "")
        if inst not in places:
            raise SystemExit(f"ERROR: {inst} not found in {def_path}")
        x, y, _ = places[inst]
        return f"``{pin}`` at ({x:.1f}, {y:.1f})"

    out = [[corner, insertion, skew, place(latest), place(earliest)]
           for _, corner, _, _, insertion, skew, latest, earliest in rows]
    return table(["Corner", "Insertion, ps", "Skew, ps", "Latest sink (um)", "Earliest sink (um)"], out)


def read_gcells(path):
    with open(path) as stream:
        xs = ys = None
        cells = []
        for line in stream:
            if line.startswith("# gcell grid x "):
                xs = [float(value) for value in line.split()[-1].split(",")]
            elif line.startswith("# gcell grid y "):
                ys = [float(value) for value in line.split()[-1].split(",")]
            elif not line.startswith(("#", "layer")):
                layer, column, row, capacity, usage = line.split("\t")
                cells.append((layer, int(column), int(row), float(capacity), float(usage)))
    if xs is None or ys is None or not cells:
        raise SystemExit(f"ERROR: no gcell grid in {path}")
    return xs, ys, cells


def congestion_section(path, image, macros, top):
    xs, ys, cells = read_gcells(path)
    pitch = xs[1] - xs[0]

    # The register file blocks M1 to M4 over its outline, which counts as use
    def over_macro(column, row):
        x, y = xs[column] + pitch / 2, ys[row] + pitch / 2
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in macros)

    # The picture shows each gcell's use of all its signal layers together, so
    # that single straps do not hide the crowding around them
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    rows = []
    for layer, column, row, capacity, usage in cells:
        if capacity <= 0 or (layer in ("M2", "M3", "M4") and over_macro(column, row)):
            continue
        share = usage / capacity
        totals[(column, row)][0] += usage
        totals[(column, row)][1] += capacity
        rows.append((share, usage - capacity, layer, column, row, usage, capacity))
    ratio = {key: usage / capacity for key, (usage, capacity) in totals.items()}
    tightest = max(ratio, key=ratio.get)
    rows.sort(reverse=True)
    over = collections.Counter(layer for share, _, layer, *_ in rows if share > 1)
    full = collections.Counter(layer for share, _, layer, *_ in rows if share >= 1)
    out = []
    for share, _, layer, column, row, usage, capacity in rows[:top]:
        adjusted = capacity * (1 - LAYER_ADJUSTMENT[layer])
        out.append([layer, f"({xs[column]:.1f}, {ys[row]:.1f})", f"{usage:.0f} / {capacity:.0f}",
                    f"{adjusted:.1f}", f"{100 * share:.0f}%"])
    text = f"Gcells {pitch:.2f} um square, {len(xs)} x {len(ys)}, M2 to M4 over the macros left out. " \
        "Layer gcells over their capacity: " + ", ".join(f"{layer} {over[layer]}" for layer in LAYER_ADJUSTMENT) + \
        "; full or over: " + ", ".join(f"{layer} {full[layer]}" for layer in LAYER_ADJUSTMENT) + ".\n\n"
    text += table(["Layer", "Gcell (um)", "Usage / capacity (tracks)", "Adjusted capacity", "Share"], out)
    text += f"\nFullest gcell over M2 to M7 together: ({xs[tightest[0]]:.1f}, {ys[tightest[1]]:.1f}) um, " \
        f"{100 * ratio[tightest]:.0f}%; gcells over 90%: {sum(1 for value in ratio.values() if value > 0.9)} " \
        f"of {len(ratio)}.\n"
    if image:
        write_congestion_png(image, len(xs), len(ys), ratio, macros, pitch)
        text += f"\nPicture: {image}\n"
    return text


def colour(share):
    """Blue under 40%, through green and yellow to red at 90% and dark red when full"""
    stops = ((0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.6, (40, 170, 80)), (0.75, (230, 210, 40)),
             (0.9, (230, 60, 20)), (1.0, (160, 0, 0)))
    if share >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low) if high > low else 0
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[0][1]


def write_congestion_png(path, columns, rows, ratio, macros, pitch, scale=2):
    width, height = columns * scale, rows * scale
    pixels = [[colour(ratio.get((column, rows - 1 - row // scale), 0)) for column in range(columns)
               for _ in range(scale)] for row in range(height)]
    # Macro outlines in white
    for x1, y1, x2, y2 in macros:
        c1, c2 = int(x1 / pitch * scale), min(width - 1, int(x2 / pitch * scale))
        r1, r2 = height - 1 - min(height - 1, int(y2 / pitch * scale)), height - 1 - int(y1 / pitch * scale)
        for c in range(c1, c2 + 1):
            pixels[r1][c] = pixels[r2][c] = (255, 255, 255)
        for r in range(r1, r2 + 1):
            pixels[r][c1] = pixels[r][c2] = (255, 255, 255)
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def macro_boxes(def_path, lef_path):
    with open(lef_path) as stream:
        text = stream.read()
    match = re.search(r"MACRO fakeregfile_128x64.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not match:
        raise SystemExit(f"ERROR: no macro size in {lef_path}")
    width, height = float(match.group(1)), float(match.group(2))
    boxes = []
    units = 1000
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if " fakeregfile_128x64 " in line:
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    x, y = int(found.group(1)) / units, int(found.group(2)) / units
                    turned = found.group(3) in ("E", "W", "FE", "FW")
                    w, h = (height, width) if turned else (width, height)
                    boxes.append((x, y, x + w, y + h))
            if line.startswith("END COMPONENTS"):
                break
    if len(boxes) != 32:
        raise SystemExit(f"ERROR: {len(boxes)} macros in {def_path}, expected 32")
    return boxes


def hold_section(directory, hold_rows):
    tables = {}
    for stage, _ in STAGES:
        tables[stage] = read_table(os.path.join(directory, f"hold_buffers_{stage}.tsv"))
    names = {stage: {row["name"] for row in rows} for stage, rows in tables.items()}
    final = tables[STAGES[-1][0]]

    rows = []
    for index, (stage, label) in enumerate(STAGES):
        count = len(tables[stage])
        earlier = set().union(*(names[s] for s, _ in STAGES[:index])) if index else set()
        added = [row for row in tables[stage] if row["name"] not in earlier]
        classes = collections.Counter(row["class"] for row in added)
        rows.append([label, str(count), str(len(added))] + [str(classes[name]) for name in HOLD_CLASSES])
    text = table(["Stage database", "Hold buffers in it", "Added in the stage"] +
                 [f"Added, {name}" for name in HOLD_CLASSES], rows) + "\n"

    units = collections.Counter((row["class"], unit_of(row["sink"])) for row in final)
    by_class = collections.Counter(row["class"] for row in final)
    out = []
    for name in HOLD_CLASSES:
        top = [f"{unit} {count}" for (kind, unit), count in units.most_common() if kind == name][:4]
        out.append([name, str(by_class[name]), f"{100 * by_class[name] / len(final):.0f}%", ", ".join(top)])
    out.append(["all", str(len(final)), "100%", ""])
    text += table(["Endpoint class", "Hold buffers (ECO)", "Share", "Largest units"], out) + "\n"

    cells = collections.Counter(row["cell"] for row in final)
    text += "Cells: " + ", ".join(f"{name} {count}" for name, count in cells.most_common()) + ".\n\n"

    # Hold slack at FF near the margin, by endpoint class
    bands = ((None, 0), (0, 10), (10, 13), (13, 20))
    slack_rows = []
    for name in HOLD_CLASSES:
        counts = []
        for low, high in bands:
            counts.append(sum(1 for row in hold_rows if hold_class(row) == name
                              and (low is None or float(row["slack"]) >= low) and float(row["slack"]) < high))
        slack_rows.append([name] + [str(count) for count in counts])
    text += table(["Endpoint class", "Under 0", "0 to 10 ps", "10 to 13 ps", "13 to 20 ps"], slack_rows)
    return text


def hold_class(row):
    if row["end_kind"] == "SI":
        return "scan"
    if row["end_kind"] == "macro":
        return "macro"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the margin tables")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--clock-logs", required=True, help="folder of make check-clock-tree's corner logs")
    parser.add_argument("--signoff-timing", help="the sign-off command's timing folder, where its run has ended")
    parser.add_argument("--image", help="PNG of the global route's congestion")
    parser.add_argument("--top", type=int, default=10, help="tightest gcells listed")
    args = parser.parse_args()

    signoff_setup = None
    if args.signoff_timing:
        signoff_setup = signoff_slacks(os.path.join(args.signoff_timing, "func", "SS", "sta.tsv"), "setup")

    print("Ports\n-----\n")
    print(ports_section(read_table(os.path.join(args.dir, "ports.tsv")), signoff_setup))
    print("Setup by class\n--------------\n")
    print(setup_section(read_table(os.path.join(args.dir, "setup_slow.tsv")), signoff_setup))
    print("Clock sinks\n-----------\n")
    logs = glob.glob(os.path.join(args.clock_logs, "[STF][STF].log"))
    print(clock_section(logs, args.def_file))
    print("Global route\n------------\n")
    gcells = os.path.join(args.dir, "gcells_base_5_1_grt.tsv")
    print(congestion_section(gcells, args.image, macro_boxes(args.def_file, args.macro_lef), args.top))
    print("Hold buffers\n------------\n")
    print(hold_section(args.dir, read_table(os.path.join(args.dir, "hold_fast.tsv"))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
