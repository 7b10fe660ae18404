# pixel_packer

The pixel wave packer and banked tile buffer of one shader core. Quads from the
rasterizer enter on the west edge, are packed into waves of up to 16 quads for
the shader core on the east edge, and read and write the color and depth of one
64x64 tile held in 32 SRAM macros. The tile load/store engine reaches the tile
buffer from the north edge, and a register ring on the west edge carries
configuration and counters. It is one flat level in ASAP7, with `core_clk` at
1.3 GHz (769 ps) and `ring_clk` at 200 MHz.

![Routed layout of release 1.1, after its timing ECO (make routed-images)](runs/images/routed.png)

**Status: signed off. Release 1.1 is commit a2f13e6; release 1.0 was
921637a.** `make signoff SIGNOFF_BARS=--release` from a clean checkout of
a2f13e6, with `build/` empty, rebuilt the layout, ran the timing ECO and gave
SIGNOFF PASS under the release bars (30 checks passed, `frozen` among them;
4 not applicable), and every own check passed after it. Release 1.1 is
release 1.0's layout with six cells resized by a scripted timing ECO, so
that every port meets its budget at a top timed from the hand-off views
(*Release 1.1*). The RTL is frozen (see below). Register-file timing, power
and drop are estimates, because the SRAMs have only a typical timing view and
no power model. The open item, one mutant that is equivalent at the ports, is
listed in `signoff/pending`; the run records are in `runs/`.

## Targets against results

