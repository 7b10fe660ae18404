#!/usr/bin/env python3
"""Copy of a floorplan DEF whose die is one site wider than the frozen outline, for the floorplan check."""

import re
import sys

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
SITE_DBU = 54


def main():
    if len(sys.argv) != 3:
        print("usage: widen_die.py FLOORPLAN.def OUT.def")
        return 2
    source, target = sys.argv[1:]
    changed = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            match = DIEAREA.match(line)
            if match and not changed:
                lx, ly, ux, uy = (int(value) for value in match.groups())
                line = f"DIEAREA ( {lx} {ly} ) ( {ux + SITE_DBU} {uy} ) ;\n"
                changed = True
            out.write(line)
    if not changed:
        print(f"no DIEAREA in {source}")
        return 1
    print(f"die of {target} is {SITE_DBU} DBU wider")
    return 0


if __name__ == "__main__":
    sys.exit(main())
