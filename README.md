# pixel_packer

The pixel wave packer and banked tile buffer of one shader core. Quads from the
rasterizer enter on the west edge, are packed into waves of up to 16 quads for
the shader core on the east edge, and read and write the color and depth of one
64x64 tile held in 32 SRAM macros. The tile load/store engine reaches the tile
buffer from the north edge, and a register ring on the west edge carries
configuration and counters. It is one flat level in ASAP7, with `core_clk` at
1.3 GHz (769 ps) and `ring_clk` at 200 MHz.

![Routed layout of release 1.3 (make routed-images)](runs/images/routed.png)

**Status: not signed off.** Release 1.3, commit 92bcd7f, is what is handed
off. Its whole sign-off with the release bars, from a clean checkout with
`build/` empty, gave SIGNOFF PASS with 28 checks passed, and the project's
own checks passed after it (run R3), but one target of the specification is
missed: the starting utilization in the frozen outline is
59.8% against 56% (`make check-floorplan`, which allows 2 points, fails).
The window's free allocation, an RTL change after the outline was frozen,
added 16,500 synthesized cells, and three attempts on the window's size in
synthesis came no lower than 59.0%. The miss stands in `signoff/pending`
with its cause and the attempts, and so does one mutant of the testbench's
second draw that is equivalent at the ports. Every other target is met,
core_clk's insertion and skew among them (368.4 and 50.5 ps at SS, against
380 and 60). Register-file timing, power and drop are estimates, because
the SRAMs have only a typical timing view and no power model. Later
commits change the clock tree check's bad input and documents only, and
build the same layout. The run records are in `runs/`.

## Targets against results

