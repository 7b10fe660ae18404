#!/usr/bin/env python3
"""Copies one corner and mode of the port tables with one port's slack moved in the top's, or in both."""

import argparse
import csv
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--column", default="hold_ps")
    parser.add_argument("--by-ps", type=float, default=5.0)
    parser.add_argument("--also-flat", action="store_true", help="move the flat block's slack by as much")
    args = parser.parse_args()

    args.target.mkdir(parents=True, exist_ok=True)
    stem = f"{args.corner}_{args.mode}.csv"
    shutil.copy(args.source / f"flat_{stem}", args.target / f"flat_{stem}")
    for kind in ("top", "flat") if args.also_flat else ("top",):
        if move(args.source / f"{kind}_{stem}", args.target / f"{kind}_{stem}", args) != 0:
            return 1
    return 0


def move(source, target, args):
    stem = source.name
    with source.open() as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        columns = reader.fieldnames
    moved = [row for row in rows if row["port"] == args.port and row[args.column]]
    if len(moved) != 1:
        print(f"no {args.column} of {args.port} in {stem}", file=sys.stderr)
        return 1
    moved[0][args.column] = f"{float(moved[0][args.column]) + args.by_ps:.2f}"
    with target.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
