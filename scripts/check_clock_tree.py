#!/usr/bin/env python3
"""Clock insertion and skew of the routed layout at every corner against the specification's limits."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("SS", "TT", "FF")
# Library groups and the releases that the platform reads
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("R", "L", "SL")
MEASURE_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.tcl")
LINE = re.compile(
    r"^CLOCK (\S+) (\S+) sinks (\d+) unreached (\d+) insertion (\S+) skew (\S+) latest (\S*) earliest (\S*)$"
)


def corner_libraries(lib_dir, corner, macro_libs):
    libraries = []
    for group, release in LIBRARY_GROUPS.items():
        for threshold in THRESHOLDS:
            pattern = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{threshold}VT_{corner}_nldm_{release}.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise SystemExit(f"ERROR: {len(found)} Liberty files match {pattern}, expected one")
            libraries.append(found[0])
    return libraries + macro_libs


def measure(args, corner, libraries, work):
    environment = dict(os.environ)
    environment.update(
        CHECK_LEFS=" ".join(args.lef),
        CHECK_LIBS=" ".join(libraries),
        CHECK_DEF=args.def_file,
        CHECK_SDC=args.sdc,
        CHECK_SPEF=args.spef,
        CHECK_CLOCKS=" ".join(args.clock),
        CHECK_CORNER=corner,
    )
    log_path = os.path.join(work, f"{corner}.log")
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", MEASURE_TCL]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(
                command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work
            )
    except subprocess.TimeoutExpired:
        return corner, None, f"timed out after {args.timeout} s (log {log_path})"
    except OSError as error:
        return corner, None, f"cannot run {args.openroad}: {error}"
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "CHECK_DONE" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        return corner, None, f"exit {result.returncode} without a result (log {log_path}):\n{tail}"
    rows = {}
    for line in text.splitlines():
        if line.startswith("CLOCK_MISSING"):
            return corner, None, f"no clock {line.split()[1]} in the constraints"
        if line.startswith("CLOCK "):
            match = LINE.match(line)
            if not match:
                return corner, None, f"unparsed line: {line}"
            name, row_corner, sinks, unreached, insertion, skew, latest, earliest = match.groups()
            rows[name] = dict(
                sinks=int(sinks),
                unreached=int(unreached),
                insertion=float(insertion),
                skew=float(skew),
                latest=latest,
                earliest=earliest,
            )
    return corner, rows, None


def listed_bounds(path):
    """Open items of the form 'clock_tree_KIND_CLOCK_CORNER  FIGURE ps ...', by key."""
    bounds = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#") or not fields[0].startswith("clock_tree_"):
                continue
            if len(fields) < 3 or fields[2] != "ps":
                raise ValueError(f"{path}: open item {fields[0]} does not start with a figure in ps")
            bounds[fields[0]] = float(fields[1])
    return bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty, used at every corner")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=1, help="threads of each corner's session")
    parser.add_argument("--jobs", type=int, default=3, help="corners run side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
    parser.add_argument("--work", help="folder for the sessions' logs")
    parser.add_argument("--pending", required=True, help="open items; a miss up to a listed figure is open, not failed")
    args = parser.parse_args()

    inputs = [args.def_file, args.spef, args.sdc, args.lib_dir, MEASURE_TCL, args.pending] + args.lef + args.macro_lib
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("ERROR: missing input: " + ", ".join(missing))
        return 2
    try:
        bounds = listed_bounds(args.pending)
    except ValueError as error:
        print(f"ERROR: {error}")
        return 2
    args.def_file = os.path.abspath(args.def_file)
    args.spef = os.path.abspath(args.spef)
    args.sdc = os.path.abspath(args.sdc)
    args.lef = [os.path.abspath(path) for path in args.lef]
    macro_libs = [os.path.abspath(path) for path in args.macro_lib]

    work = args.work or tempfile.mkdtemp(prefix="check_clock_tree_")
    os.makedirs(work, exist_ok=True)
    libraries = {corner: corner_libraries(args.lib_dir, corner, macro_libs) for corner in CORNERS}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda corner: measure(args, corner, libraries[corner], work), CORNERS))

    failures = []
    opened = []
    used = set()

    def judge(kind, clock, corner, value, text):
        key = f"clock_tree_{kind}_{clock}_{corner}"
        if key in bounds and value <= bounds[key]:
            used.add(key)
            opened.append(f"{clock} {corner}: {text} ({value:.1f} ps, listed as {key} up to {bounds[key]:g} ps)")
            return None
        return text

    print(f"{'Clock':<10} {'Corner':<6} {'Sinks':>7} {'Insertion ps':>13} {'Skew ps':>8}  Result")
    for corner, rows, error in results:
        if error:
            failures.append(f"{corner}: {error}")
            continue
        for clock in args.clock:
            row = rows.get(clock)
            if row is None:
                failures.append(f"{corner}: no result for {clock}")
                continue
            misses = []
            if row["sinks"] == 0:
                misses.append("no sinks")
            if row["unreached"]:
                misses.append(f"{row['unreached']} sinks without a clock arrival")
            listed = []
            if row["insertion"] > args.insertion_ps:
                text = f"insertion over {args.insertion_ps:g} ps at {row['latest']}"
                (misses if judge("insertion", clock, corner, row["insertion"], text) else listed).append(text)
            if row["skew"] > args.skew_ps:
                text = f"skew over {args.skew_ps:g} ps, {row['latest']} to {row['earliest']}"
                (misses if judge("skew", clock, corner, row["skew"], text) else listed).append(text)
            result = "MISS " + "; ".join(misses) if misses else ("OPEN " + "; ".join(listed) if listed else "ok")
            print(
                f"{clock:<10} {corner:<6} {row['sinks']:>7} {row['insertion']:>13.1f} {row['skew']:>8.1f}  {result}"
            )
            failures.extend(f"{clock} {corner}: {miss}" for miss in misses)
    print(f"Logs in {work}")
    for key in sorted(set(bounds) - used):
        failures.append(f"open item {key} is listed, but no miss lies within its figure")
    for item in opened:
        print(f"OPEN {item}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS, with open items listed" if opened else "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
