# pixel_packer

The pixel wave packer and banked tile buffer of one shader core. Quads from the
rasterizer enter on the west edge, are packed into waves of up to 16 quads for
the shader core on the east edge, and read and write the color and depth of one
64x64 tile held in 32 SRAM macros. The tile load/store engine reaches the tile
buffer from the north edge, and a register ring on the west edge carries
configuration and counters. It is one flat level in ASAP7, with `core_clk` at
1.3 GHz (769 ps) and `ring_clk` at 200 MHz.

![Routed layout after the timing ECO](runs/images/routed.png)

**Status: signed off. Release 1.0 is commit 921637a.** `make signoff
SIGNOFF_BARS=--release` from a clean checkout of 921637a, with `build/`
empty, rebuilt the layout and gave SIGNOFF PASS under the release bars (29
checks passed, 5 not applicable), and every own check passed after it. The
RTL is frozen (see below). Register-file timing, power and drop are
estimates, because the SRAMs have only a typical timing view and no power
model. The open items, one equivalent mutant and two output bits that miss
their budget at a top timed from the Liberty views, are listed in
`signoff/pending`; the run records are in `runs/`.

## Targets against results

Figures name their layout: the release layout (commit 0ef6bea or 921637a)
or R1 (commit faecf5d, `signoff run --release`); "flow" marks the flow's own extraction, the rest are the
sign-off command's or the project's own checks.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Quads per beat L | 4 to 8 | 4 | *Trial synthesis* |
| Cells | about 82,000 (estimate) | 98,889 at synthesis | sign-off command, size |
| Outline | 2:1, 56% at the floorplan, die at most 46,840.03 um² (frozen) | 152.982 x 306.180 um, 46,840.03 um², 55.5% at the floorplan | floorplan check, sign-off goals |
| Sustained workload | at least 750 x L quads per kcycle | 4,000 (goal 3,000) | bench, `test=workload` |
| Coverage | 90% of lines and branches | 728 of 728 lines, 189 of 189 branches, no exclusion (R1) | sign-off command, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (R1, and at d30edb7); a second draw (`--seed 2`) 30 of 30, 19 of 20 at 921637a and d30edb7 (105 left, equivalent at the ports); a third draw (`--seed 3`) 28 of 30, 19 of 20 at 921637a and 29 of 30, 20 of 20 at d30edb7 (17 left, not equivalent; see `signoff/pending`) | sign-off command, mutants |
| Read latency, every bank | at most 6 cycles, equal | 4 cycles in all 8 banks | bench, `test=latency` |
| Write latency, every bank | at most 4 cycles | 3 cycles in all 8 banks | bench, `test=latency` |
| Setup at SS, placed | about -38 ps (5% of the period) | -33.9 ps, TNS -0.873 ns (RTL f4d9ab5) | flow, `3_place_timing.rpt` |
| Setup and hold, routed | 0 ps | setup +16.12 ps, hold +8.30 ps at worst over SS, TT and FF in both modes (release layout; R1 +14.97 and +11.65 ps); flow: setup +3.55 ps at SS, hold +12.6 ps at SS and +10.1 ps at FF | sign-off command, slack |
| Router DRC | 0 | 0 after routing and after the ECO | flow, `make check-routed` |
| SLVT share | at most 25% | 21.2% of 131,907 cells (release layout) | `make check-vt-share` |
| Clock insertion, skew | 380 ps, 60 ps at every corner | 368.6 and 55.4 ps at SS, 289.4 and 48.9 at TT, 249.5 and 47.1 at FF (release layout) | `make check-clock-tree` |
| Four-state reset | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state four-state-netlist` |
| Scan shift | every chain shifts | 33 chains, 19,014 flops, longest 590, no mismatch (R1, and CI on the release layout) | `make scan-shift-check` |
| Final netlist against the RTL | equivalent | EQUIVALENT (CI on the release layout) | `make equivalence-final` |
| Slew and capacitance | 0.32 ns, Liberty's capacitance | no pin over; worst slew 0.2812 ns at SS (R1) | sign-off command, electrical |
| Static IR drop per rail | 3% | 1.84% (VDD, 12.9 mV), 2.54% (VSS, 17.8 mV, at a register file), an estimate (release layout) | sign-off command, ir |
| Power | none (estimate for chip planning) | 328.3 mW at TT on `test=workload`, 84% in the register files (an estimate; release layout) | sign-off command, power; `make power-figures` |
| DRC | no class beyond a stock block's | no judged marker in nine draws of 100 of the 496 windows (release layout; 258 rules) | sign-off command, drc |
| Whole sign-off with release bars | SIGNOFF PASS | SIGNOFF PASS, 29 passed, own checks pass (release commit 921637a, clean checkout; also R1) | `make signoff SIGNOFF_BARS=--release` |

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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout settings and stage scripts (floorplan, grid, placement, scan, clock tree, routing, ECO) |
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
| `make final`, `make eco` | clock tree, routing, GDS, and the scripted timing ECO, whose layout is the one handed off |
| `make handoff` | the ECO, then the hand-off views in `build/handoff/` (GDS, netlist, LEF, Liberty and SPEF per corner, plain SDC per mode and corner, pin and macro tables) and their check; `make handoff-views` writes them from the ECO's results without running it |
| `make handoff-compare` | a top around each corner's timing view against the flat block, port by port, in both modes (`build/backend/handoff_compare/`) |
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
| Timing views within 2 ps of the flat block at every port, or a named cause (not run by `make signoff`) | `make handoff-compare` | one port's hold moved by 5 ps (`make handoff-compare-bad`) |

The design is one flat level, so flat timing across a hierarchy does not
apply.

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
| `signoff run --only placement,routing,power,slack --record` on that layout | 0ef6bea | 4 passed; `runs/signoff.csv` is its record |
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
- Mutant 17 of the third mutant draw (`--seed 3`) survives: the same-state
  bit of window entries 3 and 5 inverted in the packer's rank. It is not
  equivalent, and no run has yet filled entry 3 while entry 5 waits in
  another bank with the same state. The crowded random phases that caught
  mutants 16 and 102 of that draw were added after the release (commit
  d30edb7), so release 1.0's bench at 921637a does not have them.
- The hand-off Liberty cannot carry the reset bounds, which ignore clock
  latency, nor the flat block's credit for the clock path that an output's
  launch register shares with the budgets' reference register (5.5 to 31.6
  ps in the release layout); *Integration notes* list both. Inputs with a long
  wire inside the block read up to 7.2 ps off at a top, and two inputs 3.4 ps
  for a cause not found (`make handoff-compare` of the release layout).
  Without the flat block's credit, `tls_rsp_data[227]` and
  `tls_rsp_data[185]` miss their setup budget at a top by 3.72 and 0.47 ps
  at the slow corner in `func` (listed in `signoff/pending`); the sign-off
  command, whose timer counts output budgets from the reference register's
  late arrival, read such outputs of R1 up to 44 ps better.
- `scan_en` is held by case analysis in both modes, so its setup is timed in
  neither, nor in the timing views.
- The hold repair of the tree and global route steps still pads ends that
  meet the margin. Leaving it out there saved 2,217 buffers at global route
  on R1's layout but was not taken through sign-off (*Margins of the
  signed-off layout*, trial A).
- The hand-off SDC files count the port budgets from the mean register clock arrival, where sign-off counts them from the late
  or early arrival of the register nearest it, so they read more input slack
  at the block than sign-off did (23.2 ps at SS in the release layout, see
  *Integration notes*).