Figures are of release 1.3's layout, which `make timing-eco` builds at this
commit, unless they name another. Run R3 is its release run, `make signoff
SIGNOFF_BARS=--release` on a clean checkout of 92bcd7f, which runs the
project's own checks after the sign-off command. "flow" marks the flow's own
extraction and timing; the project's own checks are named by their make
target. Those that `make signoff` runs (`make own-checks`) ran in R3, and
`make check-floorplan` and `make scan-enable-report` ran in the working
checkout on the same routed DEF. CI of 92bcd7f ran the hand-off comparison.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Quads per beat L | 4 to 8 | 4 | *Trial synthesis* |
| Cells | about 82,000 (estimate), at most 123,000 | 115,424 at synthesis; 112,452 as the size check counts them, buffers and ties aside | `make synth`; R3, size |
| Outline | 2:1, 56% at the floorplan, die at most 46,840.03 um² (frozen) | 152.982 x 306.180 um, 46,840.03 um²; **missed**: 59.8% at the floorplan (55.5% with the netlist it was frozen for), listed in `signoff/pending`; 62.2% placed | `make check-floorplan`, `make check-place`; R3, goals |
| Sustained workload | at least 750 x L quads per kcycle | 4,000 (goal 3,000) | bench, `test=workload`; R3, goals |
| Window room | eight quads taken whenever at most 24 are held | `quad_ready` right in every checked cycle of every run; 608 quads (L = 4) and 872 (L = 8) taken in 150 cycles with four blocked quads held | bench, every run; `test=window_room` |
| Coverage | 90% of lines and branches | 762 of 762 lines, 203 of 203 branches, no exclusion | R3, coverage |
| Mutants | 26 of 30, 14 of 20 in control | default draw 30 of 30 and 20 of 20; second draw (`--seed 2`) 30 of 30 and 19 of 20, the survivor being the equivalent one in `signoff/pending`; third draw (`--seed 3`) 30 of 30 and 19 of 20 (mutant 109, the ring stop's write data loaded at every edge; `test=ring` now catches a copy of it) | R3, mutants; `--only mutants --seed 2` and `--seed 3` at 5e9c92b (the same RTL and bench) |
| Read latency, every bank | at most 6 cycles, equal | 4 cycles in all 8 banks | bench, `test=latency` |
| Write latency, every bank | at most 4 cycles | 3 cycles in all 8 banks | bench, `test=latency` |
| Setup at SS, placed | about -38 ps (5% of the period) | +6.3 ps, TNS 0 | flow, `3_place_timing.rpt` |
| Setup and hold, routed | 0 ps | setup +3.6 ps (func, SS, input `tls_req_data[220]`), hold +4.6 ps (FF, both modes), over SS, TT and FF in both modes; shift-mode setup on the ring crossing +36.1 ps at SS; gate-level simulation of the routed netlist passes; flow: setup +2.2 ps at SS against the budgets that a top times, hold +23.6 ps at SS and +8.8 ps at FF | R3, slack, gatesim; `make check-routed` |
| Port skew at port registers | 5% of the period, 38.45 ps, in the functional mode | 32.9 ps at SS, 31.2 ps at TT and 30.6 ps at FF, latest `u_bank[2].g_read[3].data_register[62]`, none of 3,401 port registers over; ring_clk 3.8 ps | R3, clocks |
| Router DRC | 0 | 0 after routing, after the ECO and after both rounds of the timing ECO | flow, `make check-routed` |
| SLVT share | at most 25% | 13.5% of the cells | `make check-vt-share` |
| Clock insertion, skew | 380 ps, 60 ps at every corner | core_clk 368.4 and 50.5 ps at SS, 290.9 and 46.7 ps at TT, 250.1 and 44.5 ps at FF, latest sink a register file's clock pin; ring_clk 253.6 and 3.8 ps at SS | `make check-clock-tree` |
| Four-state reset | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state four-state-netlist` |
| Scan shift | every chain shifts | 33 chains, 18,971 flops, longest 588, 4,624 bits, 716 cycles, no mismatch | `make scan-shift-check` |
| Final netlist against the RTL | equivalent | EQUIVALENT; the sign-off's `rtl` proves all but 6 of 63,090 compare points and leaves those 6 bits of `u_config_regs.core_read_data` to random runs | `make equivalence-final`; R3, rtl |
| Slew and capacitance | 0.32 ns, Liberty's capacitance | no pin over in either mode at any corner; worst slew 0.2826 ns at SS, worst load 13.35 fF against 23.04 | R3, electrical |
| Static IR drop per rail | 3% | 2.47% (VDD, 17.3 mV), 2.54% (VSS, 17.8 mV), an estimate | R3, ir |
| Power | none (estimate for chip planning) | 332.21 mW at TT on `test=workload` as the sign-off command counts it, 102.9 mW with each register file at the specification's 1.5 mW alone (estimates) | R3, power; `make power-figures` on R3's tables |
| DRC | no class beyond a stock block's | no judged marker in three draws of 100 of the 496 windows (258 rules): the default draw, `--seed 2` and `--seed 3`; 92,937 markers in the default draw in 14 rules that stock blocks break too | R3, drc; `signoff run --only drc --seed 2` and `--seed 3` on the same layout |
| Whole sign-off with release bars | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: lock (no copy of the locked limits beside the clean checkout; `signoff run --only lock` in the working checkout of 4d540b2, whose limits file is 92bcd7f's, passes 2 of 2), frozen, antenna, rebuilt, levels, faults; `record` 18 of 18 within 2% of `runs/signoff.csv`; the own checks pass after it; 3 h 11 min | R3 |
| Ports at a top timed from the hand-off views | every port meets its budget | every port at both corners in both modes; least setup 3.40 ps at SS (`tls_req_data[205]`, input) and 9.22 ps (`tls_rsp_data[192]`, output), least hold 8.60 ps at FF (`quad_desc[22]`, input) | `make handoff-compare` (CI of 92bcd7f) |
| Hand-off SDC against the sign-off's constraints | no port more than 2 ps kinder | none more than 0.01 ps kinder, both modes and corners | `make handoff-compare` (CI of 92bcd7f) |
| `scan_en` in the shift mode | timed with its budget | setup 3,394.89 ps at SS, hold 93.63 ps at SS and 26.71 ps at FF; 19,576 pins, 1,031 buffers, worst slew 202.6 ps at SS | `make scan-enable-report` |

## RTL freeze

The RTL was frozen at commit f4d9ab5. From there an RTL change needs a reason
from a report, a review or a failing test. One change has such a reason: the
window took no quads while four blocked quads filled one of its eight
columns of four with 28 entries empty (`test=window_room`), so quads now go
into any free entry (commit 79a346c). It added 16,500 synthesized cells, so
the frozen outline now starts at 59.8%, a miss listed in `signoff/pending`
with its cause and the three attempts to win the area back.

The frozen outline is the die of
152.982 x 306.180 um (46,840.03 um², the locked limit) with a core of
150.822 x 304.020 um and 1.08 um margins. It is written into the layout
settings (`DIE_AREA`, `CORE_AREA` in `flow/config.mk`), and the floorplan
check fails on a placed die or core that is not the frozen one. It was
derived by `scripts/floorplan_size.py` from the synthesized area: 14,832 um²
of standard cells, 1,386 um² of growth from scan flops, 262 um² of taps and
8,989 um² of macros, 25,469 um² in all, divided by 0.56 and shaped 2:1. The
script now reports in `build/flow/floorplan_size.txt` the utilization that
the frozen outline gives the current netlist with its scan growth still to
come, 60.0% (59.8% by the floorplan check on the floorplan, where the scan
swap is done). An earlier RTL change after the freeze, which kept the tile
port's ready off a clock gate's enable, was taken back because its netlist did not route (*Channel supply, macro clock
balance and the ECO's timing reference*).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, ordering model, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/macro/` holds the register file's simulation model |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `eco/` | release 1.1's change to release 1.0's constraints, as a patch; it runs at a2f13e6 only |
| `flow/` | layout settings and stage scripts (floorplan, grid, placement, scan, clock tree, routing, the ECO and the timing ECO) |
| `scripts/` | floorplan sizing, pin order, pictures and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/` | test inputs of the own checks (`tests/cases/`) and the scan shift testbench |

## Building

| Command | What it does |
| --- | --- |
| `make bench` | the testbench's runs in Verilator; `make bench-l8` runs `test=window_room` at L = 8 |
| `make model` | the Murphi models, with each planted fault (needs the Debian package rumur; outside CI) |
| `make synth` | synthesis at L = 4; `make synth-l8` for the sizing record |
| `make equivalence` | the synthesized netlist against the RTL |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final`, `make eco` | clock tree (with the ring clock delayed towards the core clock), routing, GDS, and the scripted ECO on the routed layout (last setup, hold and slew misses) |
| `make timing-eco` | the timing ECO on the ECO's layout, which sizes the drivers of port paths against the budgets that a top times, in two rounds, the second from the first one's routed and extracted result, in `results/asap7/pixel_packer/timing_eco`; its layout is the one that the sign-off judges and that is handed off. `make timing-eco-run` runs it from the ECO's layout as it stands |
| `make handoff` | the timing ECO, then the hand-off views in `build/handoff/` (GDS, netlist, LEF, Liberty and SPEF per corner, plain SDC per mode and corner, pin and macro tables) and their check; `make handoff-views` writes them from the ECO's results without running it |
| `make handoff-compare` | a top around each corner's timing view against the flat block, port by port, in both modes, and the flat block under each hand-off SDC against the mode's own constraints (`build/backend/handoff_compare/`) |
| `make scan-enable-report` | `scan_en`'s pins, buffers, worst slew, earliest and latest arrival and worst slacks in the shift mode at each corner (`build/backend/scan_enable/`) |
| `make signoff` | the whole sign-off and the project's own checks (`make own-checks`); `SIGNOFF_BARS=--release` applies the release bars in the same run |
| `make margins` | where the routed layout's margin lies: port paths, setup by class, clock sinks, congestion and hold buffers by stage (`build/margins/`) |
| `make power-figures` | block power by group and pictures of the static drop, from a sign-off run's tables (`SIGNOFF_OUT`) |
| `make routed-images` | pictures of the routed layout |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it); it removes each layout stage's databases once no later step reads them (`make flow-prune-base-stages`, `flow-prune-after-eco`, `flow-prune-after-timing-eco`), so that its build stays under 7 GB, where the whole layout's results take about 15 GB |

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
| Clock insertion and skew at SS, TT and FF, each within its limit or an open item up to the figure it lists | `make check-clock-tree` | trunk's first buffer made a slow delay cell, alone and with its insertion at SS listed as open up to 380.5 ps |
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
| `quad_ready` against the count of held quads in every cycle, and eight quads taken with four blocked quads held, at L = 4 and 8 | bench, every run; `test=window_room`, `make bench-l8` | the window RTL of release 1.1, which fails both (*Free window allocation and shift-mode hold on the ring crossing*) |
| Hand-off views there and consistent with the netlist, SDC that reads alone, pin and macro tables (run by `make handoff`, not by `make signoff`) | `make check-handoff` | an abstract without one pin, a missing fast view, a fast view with the slow timing, an SDC that sources the sign-off helper, a pin table short of a pin, a macro table short of a macro |
| Timing views within 2 ps of the flat block at every port, or a named cause, and every port meeting its budget at a top around them (not run by `make signoff`) | `make handoff-compare` | one port's hold moved by 5 ps, and `tls_rsp_data[185]` given 50 ps less setup slack, which takes it below its budget (`make handoff-compare-bad`) |
| Hand-off SDC reading no port more than 2 ps kinder than the mode's own constraints, at the block (not run by `make signoff`) | `make handoff-compare` | an input given 5 ps more slack, and a table short of a port (`make handoff-sdc-kinder-bad`) |

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Releases

