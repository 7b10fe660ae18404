#!/usr/bin/env python3
"""Die and core size of pixel_packer derived from the synthesized netlist, and the utilization of the frozen outline."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import is_tap, netlist_masters, read_lef_masters, read_make_settings, scan_twin  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_PITCH = 25.0


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=2.0, help="core height over width")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--config", required=True, help="layout settings with the frozen DIE_AREA and CORE_AREA")
    parser.add_argument("--report", required=True, help="derivation, as text")
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    counts = netlist_masters(args.netlist, masters)
    if not counts:
        sys.exit(f"floorplan_size: no known cells in {args.netlist}")

    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_count = 0
    flop_count = 0
    scan_area = 0.0
    for name, count in counts.items():
        master = masters[name]
        if master.kind.startswith("BLOCK"):
            macro_area += master.area * count
            macro_count += count
            continue
        cell_area += master.area * count
        cell_count += count
        twin = scan_twin(name)
        if twin:
            if twin not in masters:
                sys.exit(f"floorplan_size: scan twin {twin} of {name} is in no LEF")
            flop_count += count
            scan_area += (masters[twin].area - master.area) * count
    if macro_count == 0:
        sys.exit("floorplan_size: the netlist has no macros")

    tap = masters[args.tap]
    if not is_tap(tap):
        sys.exit(f"floorplan_size: {args.tap} is no tap cell")

    # Taps depend on the outline, so two rounds settle it
    tap_area = 0.0
    for _ in range(3):
        core_area = (cell_area + scan_area + tap_area + macro_area) / args.utilization
        width = math.sqrt(core_area / args.aspect)
        height = args.aspect * width
        rows = height / ROW_HEIGHT
        taps = rows * (2 + width / TAP_PITCH)
        tap_area = taps * tap.area

    # The die, not the core, keeps the aspect ratio
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    core_width = snap_up(width, SITE_WIDTH)
    die_width = core_width + 2 * margin_x
    core_height = snap_up(args.aspect * die_width - 2 * margin_y, ROW_HEIGHT)
    die_height = core_height + 2 * margin_y
    total = cell_area + scan_area + tap_area + macro_area
    utilization = total / (core_width * core_height)

    # Frozen outline of the layout settings
    settings = read_make_settings(args.config)
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
    except (KeyError, ValueError):
        sys.exit(f"floorplan_size: {args.config} gives no DIE_AREA and CORE_AREA in um")
    if len(die) != 4 or len(core) != 4:
        sys.exit(f"floorplan_size: DIE_AREA and CORE_AREA in {args.config} need four numbers each")
    frozen_die = (die[2] - die[0], die[3] - die[1])
    frozen_core = (core[2] - core[0], core[3] - core[1])
    frozen_utilization = total / (frozen_core[0] * frozen_core[1])

    lines = [
        f"Netlist: {args.netlist}",
        "",
        f"{'Item':<38}{'Count':>10}{'Area um2':>12}",
        f"{'Standard cells':<38}{cell_count:>10}{cell_area:>12.1f}",
        f"{'Scan flops, growth over plain flops':<38}{flop_count:>10}{scan_area:>12.1f}",
        f"{'Taps, estimate':<38}{round(taps):>10}{tap_area:>12.1f}",
        f"{'Macros':<38}{macro_count:>10}{macro_area:>12.1f}",
        f"{'Total':<38}{'':>10}{total:>12.1f}",
        "",
        f"Core area at {args.utilization:.0%}: {total:.1f} / {args.utilization} = "
        f"{total / args.utilization:.1f} um2",
        f"Core height = {args.aspect:g} x width, so width = sqrt(area / {args.aspect:g}) = {width:.2f} um",
        f"Core width snapped to sites ({SITE_WIDTH} um), and core height to rows ({ROW_HEIGHT} um) "
        f"so that the die is {args.aspect:g}:1: core {core_width:.3f} x {core_height:.3f} um",
        f"Die, with {margin_x:.3f} um and {margin_y:.3f} um margins: {die_width:.3f} x {die_height:.3f} um "
        f"(height {die_height / die_width:.3f} x width)",
        f"Utilization of the snapped core: {utilization:.1%}",
        "",
        f"Frozen outline ({args.config}): die {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um "
        f"({frozen_die[0] * frozen_die[1]:.2f} um2), core {frozen_core[0]:.3f} x {frozen_core[1]:.3f} um",
        f"Utilization of the frozen core: {total:.1f} / {frozen_core[0] * frozen_core[1]:.1f} = "
        f"{frozen_utilization:.1%}",
    ]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
