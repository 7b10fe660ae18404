#!/usr/bin/env python3
"""Block power by group (clock tree, registers, macros, logic) from the sign-off command's per-instance power table."""

import argparse
import csv
import re
import sys

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_)")
CLOCK_MASTER = re.compile(r"^ICG")
REGISTER_MASTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL|ASYNC_DFF)")
MACRO_MASTER = re.compile(r"^fakeregfile_")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("clock tree", "registers", "macros", "logic")


def group_of(name, master):
    if CLOCK_NAME.match(name) or CLOCK_MASTER.match(master):
        return "clock tree"
    if MACRO_MASTER.match(master):
        return "macros"
    if REGISTER_MASTER.match(master):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power added to each macro beyond its Liberty, as the sign-off's power.macro_mw")
    parser.add_argument("--macro-alone-mw", type=float, default=None,
                        help="also give the block with each macro at this power and nothing else")
    args = parser.parse_args()

    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    try:
        with open(args.table, newline="") as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, None)
            if header is None or tuple(header) != COLUMNS:
                print(f"power_groups: {args.table} does not start with the columns {' '.join(COLUMNS)}")
                return 1
            rows = 0
            for line_number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    print(f"power_groups: line {line_number} of {args.table} has {len(row)} fields")
                    return 1
                try:
                    values = [float(value) for value in row[2:]]
                except ValueError:
                    print(f"power_groups: line {line_number} of {args.table} has a field that is not a number")
                    return 1
                entry = totals[group_of(row[0], row[1])]
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
                rows += 1
    except OSError as error:
        print(f"power_groups: {error}")
        return 1
    if rows == 0:
        print(f"power_groups: {args.table} has no instances")
        return 1

    # The table holds each macro's Liberty power only
    extra = totals["macros"][0] * args.macro_mw * 1e-3
    totals["macros"][4] += extra
    block = sum(entry[4] for entry in totals.values())
    if block <= 0.0:
        print(f"power_groups: {args.table} gives no power")
        return 1
    print(f"{'Group':<12}{'Instances':>10}{'Internal mW':>13}{'Switching mW':>14}{'Leakage mW':>12}"
          f"{'Total mW':>10}{'Share':>8}")
    for group in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        print(f"{group:<12}{count:>10}{internal * 1e3:>13.2f}{switching * 1e3:>14.2f}{leakage * 1e3:>12.3f}"
              f"{total * 1e3:>10.2f}{total / block:>8.1%}")
    print(f"{'block':<12}{rows:>10}{'':>13}{'':>14}{'':>12}{block * 1e3:>10.2f}")
    if extra:
        print(f"macros include {totals['macros'][0]} x {args.macro_mw:g} mW = {extra * 1e3:.2f} mW beyond their Liberty")

    # The same run with each macro at a fixed power in place of its Liberty
    # and the addition. Clock tree, registers and logic do not depend on it.
    if args.macro_alone_mw is not None:
        macros = totals["macros"][0] * args.macro_alone_mw * 1e-3
        alone = block - totals["macros"][4] + macros
        print()
        print(f"With each macro at {args.macro_alone_mw:g} mW and nothing else")
        print(f"{'Group':<12}{'Total mW':>10}{'Share':>8}")
        for group in GROUPS:
            total = macros if group == "macros" else totals[group][4]
            print(f"{group:<12}{total * 1e3:>10.2f}{total / alone:>8.1%}")
        print(f"{'block':<12}{alone * 1e3:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