Each release is a commit whose whole sign-off with the release bars ran from
a clean checkout with `build/` empty. Its run record holds the runs in full.

| Release | Commit | Layout | Release run | Run record |
| --- | --- | --- | --- | --- |
| 1.0 | 921637a | first layout, the ECO's (`results/asap7/pixel_packer/eco`) | SIGNOFF PASS, 29 passed, 2 h 42 min | *Release bars, the outline in the settings, and release 1.0* |
| 1.1 | a2f13e6 | 1.0's layout with the timing ECO on six output paths, constraints from `eco/constraints.patch` | SIGNOFF PASS, 30 passed, `frozen` 7 of 7, 4 h 33 min | *Release 1.1: a timing ECO on the release layout* |
| 1.2 | 26404cc | new synthesis and layout in the frozen outline for the window's free allocation; clock tree 403.2 and 65.2 ps at SS, utilization 59.8% (both missed) | SIGNOFF PASS, 28 passed, 3 h 11 min; not signed off, since those targets stood missed | *Release 1.2: the new window signed off* |
| 1.3 | 92bcd7f | 1.2's netlist and placement; register files kept on the clock net while the tree is built | R3: SIGNOFF PASS, 28 passed, 3 h 11 min; not signed off, since the starting utilization stands missed | *Register files on the built clock tree, the starting utilization, and release 1.3* |

