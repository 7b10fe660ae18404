#!/usr/bin/env python3
"""Copies a hand-off SDC with one port's delay moved so that the port reads more slack."""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (.*) (-?[0-9.]+) \[get_ports (?:\{(.*)\}|(\S+))\]$")


def matches(pattern, port):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), port) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--port", required=True)
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--by-ps", type=float, default=5.0)
    args = parser.parse_args()

    lines = []
    moved = 0
    for line in args.source.read_text().splitlines():
        lines.append(line)
        found = DELAY.match(line)
        if not found:
            continue
        command, options, delay, group, single = found.groups()
        words = options.split()
        patterns = group.split() if group else [single]
        if f"-{args.side}" not in words or not any(matches(pattern, args.port) for pattern in patterns):
            continue

        # A smaller maximum delay or a larger minimum one leaves the port more slack
        clock = words[words.index("-clock") + 1]
        value = float(delay) + (-args.by_ps if args.side == "max" else args.by_ps)
        lines.append(f"{command} -clock {clock} -{args.side} {value:.3f} [get_ports {{{args.port}}}]")
        moved += 1
    if moved != 1:
        print(f"{args.source}: {moved} -{args.side} delays of {args.port}, want one", file=sys.stderr)
        return 1
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