Figures name their layout: the release 1.1 layout (commit a2f13e6, after
the timing ECO), the release layout (release 1.0, commit 0ef6bea or 921637a)
or R1 (commit faecf5d, `signoff run --release`); "flow" marks the flow's own extraction, the rest are the
sign-off command's or the project's own checks.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Quads per beat L | 4 to 8 | 4 | *Trial synthesis* |
| Cells | about 82,000 (estimate) | 98,889 at synthesis | sign-off command, size |
| Outline | 2:1, 56% at the floorplan, die at most 46,840.03 um² (frozen) | 152.982 x 306.180 um, 46,840.03 um², 55.5% at the floorplan | floorplan check, sign-off goals |
| Sustained workload | at least 750 x L quads per kcycle | 4,000 (goal 3,000) | bench, `test=workload` |
| Coverage | 90% of lines and branches | 728 of 728 lines, 189 of 189 branches, no exclusion (R1) | sign-off command, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in the default draw and in a third draw (`--seed 3`), and 30 of 30, 19 of 20 in a second draw (`--seed 2`, 105 left, equivalent at the ports; see `signoff/pending`), at 3488773 and 35dbaad | sign-off command, mutants |
| Read latency, every bank | at most 6 cycles, equal | 4 cycles in all 8 banks | bench, `test=latency` |
| Write latency, every bank | at most 4 cycles | 3 cycles in all 8 banks | bench, `test=latency` |
| Setup at SS, placed | about -38 ps (5% of the period) | -33.9 ps, TNS -0.873 ns (RTL f4d9ab5) | flow, `3_place_timing.rpt` |
| Setup and hold, routed | 0 ps | setup +16.12 ps, hold +8.42 ps at worst over SS, TT and FF in both modes (release 1.1 layout, its release run; release 1.0 +16.12 and +8.30 ps); flow: setup +3.5 ps at SS, hold +12.6 ps at SS and +9.4 ps at FF | sign-off command, slack |
| Router DRC | 0 | 0 after routing, after the ECO and after the timing ECO | flow, `make check-routed` |
| SLVT share | at most 25% | 21.2% of 131,907 cells (release layout) | `make check-vt-share` |
| Clock insertion, skew | 380 ps, 60 ps at every corner | 368.6 and 55.4 ps at SS, 289.4 and 48.9 at TT, 249.5 and 47.1 at FF (release layout) | `make check-clock-tree` |
| Four-state reset | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state four-state-netlist` |
| Scan shift | every chain shifts | 33 chains, 19,014 flops, longest 590, no mismatch (release 1.1 layout: its release run and CI) | `make scan-shift-check` |
| Final netlist against the RTL | equivalent | EQUIVALENT (release 1.1 layout: its release run and CI) | `make equivalence-final` |
| Slew and capacitance | 0.32 ns, Liberty's capacitance | no pin over; worst slew 0.2812 ns at SS (R1) | sign-off command, electrical |
| Static IR drop per rail | 3% | 1.84% (VDD, 12.9 mV), 2.54% (VSS, 17.8 mV, at a register file), an estimate (release layout) | sign-off command, ir |
| Power | none (estimate for chip planning) | 328.25 mW at TT on `test=workload` as the sign-off command counts it, 99.45 mW with each register file at the specification's 1.5 mW (both estimates; release 1.1 layout; *Integration notes*) | sign-off command, power; `make power-figures` |
| DRC | no class beyond a stock block's | no judged marker in nine draws of 100 of the 496 windows (release layout; 258 rules) | sign-off command, drc |
| Whole sign-off with release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `frozen`, own checks pass (release 1.1, commit a2f13e6, clean checkout); release 1.0 (921637a) 29 passed | `make signoff SIGNOFF_BARS=--release` |
| Ports at a top timed from the hand-off views | every port meets its budget | least setup 6.95 ps at SS (`tls_rsp_data[185]`, output) and 32.02 ps (`tls_req_data[221]`, input); least hold 24.45 ps on an output and 9.97 ps on an input at FF (release 1.1 layout, CI on a2f13e6) | `make handoff-compare` |
| Hand-off SDC against the sign-off's constraints | no port more than 2 ps kinder | none more than 0.01 ps kinder, both modes and corners (release 1.1 layout, CI on a2f13e6) | `make handoff-compare` |
| `scan_en` in the shift mode | timed with its budget | setup 3,721.67 ps, hold 124.24 ps at SS and 52.69 ps at FF; 19,619 pins, 1,061 buffers, worst slew 174.7 ps at SS (release 1.1 layout) | sign-off command, slack; `make scan-enable-report` |

## RTL freeze

The RTL is frozen at commit f4d9ab5. From here an RTL change needs a reason
from a report, a review or a failing test. The frozen outline is the die of
152.982 x 306.180 um (46,840.03 um², the locked limit) with a core of
150.822 x 304.020 um and 1.08 um margins. It is written into the layout
settings (`DIE_AREA`, `CORE_AREA` in `flow/config.mk`), and the floorplan
check fails on a placed die or core that is not the frozen one. It was
derived by `scripts/floorplan_size.py` from the synthesized area: 14,832 um²
of standard cells, 1,386 um² of growth from scan flops, 262 um² of taps and
8,989 um² of macros, 25,469 um² in all, divided by 0.56 and shaped 2:1. The
script now reports in `build/flow/floorplan_size.txt` the utilization that
the frozen outline gives the current netlist, 55.5%. One RTL change after
the freeze, which kept the tile port's ready off a clock gate's enable, was
taken back because its netlist did not route (*Channel supply, macro clock
balance and the ECO's timing reference*).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, ordering model, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/macro/` holds the register file's simulation model |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `constraints/` | SDC by mode (`func`, `shift`), as release 1.0 was built and signed off |
| `eco/` | release 1.1's change to the constraints, as a patch that make applies to a copy |
| `flow/` | layout settings and stage scripts (floorplan, grid, placement, scan, clock tree, routing, the ECO of each release) |
| `scripts/` | floorplan sizing, pin order, pictures and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/` | test inputs of the own checks (`tests/cases/`) and the scan shift testbench |

## Building

| Command | What it does |
| --- | --- |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the Murphi models, with each planted fault (needs the Debian package rumur; outside CI) |
| `make synth` | synthesis at L = 4; `make synth-l8` for the sizing record |
| `make equivalence` | the synthesized netlist against the RTL |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final`, `make eco` | clock tree, routing, GDS, and the scripted timing ECO whose layout is release 1.0's |
| `make eco-constraints` | release 1.1's constraints: `eco/constraints.patch` applied to a copy of `constraints/` in `build/eco/constraints/`, which sign-off, the timing ECO and the hand-off read |
| `make timing-eco` | release 1.1's timing ECO on the release 1.0 layout, in `results/asap7/pixel_packer/timing_eco`; its layout is the one signed off and handed off. `make timing-eco-run` runs it from the release 1.0 layout as it stands |
| `make handoff` | the timing ECO, then the hand-off views in `build/handoff/` (GDS, netlist, LEF, Liberty and SPEF per corner, plain SDC per mode and corner, pin and macro tables) and their check; `make handoff-views` writes them from the ECO's results without running it |
| `make handoff-compare` | a top around each corner's timing view against the flat block, port by port, in both modes, and the flat block under each hand-off SDC against the mode's own constraints (`build/backend/handoff_compare/`) |
| `make scan-enable-report` | `scan_en`'s pins, buffers, worst slew, earliest and latest arrival and worst slacks in the shift mode at each corner (`build/backend/scan_enable/`) |
| `make signoff` | the whole sign-off and the project's own checks (`make own-checks`); `SIGNOFF_BARS=--release` applies the release bars in the same run |
| `make margins` | where the routed layout's margin lies: port paths, setup by class, clock sinks, congestion and hold buffers by stage (`build/margins/`) |
| `make power-figures` | block power by group and pictures of the static drop, from a sign-off run's tables (`SIGNOFF_OUT`) |
| `make routed-images` | pictures of the routed layout |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it) |

