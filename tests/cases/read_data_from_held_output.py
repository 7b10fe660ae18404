#!/usr/bin/env python3
"""Writes a copy of the tile bank whose read data comes straight from the macro output after a cycle without a read, which is right only while that output holds."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    line = "assign read_data[64*macro_index +: 64] = data_register;"
    if text.count(line) != 1:
        sys.exit(f"FAIL: '{line}' is not in {args.source} exactly once")
    held = ("assign read_data[64*macro_index +: 64] = read_pending ? data_register\n"
            "                                                    : macro_read_data[64*macro_index +: 64];")
    open(args.output, "w").write(text.replace(line, held))
    print(f"{args.output}: read data from the held macro output")


if __name__ == "__main__":
    main()