CI (`.ci/run`, own clean checkout, empty HOME) of aa7fed5 passed all 24 of
its steps in 51 minutes, and so did CI of 24f5ef0, with these documents, in
54 minutes. CI of 92bcd7f had failed one, the clock tree
check's bad input, which lowered a listed figure that the release no longer
lists; aa7fed5 gives that input a listed row of its own.

To rebuild a release, check out its commit with an empty `build/` and run
`make handoff` for the views and `make signoff SIGNOFF_BARS=--release` for
its release run. `eco/constraints.patch` is release 1.1's change to release
1.0's constraints; the constraints in `constraints/` have held it since, so it
runs at a2f13e6 only and is outside the build and CI.

`make handoff` writes the hand-off into `build/handoff/` from the release's
layout: the GDS (the register files are empty cells, to be merged from their
own layout), the netlist, the abstract LEF, a Liberty view and a SPEF per
corner, a plain SDC per mode and corner, and the pin and macro tables. With
the floorplan scripts in `flow/`, the east-edge order in `flow/pin_order.txt`
and the SRAM power assumption in *Integration notes*, that is the delivery to
the shader-core owner. The flow is deterministic at its pinned thread
counts: separate checkouts of one commit build the same routed DEF, byte for
byte.

## What is not checked

These gaps stand with the sign-off above and are not covered by any run:

- The register files are empty cells in the GDS, since the kit has no layout
  for them, and have only a typical timing view (derated by 10%) and no power
  model. Their timing, the block's power and the IR drop are estimates.
- The sign-off command's DRC deck runs on 100 of the die's 496 windows a run.
  On release 1.3's layout it passed in three draws, the default one (R3)
  and `--seed 2` and `--seed 3` (`signoff run --only drc`);
  release 1.0's layout passed nine (its release run and `--only drc --seed 2`
  to `--seed 9`). Draws may overlap, and the command does not
  report which windows it drew, so some windows of the die may never have
  been checked.
- Its equivalence check of the final netlist rests on 20,000 random cycles for
  6 of 63,090 compare points (`u_config_regs.core_read_data`, R3), so it is
  not a full proof there. The project's own proof (`make equivalence-final`) holds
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
- The rounds of `test=close` that catch mutant 17 of the third draw were
  written for the window's old columns of four, to meet pairs of entries in
  given rows. With free allocation their quads take other entries, and which
  pairs they now meet was not worked out. Of the 992 single inversions of a
  pair bit of the packer's rank, in a hand copy of release 1.1's RTL, 644
  passed `test=close` alone; this was not repeated on the new window. The
  bench's check of `CREDIT_STALLS` allows a range that widens with every
  credit returned one at a time, and catches mutant 91 only because
  `test=close` also checks the counters before those rounds.
- Mutant 21 of the default draw on the new window inverts slot 0's state
  compare in the same-state bit of entries 1 and 20 (entry 20 written from
  pin slot 0). `test=close` has a phase that writes entry 20 from slot 0 and
  from slot 1 while entry 1 waits and makes the first beat depend on that
  bit, then every pair of entry 1 or entry 20 whose quads fit under the
  24-quad limit, from slots above 0. Run W caught the mutant. The phase does
  not reach pairs with entry 0, pairs other than (1, 20) whose younger entry
  is written from slot 0, nor pairs (1, 26) to (1, 31), and the other 440 or
  so pairs are met only as random traffic meets them.
- The review of the new window (row W-1) ran a stress test of crowded
  positions with tile requests and core resets, seeds 1 to 7, which is not
  in the repository.
- The flow's extraction reads hold on the ring crossing about 10 ps kinder
  than the sign-off's. On release 1.2's layout the ring clock delay left the
  crossing 44.6 ps of hold at FF as the router's timer read it with the
  sign-off's parasitics; on release 1.3's, with three delay buffers where
  1.2 had four, the sign-off's slack check passes in the shift mode (R3),
  and the crossing alone was not measured. The sign-off's own figure for it
  is not in its report, which lists the ten worst ends.
- The hand-off Liberty cannot carry the reset bounds, which ignore clock
  latency, nor the flat block's credit for the clock path that an output's
  launch register shares with the budgets' reference register (17.1 to 38.0 ps
  at SS); *Integration notes* list both. Inputs with a long wire inside the
  block read up to 9.7 ps off at a top. At a top every port meets its
  budget, the least being `tls_req_data[205]` at 3.40 ps of setup at SS (`make handoff-compare` on this
  layout).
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