The tools the project needs: the team's synthesis, layout, simulation and
equivalence tools (see `tools/README.rst`), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Python 3 with pytest, and the sign-off
command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs
the design off.

## Own checks

The sign-off command does not measure everything that the specification asks
for, so the project's own scripts cover the rest. Each is seen to fail on a bad
input (a `-bad` or `-broken` target), and `make signoff` runs them after the
command.

| Check | Command | Bad input that must fail |
| --- | --- | --- |
| Clock insertion and skew at SS, TT and FF | `make check-clock-tree` | trunk's first buffer made a slow delay cell |
| SLVT share of cells | `make check-vt-share` | a DEF over the cap, and one it can't count |
| Floorplan, frozen outline, utilization, pins, macros, scan chains, layers | `make check-place` | `tests/cases/floorplan_bad.def`, and a floorplan one site wider than the frozen outline (`make check-floorplan-bad`) |
| Router DRC and routed slack against the open items | `make check-routed` | an unlisted violation, an unlisted miss, a report without a corner |
| Scan shift through every chain of the final netlist | `make scan-shift-check` | a chain that skips a register |
| Four-state reset, RTL and synthesized netlist | `make four-state four-state-netlist` | a clock gate without its reset term, a gate held closed |
| Final netlist equal to the RTL | `make equivalence-final` | (synthesized netlist: `make equivalence-broken`) |
| Read and write latency of every bank | bench, `test=latency` | mutants |
| Bank read data used only after a read, not from a holding macro output | bench, `test=random,seed=2,macro_strict` | `make bench-strict-broken`: read data taken from the held macro output |
| Tile request edges and pick exclusion in every run | bench, `test=random`, `test=tile` | `make bench-tile-late-broken`: a tile port that starts a request behind an in-flight quad one cycle late (`tests/cases/tile_start_late.patch`) |
| Tile pin register: held lookups at a granting edge, ready while a request waits | bench, `test=tile_pins` | `make bench-tile-pins-broken`: the Murphi pipeline model's faults 8 and 9 in the tile port |
| Hand-off views there and consistent with the netlist, SDC that reads alone, pin and macro tables (run by `make handoff`, not by `make signoff`) | `make check-handoff` | an abstract without one pin, a missing fast view, a fast view with the slow timing, an SDC that sources the sign-off helper, a pin table short of a pin, a macro table short of a macro |
| Timing views within 2 ps of the flat block at every port, or a named cause, and every port meeting its budget at a top around them (not run by `make signoff`) | `make handoff-compare` | one port's hold moved by 5 ps, and `tls_rsp_data[185]` 20 ps short of its budget (`make handoff-compare-bad`) |
| Hand-off SDC reading no port more than 2 ps kinder than the mode's own constraints, at the block (not run by `make signoff`) | `make handoff-compare` | an input given 5 ps more slack, and a table short of a port (`make handoff-sdc-kinder-bad`) |

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Release 1.1

Release 1.1 is commit a2f13e6. It is release 1.0's layout with a timing ECO,
and nothing before the ECO changed: no new synthesis, floorplan or clock
tree, and the RTL is the frozen one. `make timing-eco` rebuilds release 1.0's
layout from the same files and then sizes six cells on six output paths of
`tls_rsp_data`, in place. The sign-off command's `frozen` check, with
release 1.0's routed DEF as its start, holds ports, clock tree, pins, pin
order, outline, logic and placement. The changes against 1.0:

- The timing ECO, so that every port meets its budget at a top timed from
  the views, at both corners and in both modes (least output setup slack at
  the top 6.95 ps at SS, where 1.0 had -3.72 ps).
- Constraints in `eco/constraints.patch`: the ring handshake's bounds start
  at the crossing registers instead of a whole clock, and the shift mode
  times `scan_en` with its budget in place of holding it at 1
  (*Specification*, "Test", gives the scan protocol).
