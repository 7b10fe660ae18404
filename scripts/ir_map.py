#!/usr/bin/env python3
"""Picture of the static IR drop per instance from the sign-off command's voltage table of one supply net."""

import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) through green and yellow to the limit (red)
STOPS = [(0.0, (20, 30, 120)), (0.25, (30, 110, 220)), (0.5, (40, 190, 90)), (0.75, (240, 220, 40)),
         (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop at the top of the scale, % of supply")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--bin", type=float, default=1.0, help="um per square of the map")
    parser.add_argument("--scale", type=int, default=2, help="pixels per square, each way")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    peak = 0.0
    try:
        with open(args.table, newline="") as stream:
            reader = csv.DictReader(stream)
            needed = {"X location", "Y location", "Voltage"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                print(f"ir_map: {args.table} lacks the columns {', '.join(sorted(needed))}")
                return 1
            for row in reader:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    voltage = float(row["Voltage"])
                except (TypeError, ValueError):
                    print(f"ir_map: line {reader.line_num} of {args.table} is not numeric")
                    return 1
                drop = voltage if args.ground else args.supply - voltage
                column = min(max(int(x / args.bin), 0), columns - 1)
                line = min(max(int(y / args.bin), 0), lines - 1)
                if worst[line][column] is None or drop > worst[line][column]:
                    worst[line][column] = drop
                peak = max(peak, drop)
                count += 1
    except OSError as error:
        print(f"ir_map: {error}")
        return 1
    if count == 0:
        print(f"ir_map: {args.table} has no rows")
        return 1

    full_scale = args.supply * args.limit_pct / 100.0
    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            drop = worst[line][column]
            pixels.extend(((235, 235, 235) if drop is None else colour(drop / full_scale)) * args.scale)
        rows.extend([pixels] * args.scale)
    write_png(args.output, columns * args.scale, lines * args.scale, rows)
    print(f"{args.output}: {count} points, worst drop {peak * 1e3:.2f} mV ({100 * peak / args.supply:.2f}% of "
          f"{args.supply} V), scale 0 to {full_scale * 1e3:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
