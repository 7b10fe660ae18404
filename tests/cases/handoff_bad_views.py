#!/usr/bin/env python3
"""Copy of the hand-off views with one fault, the rest linked, for the hand-off check."""

import sys
from pathlib import Path

CASES = ("lef_pin_dropped", "corner_missing", "fast_as_slow", "sdc_sources_helper", "pin_row_dropped",
         "macro_row_dropped")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        print(f"usage: handoff_bad_views.py VIEWS OUT {'|'.join(CASES)}")
        return 2
    views, out, case = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    out.mkdir(parents=True, exist_ok=True)
    for path in out.iterdir():
        path.unlink()
    for path in views.iterdir():
        if path.is_file():
            (out / path.name).symlink_to(path.resolve())
    lefs = sorted(views.glob("*.lef"))
    if not lefs:
        print(f"no LEF in {views}")
        return 1
    design = lefs[0].stem

    if case == "lef_pin_dropped":
        # The abstract loses its first pin, which is a signal
        lines = lefs[0].read_text().splitlines(keepends=True)
        start = next((number for number, line in enumerate(lines) if line.strip().startswith("PIN ")), None)
        if start is None:
            print(f"no pin in {lefs[0]}")
            return 1
        name = lines[start].split()[1]
        stop = next(number for number in range(start, len(lines)) if lines[number].split() == ["END", name])
        if not any(line.split() == ["USE", "SIGNAL", ";"] for line in lines[start:stop]):
            print(f"first pin {name} is no signal")
            return 1
        (out / lefs[0].name).unlink()
        (out / lefs[0].name).write_text("".join(lines[:start] + lines[stop + 1:]))
        print(f"dropped pin {name}")
    elif case == "corner_missing":
        (out / f"{design}_fast.lib").unlink()
        print("no fast Liberty")
    elif case == "sdc_sources_helper":
        # The budgets taken from the sign-off helper again, as in the source SDC
        path = out / f"{design}_func_slow.sdc"
        lines = path.read_text().splitlines(keepends=True)
        at = next((number for number, line in enumerate(lines) if line.startswith("set_input_delay")), None)
        if at is None:
            print(f"no input delay in {path}")
            return 1
        path.unlink()
        path.write_text("".join(lines[:at] + ["source /opt/signoff/sdc.tcl\n",
                                              "set_input_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports rd_credit]\n"]
                                + lines[at:]))
        print(f"{path.name} sources the helper before line {at + 1}")
    elif case in ("pin_row_dropped", "macro_row_dropped"):
        # The table loses its last row
        path = out / f"{design}_{case.split('_')[0]}s.csv"
        lines = path.read_text().splitlines(keepends=True)
        path.unlink()
        path.write_text("".join(lines[:-1]))
        print(f"{path.name} without {lines[-1].split(',')[0]}")
    else:
        # The fast view made from the slow one, as if written with both loaded
        text = (views / f"{design}_slow.lib").read_text()
        (out / f"{design}_fast.lib").unlink()
        (out / f"{design}_fast.lib").write_text(text.replace(f"library ({design}_slow)", f"library ({design}_fast)"))
        print("fast Liberty holds the slow corner's timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