- The hand-off SDC counts each budget from the reference register's late or
  early arrival, and reads no port more slack than the mode's own
  constraints; `make handoff-compare` checks that, and that every port meets
  its budget at the top.
- `patience = 5` in the sign-off configuration, for the audits at SS (7 after the release, below).
- *Integration notes* give the block's power both ways, with the register
  files as the sign-off counts them (328.3 mW) and at the specification's
  1.5 mW alone (99.4 mW).
- Sixteen full-window rounds in the bench's `test=close`, which catch mutant
  17 of the third mutant draw; the bench keeps its 12 runs.

The release run was made from a clean checkout with `build/` empty; the
record and hand-off runs before it in a working checkout at the commit named:

| Run | Commit | Result |
| --- | --- | --- |
| `make timing-eco` and `signoff run --only frozen,placement,routing,power,timing --record` on its layout | 5910c40 | 12 passed; `frozen` 7 of 7 (6 cells resized, none added, removed or moved, 48 nets rerouted); setup +16.12 ps, hold +8.42 ps; `runs/signoff.csv` is its record |
| `make handoff-views check-handoff handoff-compare handoff-compare-bad handoff-sdc-kinder-bad` on that layout | b4a1f9c | all pass; every port meets its budget at a top at both corners in both modes (least 6.95 ps); no port of the hand-off SDC more than 0.01 ps kinder than the mode's own constraints |
| `.ci/run` with an empty HOME | fcd94b2 | 22 passed, 0 failed, 44 min |
| `make signoff SIGNOFF_BARS=--release` | a2f13e6 | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults; `frozen` 7 of 7 (6 cells resized, none added, removed or moved, 48 nets rerouted); `record` 18 of 18, every figure equal to `runs/signoff.csv` (setup +16.119 ps, hold +8.415 ps, 328.25 mW); own checks pass; 4 h 33 min |
| `.ci/run` with an empty HOME, beside that run | a2f13e6 | 22 passed, 0 failed, 65 min; among them `make handoff-views check-handoff check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad`, with every port meeting its budget at the top (least 6.95 ps) and none more than 0.01 ps kinder |
| `make handoff`, then `make check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad` (the release run's checkout, after it) | a2f13e6 | all pass, 14 min; at the top every port meets its budget at both corners in both modes (least 6.95 ps, `tls_rsp_data[185]`, SS); no check of the hand-off SDC more than 0.01 ps kinder than the mode's own constraints; every bad input fails its check |
| `.ci/run` with an empty HOME, nothing else running | 469d827 (a2f13e6 with its records and `patience = 7`) | 22 passed, 0 failed, 65 min |

The whole release run took 4 h 33 min on a machine of 15 cores and 48 GB (a
Xeon at 2.0 GHz), with the sign-off command at `-j 4`: 19 minutes to rebuild
synthesis, layout and the timing ECO, 4 h 9 min for the sign-off command and
6 minutes for the own checks, with CI of the same commit beside it for 65
minutes. Its longest checks are the two audits at SS, one OpenROAD thread
each, on which `sdc`, `exceptions`, `clocks` and `constrained` wait: 178
minutes for the functional mode and 186 for the shift mode (103 and 105
minutes in the record run, on the machine before this one, with only the
timing checks beside them).
Release 1.1 has `patience = 5`, which gives each audit 300 minutes, 1.6
times the longer one of its release run, so it leaves less room than a
machine twice as slow needs. The commit after it sets `patience = 7` (420
minutes) for the next release run; no release run has been made with it
(`runs/r12_release_1_1.rst`).

Open at release 1.1: mutant 105 of the second mutant draw, equivalent at
the ports and listed in `signoff/pending`; and the audits' time-out, which in
release 1.1's own run was 1.6 times the audit's time, not twice, until a
release run with `patience = 7` shows otherwise. *What is not checked* below lists
the gaps, among them the DRC windows that no draw has checked, the register
files' estimates, and the pair bits of the packer's rank that `test=close`
does not reach.

To rebuild a release, check out its commit with an empty `build/` and run
`make handoff` for the views and `make signoff SIGNOFF_BARS=--release` for
its release run: 921637a for release 1.0, whose layout is the ECO's in
`results/asap7/pixel_packer/eco`, and a2f13e6 for release 1.1, whose layout is
in `results/asap7/pixel_packer/timing_eco`.

## Release 1.0

Release 1.0 is commit 921637a. Its design and layout scripts are those of
commit 0ef6bea. The one later change is a testbench case, which failed the
gate-level runs of 0ef6bea's release run from random start states, so the
layout of both commits is one file. We call it the release layout. It differs
from R1, the layout of commit faecf5d, only in the timing ECO, whose hold
repair now adds 8 buffers where R1's added 2,420 (*Release bars, the outline
in the settings, and release 1.0*).

