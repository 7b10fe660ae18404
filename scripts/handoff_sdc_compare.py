#!/usr/bin/env python3
"""Holds the flat block's port slacks under each hand-off SDC to those under the mode's own SDC."""

import argparse
import csv
import sys
from pathlib import Path

from handoff_compare import Failed, read_ports, text

CHECKS = [("setup", "setup_ps"), ("hold", "hold_ps")]


def compare(signoff, handoff):
    if set(signoff) != set(handoff):
        missing = sorted(set(signoff) ^ set(handoff))
        raise Failed(f"ports in one table only: {len(missing)}, such as {missing[:5]}")
    rows = []
    for port in sorted(signoff):
        for check, key in CHECKS:
            value, seen = signoff[port][key], handoff[port][key]
            if value is None and seen is None:
                continue
            rows.append({"port": port, "direction": signoff[port]["direction"], "check": check,
                         "signoff_ps": value, "handoff_ps": seen,
                         "clock": signoff[port]["early_latency_ps"] is not None,
                         "difference_ps": None if value is None or seen is None else seen - value})
    if not rows:
        raise Failed("no port has a slack")
    return rows


def listing(rows, key, count, largest):
    ranked = sorted(rows, key=lambda row: (-row[key] if largest else row[key], row["port"]))[:count]
    return ", ".join(f"{row['port']} {row['check']} {text(row[key])}" for row in ranked)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path,
                        help="folder of flat_CORNER_MODE.csv and handoff_CORNER_MODE.csv")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    failed = False
    table = [["corner", "mode", "checks", "kinder", "largest_difference_ps", "largest_at", "smallest_difference_ps",
              "worst_handoff_slack_ps", "worst_handoff_at"]]
    for corner in args.corner:
        for mode in args.mode:
            name = f"{corner} {mode}"
            try:
                signoff = read_ports(args.dir / f"flat_{corner}_{mode}.csv")
                handoff = read_ports(args.dir / f"handoff_{corner}_{mode}.csv")
                rows = compare(signoff, handoff)
            except Failed as error:
                print(f"FAIL {name}: {error}")
                failed = True
                continue

            with (args.dir / f"handoff_compare_{corner}_{mode}.csv").open("w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["port", "direction", "check", "signoff_ps", "handoff_ps", "difference_ps"])
                for row in rows:
                    writer.writerow([row["port"], row["direction"], row["check"], text(row["signoff_ps"]),
                                     text(row["handoff_ps"]), text(row["difference_ps"])])

            # A check timed on one side only counts as a failure, since the
            # hand-off must time exactly the paths that sign-off times
            one_side = [row for row in rows if row["difference_ps"] is None]
            kinder = [row for row in rows if row["difference_ps"] is not None
                      and row["difference_ps"] > args.tolerance_ps]
            timed = [row for row in rows if row["difference_ps"] is not None]
            data = [row for row in timed if not row["clock"]]
            if not data:
                print(f"FAIL {name}: no data port is timed on both sides")
                failed = True
                continue
            largest = max(timed, key=lambda row: row["difference_ps"])
            smallest = min(timed, key=lambda row: row["difference_ps"])

            # A clock port's slack is that of every path it clocks, so the
            # worst slack is taken over the other ports
            worst = min(data, key=lambda row: row["handoff_ps"])

            verdict = "FAIL" if kinder or one_side else "PASS"
            failed |= verdict == "FAIL"
            print(f"{verdict} {name}: {len(kinder)} of {len(timed)} checks kinder than sign-off by more than "
                  f"{args.tolerance_ps:g} ps, {len(one_side)} timed on one side only")
            near = sum(row["difference_ps"] >= largest["difference_ps"] - 0.1 for row in timed)
            print(f"  largest differences (ps): {listing(timed, 'difference_ps', 5, True)} "
                  f"(checks within 0.1 ps of the largest: {near})")
            print(f"  smallest differences (ps): {listing(timed, 'difference_ps', 3, False)}")
            print(f"  worst hand-off slacks (ps): {listing(data, 'handoff_ps', 5, False)}")
            for row in sorted(kinder, key=lambda row: -row["difference_ps"])[:5]:
                print(f"  kinder: {row['port']} {row['check']} sign-off {text(row['signoff_ps'])} "
                      f"hand-off {text(row['handoff_ps'])} ps")
            for row in one_side[:5]:
                print(f"  one side: {row['port']} {row['check']} sign-off {text(row['signoff_ps'])} "
                      f"hand-off {text(row['handoff_ps'])} ps")
            table.append([corner, mode, len(timed), len(kinder), text(largest["difference_ps"]),
                          f"{largest['port']} {largest['check']}", text(smallest["difference_ps"]),
                          text(worst["handoff_ps"]), f"{worst['port']} {worst['check']}"])

    if args.summary:
        with args.summary.open("w", newline="") as stream:
            csv.writer(stream).writerows(table)
    print("difference: the flat block's slack under the hand-off SDC less that under the mode's own SDC")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
