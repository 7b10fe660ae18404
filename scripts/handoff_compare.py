#!/usr/bin/env python3
"""Compares the port slacks of a top around the timing view with those of the flat block."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["port", "direction", "setup_ps", "hold_ps", "setup_no_crpr_ps", "hold_no_crpr_ps", "slew_ps",
           "early_latency_ps", "late_latency_ps"]
CAUSES = {
    "reference": "the flat block credits the clock path that the launch register shares with the budget's "
                 "reference register (CRPR), which no top can see",
    "wire": "the pin's wire inside the block is an RC line, which the view gives the top as one lumped "
            "capacitance, so the pin sees another slew (5% or more below the flat port's)",
    "bound": "a bound that ignores clock latency, which the view cannot carry",
    "listed": "listed, with its cause, in the file of known differences",
    "one side": "timed in one of the two only",
    "unexplained": "no known cause",
}


class Failed(Exception):
    pass


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failed(f"{where}: '{text}' is no number")


def read_ports(path):
    if not path.is_file():
        raise Failed(f"missing: {path}")
    with path.open() as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise Failed(f"{path}: columns {reader.fieldnames}")
        ports = {}
        for row in reader:
            where = f"{path}, {row['port']}"
            ports[row["port"]] = {key: (row[key] if key in ("port", "direction") else number(row[key], where))
                                  for key in COLUMNS}
    if not ports:
        raise Failed(f"{path}: no ports")
    return ports


def read_listed(path):
    listed = []
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            raise Failed(f"{path}:{number_}: want 'CORNER CHECK PORT REASON', not '{line}'")
        listed.append(fields)
    return listed


def compare(flat, top, tolerance, wire_slew_pct, bounds, listed):
    if set(flat) != set(top):
        raise Failed(f"ports differ: {sorted(set(flat) ^ set(top))[:5]}")
    rows = []
    for port in sorted(flat):
        one, other = flat[port], top[port]
        if one["early_latency_ps"] is not None or other["early_latency_ps"] is not None:
            checks = [("early_latency", "early_latency_ps", None), ("late_latency", "late_latency_ps", None)]
        else:
            checks = [("setup", "setup_ps", "setup_no_crpr_ps"), ("hold", "hold_ps", "hold_no_crpr_ps")]
        for check, key, plain_key in checks:
            value, seen = one[key], other[key]
            if value is None and seen is None:
                continue
            row = {"port": port, "direction": one["direction"], "check": check, "flat_ps": value, "top_ps": seen,
                   "difference_ps": None, "flat_crpr_ps": None, "cause": ""}
            if value is None or seen is None:
                row["cause"] = "one side"
                rows.append(row)
                continue
            difference = seen - value
            row["difference_ps"] = difference
            if plain_key and one[plain_key] is not None:
                row["flat_crpr_ps"] = value - one[plain_key]
            if abs(difference) > tolerance:
                if port in bounds:
                    row["cause"] = "bound"
                elif row["flat_crpr_ps"] and abs(seen - one[plain_key]) <= tolerance:
                    row["cause"] = "reference"
                elif (one["direction"] == "input" and one["slew_ps"] and other["slew_ps"] is not None
                      and 100 * (one["slew_ps"] - other["slew_ps"]) / one["slew_ps"] >= wire_slew_pct):
                    row["cause"] = "wire"
                elif (check, port) in listed:
                    row["cause"] = "listed"
                else:
                    row["cause"] = "unexplained"
            rows.append(row)
    return rows


def text(value):
    return "" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the port tables")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--wire-slew-pct", type=float, default=5.0,
                        help="share by which the flat port's slew must exceed the top pin's to count as the wire's")
    parser.add_argument("--listed", type=Path, help="known differences: CORNER CHECK PORT REASON a line")
    parser.add_argument("--bound", action="append", default=[], help="port under a bound that ignores latency")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--clock", action="append", default=["core_clk", "ring_clk"],
                        help="clock port, whose slack is not its own")
    args = parser.parse_args()

    failed = False
    lines = []
    try:
        listed = read_listed(args.listed) if args.listed else []
    except (Failed, OSError) as error:
        print(f"FAIL listed: {error}")
        return 1
    table = [["corner", "mode", "checks", "within", "setup_worst_low", "setup_worst_high", "hold_worst_low",
              "hold_worst_high", "reference_credit_low", "reference_credit_high", "reference_residual_worst"]
             + list(CAUSES)]
    for corner in args.corner:
        for mode in args.mode:
            name = f"{corner} {mode}"
            try:
                flat = read_ports(args.dir / f"flat_{corner}_{mode}.csv")
                top = read_ports(args.dir / f"top_{corner}_{mode}.csv")
                here = [(check, port) for where, check, port, _ in listed if where == corner]
                rows = compare(flat, top, args.tolerance_ps, args.wire_slew_pct, args.bound, here)
            except Failed as error:
                print(f"FAIL {name}: {error}")
                failed = True
                continue

            with (args.dir / f"compare_{corner}_{mode}.csv").open("w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["port", "direction", "check", "flat_ps", "top_ps", "difference_ps",
                                 "flat_crpr_ps", "cause"])
                for row in rows:
                    writer.writerow([row["port"], row["direction"], row["check"], text(row["flat_ps"]),
                                     text(row["top_ps"]), text(row["difference_ps"]), text(row["flat_crpr_ps"]),
                                     row["cause"]])

            def worst(check, pick):
                values = [row["difference_ps"] for row in rows if row["check"] == check
                          and row["difference_ps"] is not None and row["cause"] in ("", "wire", "listed", "unexplained")]
                return text(pick(values)) if values else ""

            credits = [row["flat_crpr_ps"] for row in rows if row["cause"] == "reference"]
            residuals = [abs(row["difference_ps"] + row["flat_crpr_ps"]) for row in rows if row["cause"] == "reference"]
            counts = {cause: sum(row["cause"] == cause for row in rows) for cause in CAUSES}
            within = sum(row["cause"] == "" for row in rows)
            table.append([corner, mode, len(rows), within, worst("setup", min), worst("setup", max),
                          worst("hold", min), worst("hold", max), text(min(credits, default=None)),
                          text(max(credits, default=None)), text(max(residuals, default=None))]
                         + [counts[cause] for cause in CAUSES])
            over = [row for row in rows if row["cause"]]

            # Every port must meet its budget at the top. A clock port's slack
            # is that of the worst path it clocks, so clocks are left out.
            short = sorted((top[port][column], port, check)
                           for port in top if top[port]["direction"] in ("input", "output")
                           and port not in args.clock
                           for check, column in (("setup", "setup_ps"), ("hold", "hold_ps"))
                           if top[port][column] is not None and top[port][column] < 0.0)
            verdict = "FAIL" if counts["unexplained"] or counts["one side"] or short else "PASS"
            failed |= verdict == "FAIL"
            lines.append(f"{verdict} {name}: {within} of {len(rows)} checks within {args.tolerance_ps:g} ps; "
                         + ", ".join(f"{counts[cause]} {cause}" for cause in CAUSES if counts[cause]))
            for row in sorted(over, key=lambda row: (row["cause"] != "unexplained",
                                                     -abs(row["difference_ps"] or 0)))[:5]:
                lines.append(f"  {row['cause']}: {row['port']} {row['check']} flat {text(row['flat_ps'])} "
                             f"top {text(row['top_ps'])} ps")
            for slack, port, check in short:
                lines.append(f"  short at the top: {port} {check} {text(slack)} ps")
            for direction in ("output", "input"):
                least = sorted((top[port]["setup_ps"], port) for port in top
                               if top[port]["direction"] == direction and port not in args.clock
                               and top[port]["setup_ps"] is not None)[:3]
                lines.append(f"  least {direction} setup at the top: "
                             + ", ".join(f"{port} {text(slack)}" for slack, port in least))

    with args.summary.open("w", newline="") as stream:
        csv.writer(stream).writerows(table)
    lines.append("")
    lines.append(f"worst differences (top less flat, ps) over ports without a listed cause, in {args.summary}")
    lines += [f"  {cause}: {CAUSES[cause]}" for cause in CAUSES]
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