These runs were made from clean checkouts, with `build/` empty:

| Run | Commit | Result |
| --- | --- | --- |
| `signoff run --release` on R1 (after `make eco`), then `make own-checks` | faecf5d | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks pass; 2 h 25 min |
| `make signoff SIGNOFF_BARS=--release` | 0ef6bea | `gatesim` failed (`test=tile` on both netlists from random starts, a testbench fault, fixed in 9d18c2e), and the run was stopped there; every check that had ended before it, `slack`, `electrical`, `ir`, `routing` and `power` among them, passed |
| `make signoff SIGNOFF_BARS=--release` | 921637a | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; `record` within 2% of `runs/signoff.csv`; own checks pass; 2 h 42 min (the layout rebuilt in 10 min) |
| `make handoff`, `make check-handoff-bad handoff-compare handoff-compare-bad` (same checkout) | 921637a | all pass; every hand-off view is the same file as 0ef6bea's, and the comparison gave the same figures |
| `make handoff`, `make check-handoff-bad handoff-compare handoff-compare-bad` | 0ef6bea | every view passes its check and every bad input fails it; every port of the timing views within 2 ps of the flat block or with a named cause |
| `make signoff SIGNOFF_BARS=--release` on another machine, about 1.7 times slower, with nothing else running | 60d4165 (the release layout, byte for byte) | SIGNOFF FAIL by time-out: the functional mode's audit at SS had written 2,953 of 3,432 port rows when its 180 minutes (`patience = 3`) ran out, so `sdc`, `exceptions`, `clocks` and `constrained` ended in error and `record` missed their four figures. Every other check passed with the figures of the run of 921637a (setup +16.118 ps, hold +8.303 ps, 328.25 mW, goals 4 of 4), and every own check passed |
| `signoff run --only placement,routing,power,slack --record` on that layout | 0ef6bea | 4 passed; `runs/signoff.csv` was its record until release 1.1 |
| `.ci/run` with an empty HOME | 0ef6bea | 20 passed, 0 failed, 41 min beside the sign-off runs |
| CI (`.ci/run`) on landing | 00a4177 (921637a with later records and documents) | passed, 37 min |

The hand-off is what `make handoff` writes into `build/handoff/` from the
release layout: the GDS (the register files are empty cells, to be merged
from their own layout), the netlist, the abstract LEF, a Liberty view and a
SPEF per corner, a plain SDC per mode and corner, and the pin and macro
tables. With the floorplan scripts in `flow/`, the east-edge order in
`flow/pin_order.txt` and the SRAM power assumption in *Integration notes*,
that is the delivery to the shader-core owner. To rebuild it, check out the
release commit with an empty `build/` and run `make handoff`; `make signoff
SIGNOFF_BARS=--release` repeats the release run. The flow is deterministic at
its pinned thread counts: three checkouts (two of 0ef6bea, one of 921637a)
built the same routed DEF, byte for byte, and GDS files that differ only in
the time stamps of their records.

Open at the release, and listed in `signoff/pending`: mutant 105 of the
second mutant draw, equivalent at the ports, and two bits of `tls_rsp_data`
that miss their setup budget by 3.72 and 0.47 ps at a top timed from the
slow Liberty view, though the flat block meets them. A third mutant draw
run after the release (`--seed 3` at 921637a, 28 of 30 and 19 of 20) left
mutants 16, 17 and 102 alive; a later bench (d30edb7) catches 16 and 102,
and 17 is listed. *What is not checked*
below lists the rest.

## What is not checked

These gaps stand with the sign-off above and are not covered by any run:

- The register files are empty cells in the GDS, since the kit has no layout
  for them, and have only a typical timing view (derated by 10%) and no power
  model. Their timing, the block's power and the IR drop are estimates.
- The sign-off command's DRC deck runs on 100 of the die's 496 windows a run.
  On the release layout it passed in nine draws (the release run and `--only
  drc --seed 2` to `--seed 9`). Draws may overlap, and the command does not
  report which windows it drew, so some windows of the die may never have
  been checked.
