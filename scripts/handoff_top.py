#!/usr/bin/env python3
"""Writes a top module that holds one instance of the hand-off netlist's design, port for port."""

import argparse
import re
import sys
from pathlib import Path

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;\s]+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"^\s*module\s+" + re.escape(args.design) + r"\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        print(f"{args.netlist}: no module {args.design}", file=sys.stderr)
        return 1
    body = text[header.end():text.find("endmodule", header.end())]
    ports = PORT_DECLARATION.findall(body)
    if not ports:
        print(f"{args.netlist}: module {args.design} has no ports", file=sys.stderr)
        return 1

    names = [name for _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.design} u_block (\n{connections}\n  );", "endmodule", ""]
    args.output.write_text("\n".join(lines))
    print(f"{args.output}: {args.top} with {len(names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