- Its equivalence check of the final netlist rests on 20,000 random cycles for
  5 of 63,219 compare points (`u_config_regs.core_read_data`), so it is not a
  full proof there. The project's own proof (`make equivalence-final`) holds
  `scan_en` at 0 and leaves the scan outputs out.
- One set of RC rules serves the slow and the fast corner, so the two SPEF
  views carry the same values.
- Every run of the testbench follows the tile requests through their stages
  and checks the held request's pick exclusion, the start and access edges of
  a request behind an in-flight quad or a busy bank port, `tls_req_ready` and
  the store responses exactly, in `test=random` (seeds 1 and 2) as in
  `test=tile`. A load's SRAM write is not visible at the ports, so its edge is
  checked only through the reads behind it (a quad kept out until the write, a
  store queued behind it), directed in `test=tile` and wherever random traffic
  has them. A load that no read follows has its edge unchecked, and `tls_idle`
  is checked to be low while a request is held, not to rise at a given edge.
- The pipeline Murphi model has the tile port's pin register stage, but
  `make model` checks more than one tile request only with two quads (three
  requests), and the model leaves out store responses and the store limit on
  `tls_req_ready`. Its faults 8 and 9 are reproduced by `test=tile_pins`
  (*Ordering model*, "Counterexamples"), a run of the bench in `make bench`
  and in the sign-off command's bench check. `make bench-tile-pins-broken`
  puts each fault into a copy of the RTL's tile port
  (`tests/cases/held_lookup_at_grant.patch`,
  `tests/cases/ready_from_accept.patch`) and requires that run to fail with
  the RTL's own assertions off. With them on, each fault stops the run on one
  of them before any testbench check fails.
- Mutant 105 of the second mutant draw survives. It holds one bank's
  `read_pending` at 1, so that bank's read data registers load from the
  macros at every edge. The kit's timing view and model of the register file
  do not make its output hold without a read, so the bench has a strict
  macro run (`test=random,seed=2,macro_strict`) in which the output is random
  at every edge without a read and on a read of the row written at the same
  edge. The mutant survives that run too, because the read crossbar and the
  tile port take a bank's read data only in the cycle after the edge at
  which the register loads a granted read's row. The sign-off command's proof cuts the macros
  out and cannot show this, so the mutant stays listed in `signoff/pending`.
- The rounds of `test=close` that catch mutant 17 of the third draw meet
  every pair of a third- or fourth-row window entry with an entry of the
  rows between, but not pairs within one row, nor pairs whose older entry is
  in row 0 or in a higher row, which only arise once entries are reused. Of
  the 992 single inversions of a pair bit of the packer's rank, in a hand
  copy of the RTL, 644 still pass `test=close` alone; the random runs were
  not swept for them. The bench's check of `CREDIT_STALLS` allows a range
  that widens with every credit returned one at a time, and catches mutant
  91 only because `test=close` now checks the counters before those rounds
  too. Release 1.0's bench at 921637a has neither these rounds nor the
  crowded random phases of d30edb7.
- The hand-off Liberty cannot carry the reset bounds, which ignore clock
  latency, nor the flat block's credit for the clock path that an output's
  launch register shares with the budgets' reference register (9.8 to 29.3
  ps at SS on the release 1.1 layout); *Integration notes* list both. Inputs
  with a long wire inside the block read up to 7.2 ps off at a top, and two
  inputs 3.3 ps for a cause not found (`flow/handoff_listed.txt`). At a top
  every port meets its budget, the least being `tls_rsp_data[185]` at 6.95
  ps of setup at SS (`make handoff-compare` of the release 1.1 layout).
- The hand-off SDC check compares the flat block under the hand-off SDC with
  the flat block under the mode's own constraints, both timed by the router's
  timer, not with the sign-off command's own timing. The sign-off command's
  timer counts an output budget from the reference register's late arrival
  with no credit, so it reads outputs better still (49.5 ps on
  `tls_rsp_data[227]` of the release 1.0 layout, where the router's timer
  read 12.9 ps).
- The shift mode times `scan_en` for a capture at the shift period, as the
  scan protocol in *Specification* states; an at-speed capture is neither
  specified nor timed. The functional mode holds `scan_en` at 0.
- The hold repair of the tree and global route steps still pads ends that
  meet the margin. Leaving it out there saved 2,217 buffers at global route
  on R1's layout but was not taken through sign-off (*Margins of the
  signed-off layout*, trial A).
