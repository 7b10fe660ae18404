# pixel_packer

The pixel wave packer and banked tile buffer of one shader core. Quads from the
rasterizer enter on the west edge, are packed into waves of up to 16 quads for
the shader core on the east edge, and read and write the color and depth of one
64x64 tile held in 32 SRAM macros. The tile load/store engine reaches the tile
buffer from the north edge, and a register ring on the west edge carries
configuration and counters. It is one flat level in ASAP7, with `core_clk` at
1.3 GHz (769 ps) and `ring_clk` at 200 MHz.

![Routed layout of release 1.2 (make routed-images)](runs/images/routed.png)

**Status: signed off. Release 1.2 is commit 26404cc, and it is what is
handed off.** Its whole sign-off with the release bars (`make signoff
SIGNOFF_BARS=--release`), from a clean checkout with `build/` empty, gave
SIGNOFF PASS with 28 checks passed, and the project's own checks passed
after it (run R2, *Release 1.2*). Since release 1.1 the window's RTL
changed, so that quads go into any free entry and `quad_ready` counts held
quads (the old window refused quads with 28 of its 32 entries empty), the
shift mode times hold on the ring handshake's crossing paths, and the
locked limits plan 82,000 cells. The block was synthesized and laid out
again in the frozen outline, with the ring clock delayed at its root towards
the core clock, the timing ECO in two rounds, and scan chain ends that come
late on the tree moved to a leaf near the median (*After release 1.1*).
Misses, listed in `signoff/pending` and not judged by the sign-off command:
the starting utilization of the new netlist in the frozen outline (59.8%,
target 56%), core_clk's insertion and skew at SS (403.2 and 65.2 ps, limits
380 and 60), and one mutant of the second draw that is equivalent at the
ports. Register-file timing, power and drop are estimates, because the SRAMs
have only a typical timing view and no power model. Later commits change
CI's disk use (the layout is the same) and documents only. The run records
are in `runs/`.

## Targets against results

Figures are of release 1.2's layout, which `make timing-eco` builds at this
commit (the flow with the ring clock delay, commit 1b48c77, the timing ECO in
two rounds, 4449ca2, and the chain end's move in the timing ECO, a7835ab;
the release run and CI of aa4f2f4 built the same routed DEF byte for byte),
unless they name another. Run R2 is release 1.2's release run, `make signoff
SIGNOFF_BARS=--release` on a clean checkout of 26404cc. Run W is the whole sign-off, `make signoff`, on
the layout of 8d10c1c, which is the layout of c8529b9: the same flow before
the ring clock delay and one round of the timing ECO. Run S is `signoff run
--only size,equiv,placement,macros,grid,routing,lvs,drc,parasitics,corners,slack,electrical,power,ir,gatesim`
on the layout of 4449ca2, and run S2 is `signoff run --only
parasitics,slack,electrical` on release 1.2's layout. Runs P1 and P2 are the
partial sign-off runs of *After release 1.1*. "flow" marks the flow's own
extraction, and the rest are the project's own checks; R2 ran these after the
sign-off command as `make signoff` does.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Quads per beat L | 4 to 8 | 4 | *Trial synthesis* |
| Cells | about 82,000 (estimate), at most 123,000 | 115,424 at synthesis; 112,452 as the size check counts them, buffers and ties aside | `make synth`; R2, size |
| Outline | 2:1, 56% at the floorplan, die at most 46,840.03 um² (frozen) | 152.982 x 306.180 um, 46,840.03 um²; 59.8% at the floorplan, a miss listed in `signoff/pending` (55.5% with the netlist it was frozen for) | `make check-floorplan`, R2, goals |
| Sustained workload | at least 750 x L quads per kcycle | 4,000 (goal 3,000) | bench, `test=workload`; R2, goals |
| Window room | eight quads taken whenever at most 24 are held | `quad_ready` right in every checked cycle of every run; 608 quads (L = 4) and 872 (L = 8) taken in 150 cycles with four blocked quads held | bench, every run; `test=window_room` |
| Coverage | 90% of lines and branches | 762 of 762 lines, 203 of 203 branches, no exclusion | R2, coverage |
| Mutants | 26 of 30, 14 of 20 in control | default draw 30 of 30 and 20 of 20 (R2 and W; mutant 21 caught by the new slot 0 phase of `test=close`); second draw (`--seed 2`) 30 of 30 and 19 of 20, the survivor being the equivalent one in `signoff/pending`; third draw (`--seed 3`) 30 of 30 and 19 of 20 (mutant 109, the ring stop's write data loaded at every edge; `test=ring` now catches a copy of it) | R2, W, mutants; `--only mutants --seed 2` and `--seed 3` at 5e9c92b |
| Read latency, every bank | at most 6 cycles, equal | 4 cycles in all 8 banks | bench, `test=latency` |
| Write latency, every bank | at most 4 cycles | 3 cycles in all 8 banks | bench, `test=latency` |
| Setup at SS, placed | about -38 ps (5% of the period) | +6.3 ps, TNS 0 | flow, `3_place_timing.rpt` |
| Setup and hold, routed | 0 ps | setup +4.284 ps (func, SS, input `tls_req_data[136]`), hold +4.218 ps (FF, both modes), over SS, TT and FF in both modes (R2; S2 gave the same); gate-level simulation of the routed netlist passes; flow: setup +7.7 ps at SS against the budgets that a top times, hold +11.9 ps at SS and +8.2 ps at FF; W on the layout before the ring clock delay: setup +5.46 ps, hold -0.396 ps (shift, FF, the ring crossing, then listed) | R2, slack, gatesim; `make check-routed`; W |
| Shift-mode hold on the ring crossing | 0 ps | met: hold in the shift mode +4.2 ps at FF over every path (R2); least hold on the crossing +44.6 ps at FF (`timeout[14]`, the router's timer with S's parasitics, which gives S's least hold of all to 0.02 ps), setup bound +30.9 ps at SS; -0.396 ps on the layout before the ring clock delay (W) | R2, slack; S; W |
| Port skew at port registers | 5% of the period, 38.45 ps, in the functional mode | 27.7 ps at SS, 24.3 ps at TT and 21.8 ps at FF, latest `u_bank[2].g_read[3].data_register[62]`, none of 3,401 port registers over; ring_clk 2.1 ps (R2); W's layout failed: 41.6 ps at SS on `u_window.g_pair_row[12].g_pair[18].g_stored.age_bit`, the end of scan chain 1, which drives `scan_out[1]` | R2, clocks; W |
| Router DRC | 0 | 0 after routing, after the ECO and after both rounds of the timing ECO | flow, `make check-routed` (R2) |
| SLVT share | at most 25% | 15.5% of 146,159 cells | `make check-vt-share` (R2) |
| Clock insertion, skew | 380 ps, 60 ps at every corner | core_clk 403.2 and 65.2 ps at SS, two misses listed in `signoff/pending`; 321.3 and 59.3 ps at TT, 279.6 and 57.2 ps at FF (layout of c8529b9: 388.9 and 67.8 ps at SS; release 1.1: 368.6 and 55.4 ps); ring_clk 250.9 and 1.8 ps at SS | `make check-clock-tree` (R2) |
| Four-state reset | no control output unknown after reset | pass on the RTL and the synthesized netlist | `make four-state four-state-netlist` (R2) |
| Scan shift | every chain shifts | 33 chains, 18,971 flops, longest 588, 4,624 bits, 716 cycles, no mismatch | `make scan-shift-check` (R2) |
| Final netlist against the RTL | equivalent | EQUIVALENT (the sign-off's `rtl` proves 18,965 of 18,971 registers and leaves 6 bits of `u_config_regs.core_read_data` to 64 random runs) | `make equivalence-final` (R2); R2, rtl |
| Slew and capacitance | 0.32 ns, Liberty's capacitance | no pin over in either mode at any corner; worst slew 0.2781 ns at SS, worst load 13.43 fF against 23.04 | R2, electrical |
| Static IR drop per rail | 3% | 2.51% (VDD, 17.6 mV), 2.54% (VSS, 17.8 mV), an estimate | R2, ir |
| Power | none (estimate for chip planning) | 332.09 mW at TT on `test=workload` as the sign-off command counts it, 102.8 mW with each register file at the specification's 1.5 mW alone (release 1.1: 328.25 mW; estimates) | R2, power; `make power-figures` on R2's tables |
| DRC | no class beyond a stock block's | no judged marker in one draw of 100 of the 496 windows (258 rules); 91,930 markers in 14 rules that stock blocks break too | R2, drc |
| Whole sign-off with release bars | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: lock (no copy of the locked limits beside the clean checkout; `signoff run --only lock` in the working checkout of 2dc86c2, whose limits file is 26404cc's, passes 2 of 2), frozen, antenna, rebuilt, levels, faults; `record` 18 of 18 within 2% of W's record; the own checks pass after it; 3 h 11 min | R2: `make signoff SIGNOFF_BARS=--release` on a clean checkout of 26404cc |
| Ports at a top timed from the hand-off views | every port meets its budget | every port at both corners in both modes; least setup 8.62 ps at SS (`tls_rsp_data[158]`, output) and 14.73 ps (`tls_req_data[191]`, input), least hold 9.64 ps at FF (`quad_desc[209]`, input) | `make handoff-compare` (CI of aa4f2f4) |
| Hand-off SDC against the sign-off's constraints | no port more than 2 ps kinder | none more than 0.01 ps kinder, both modes and corners | `make handoff-compare` (CI of aa4f2f4) |
| `scan_en` in the shift mode | timed with its budget | setup 3,619.51 ps at SS, hold 102.80 ps at SS and 21.34 ps at FF; 19,576 pins, 1,038 buffers, worst slew 243.2 ps at SS (layout of 277b028, before both timing ECO rounds and the ring clock delay) | `make scan-enable-report` (277b028) |

## RTL freeze

The RTL was frozen at commit f4d9ab5. From there an RTL change needs a reason
from a report, a review or a failing test. One change has such a reason: the
window took no quads while four blocked quads filled one of its eight
columns of four with 28 entries empty (`test=window_room`), so quads now go
into any free entry (commit 79a346c). It added 16,500 synthesized cells, so
the frozen outline now starts at 59.8% (listed in `signoff/pending`).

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
| `make timing-eco` | the timing ECO on the ECO's layout, which sizes the drivers of port paths against the budgets that a top times, in two rounds, the second from the first one's routed and extracted result, in `results/asap7/pixel_packer/timing_eco`; its layout is the one signed off and handed off. `make timing-eco-run` runs it from the ECO's layout as it stands |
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
| Clock insertion and skew at SS, TT and FF, each within its limit or an open item up to the figure it lists | `make check-clock-tree` | trunk's first buffer made a slow delay cell, and the listed insertion lowered to 380.5 ps |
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

## After release 1.1

Three faults found after release 1.1 are mended here (*Design review*,
C-17 to C-19, and the run record *Free window allocation and shift-mode hold
on the ring crossing*):

- The window stored quads in eight fixed columns of four, and four blocked
  quads in one column kept `quad_ready` low with 28 entries empty. Quads now
  go into the lowest free entries, and `quad_ready` is high after an edge at
  which at most 24 quads are held (*Interface*, "Quad input";
  *Specification*, "Window"). The change had its own review (row W-1).
- The shift mode now times hold on the ring handshake's crossing paths, and
  the flow repairs it.
- The locked limits plan 82,000 cells, so the size check's bar is 123,000.

The block was synthesized and laid out again in the frozen outline; the
constraints that release 1.1 kept as a patch are now in `constraints/`, so
the patch (`eco/constraints.patch`) stays in the tree for release 1.1's
rebuild but is no longer part of the build or of CI; it runs at commit
a2f13e6. The flow's ECO (`flow/eco.tcl`) stays, and now repairs setup with a
15 ps margin. Release 1.1's timing ECO (`flow/timing_eco.tcl`) is needed
again: without it four bits of `tls_rsp_data` missed their setup budget at a
top timed from the slow view by up to 2.96 ps (CI on 5e9c92b), so it runs on
the new layout, from `constraints/`, and its layout is the one signed off and
handed off.

The flow's hold repair on the ring crossing left the sign-off 0.4 ps short
in the shift mode at FF, because the core clock reached the crossing's
capturing registers up to 235 ps after the ring clock reached its launching
ones, and the hold delay that this needs at FF took the same paths close
to their setup bound at SS. After the clock tree, the flow now puts four
buffers on the ring clock pin's net, which bring the ring registers to
within 60 ps of the core registers' earliest percent at SS
(`flow/cts_post.tcl`), and the timing ECO runs a second round from the
first one's routed and extracted layout, since the first round's estimates
were up to 21 ps kinder than its extraction on two outputs
(`flow/backend.mk`). The whole run W then failed `clocks` on one port
register, the end of scan chain 1, a window pair bit on the tree's latest
branch that drives `scan_out[1]`; the timing ECO now hangs a chain end that
comes over 25 ps after the core clock's median on the nearest ungated leaf
within 10 ps of it (`flow/timing_eco.tcl`). The trials that led there are in
the run record *The whole sign-off on the new window, mutant 21 and the ring
clock*.

| Run | Commit | Result |
| --- | --- | --- |
| `make synth` | 79a346c | 115,424 cells, met by the synthesis estimate with 1 ps |
| `tests/run_bench.sh`, at L = 4 and at L = 8 | af09b6a | 13 of 13 runs pass at each L; `quad_ready` wrong in 0 checked cycles |
| `make eco` | 277b028 | placed +6.3 ps; routed and after the ECO setup +8.5 ps at SS, hold +24.5 ps at SS and +10.2 ps at FF (flow); router DRC 0 |
| sign-off P1 (`signoff run --only ...` as in the targets above) | 277b028 | 22 passed; `design` failed on the bench's parameter override and its 13 runs; antenna not applicable; 46 min beside other runs |
| `signoff run --only lock,design` | af09b6a | both pass |
| `make own-checks` on that layout | 277b028, clock tree check at 3f6c07e | four-state, floorplan and scan targets, scan shift, SLVT share, routed check and final equivalence pass; the clock tree check passes with its three misses listed |
| `signoff run --only drc`, `--only mutants --seed 2`, `--only mutants --seed 3` | 277b028 layout, 5e9c92b bench | pass, pass (30 of 30, 19 of 20), pass (30 of 30, 19 of 20) |
| `.ci/run` with an empty HOME | 5e9c92b | 21 passed, 1 failed: `handoff-compare`, four outputs short at a top by up to 2.96 ps |
| `make timing-eco-run` | c8529b9 | 29 outputs under the margin sized up (34 cells, 66 nets routed again); port budgets -3.0 ps before and +8.5 ps after at SS; setup +8.0 ps, hold +24.5 and +10.2 ps, router DRC 0 (flow) |
| `make handoff-views check-handoff handoff-compare handoff-compare-bad handoff-sdc-kinder-bad` | c8529b9 layout, bad input at d8d8dd1 | all pass; the least port setup at a top 8.40 ps |
| sign-off P2 | c8529b9 | 15 passed; `slack` failed (shift hold -0.396 ps at FF); `goals` in error, the bench being left out of that run |
| `make scan-enable-report` | 277b028 | see the targets above |
| `.ci/run` with an empty HOME | d8d8dd1 | 22 passed, 1 failed: `check-clock-tree`, whose listed insertion figure (388.8 ps, from the layout before the timing ECO) was 0.1 ps under the measured 388.9 ps; the figure is corrected since, and the check passes with it on the same layout; 51 min |
| `.ci/run` with an empty HOME | 001a8cb | passed, 3,594 s |
| W: `make signoff` (plain, `--record`) on a clean checkout, layout rebuilt | 8d10c1c | SIGNOFF FAIL, 26 passed; `clocks` failed: core_clk's port skew at SS 41.6 ps against 38.45 ps; `slack` open: the listed shift-mode hold, -0.396 ps; the audits 212 min; own checks pass; 3 h 46 min in all, the layout rebuilt first; its record is `runs/signoff.csv` |
| `make timing-eco` with the ring clock delay and two rounds of the timing ECO | 4449ca2 | ring registers 117.8 to 258.0 ps at SS at the tree step (four buffers); setup +7.7 ps at SS against a top's budgets, crossing bound +15.5 ps, hold +12.3 and +9.5 ps, router DRC 0 (flow); the same routed DEF from a second build |
| `signoff run --only parasitics,slack -j 2` | 4449ca2 layout | 36 of 37 items pass; the one failure was the pending row of the shift-mode hold, under which nothing failed (removed in 503631c); setup +1.6 ps, hold +4.2 ps |
| S: `signoff run --only size,equiv,placement,macros,grid,routing,lvs,drc,parasitics,corners,slack,electrical,power,ir,gatesim -j 4` | 4449ca2 layout, rows of 503631c | 15 passed (SIGNOFF PARTIAL), 43 min beside run W; slack 36 of 36; cell area 20,495 um², wire 1,964,372 um, power 332.1 mW |
| `make check-routed check-clock-tree check-vt-share check-place handoff-views check-handoff handoff-compare scan-shift-check equivalence-final` | 4449ca2 layout, rows of 503631c | all pass, with the clock tree's two SS misses listed (see the targets above) |
| `make timing-eco-run` with the chain end's move | a7835ab | chain 1's end moved from a leaf at 400.5 ps to one near the median (351.8 ps), 39.6 um away; setup +7.7 ps, hold +11.9 and +8.2 ps, router DRC 0 (flow) |
| S2: `signoff run --only parasitics,slack,electrical -j 2` | a7835ab layout | 3 passed; slack 36 of 36, setup +4.3 ps, hold +4.2 ps |
| `make check-routed check-clock-tree check-vt-share scan-shift-check equivalence-final handoff-views check-handoff handoff-compare` | a7835ab layout | all pass; clock tree figures as on 4449ca2's layout; least port setup at a top 8.62 ps |
| `.ci/run` with an empty HOME, own clean checkout | aa4f2f4 (a7835ab's layout; CI removes the stage databases) | 24 passed, 0 failed, 51 min, beside the release run; its build peaked at 6.6 GB (read every 30 s), where CI on 26404cc, which kept every stage's results, ran out of disk after 25 min |

`runs/signoff.csv` is W's record, of the layout before the ring clock
delay; the release run R2 compared its figures with it (*Release 1.2*).
`make margins` was not run on release 1.2's layout.

## Release 1.2

Release 1.2 is commit 26404cc: the window's free-entry allocation, the shift
mode's hold on the ring crossing and the locked limits of 82,000 planned
cells (*After release 1.1*), synthesized and laid out again in the frozen
outline. It is signed off and handed off. The release run was made from a
clean checkout with `build/` empty, on the machine of 15 cores and 48 GB,
with the sign-off command at `-j 4`:

| Run | Commit | Result |
| --- | --- | --- |
| R2: `make signoff SIGNOFF_BARS=--release` | 26404cc | SIGNOFF PASS, 28 passed; not applicable: lock (no copy of the locked limits beside that checkout), frozen (the configuration freezes nothing, the layout being new), antenna, rebuilt, levels, faults; `record` 18 of 18 within 2% of `runs/signoff.csv` (setup +4.284 ps against W's +5.457, hold +4.218 against -0.396, 2% of the period being 15.4 ps; power 332.09 against 332.72 mW; cell area 20,495 against 20,738 um²); own checks pass; 3 h 11 min |
| `signoff run --only lock` in the working checkout | 2dc86c2 (the limits file of 26404cc) | 2 of 2 items pass |
| `.ci/run` with an empty HOME, own clean checkout, beside R2 | aa4f2f4 (26404cc with CI's disk use; the same routed DEF byte for byte) | 24 passed, 0 failed, 51 min; among them `make handoff-views check-handoff check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad`: every port meets its budget at a top at both corners in both modes (least 8.62 ps), none of the hand-off SDC more than 0.01 ps kinder |
| `.ci/run` with an empty HOME, own clean checkout | e1c5e98 (release 1.2's records and documents) | 24 passed, 0 failed, 52 min |
| `make routed-images`, `make power-figures` on R2's checkout and tables | 26404cc | the routed picture above and the drop pictures in *Integration notes* |

The whole run took 3 h 11 min: about 10 minutes to rebuild synthesis,
layout and both ECOs, 2 h 58 min for the sign-off command, of which the two
audits at SS, on which `sdc`, `exceptions`, `clocks` and `constrained` wait,
took the whole (those four ended at 10,664 s), and 4 minutes for the own
checks. CI ran beside it for 51 minutes. With `patience = 7` each audit has
420 minutes, 2.36 times this run's 178. The run record is *Release 1.2: the
new window signed off*.

The release's hand-off is described in *Integration notes*. Open at release
1.2, listed in `signoff/pending`: the floorplan's starting utilization
(59.8%, target 56%), core_clk's insertion and skew at SS (403.2 and 65.2
ps, limits 380 and 60), and mutant 105 of the second draw, equivalent at the
ports. *What is not checked* below lists the gaps.

To rebuild release 1.2, check out 26404cc with an empty `build/` and run
`make handoff` for the views and `make signoff SIGNOFF_BARS=--release` for
its release run; its layout is in `results/asap7/pixel_packer/timing_eco`.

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
minutes), which release 1.2's run used: 2.36 times its audits' 178 minutes
(`runs/r12_release_1_1.rst`, *Release 1.2*).

Open at release 1.1: mutant 105 of the second mutant draw, equivalent at
the ports and listed in `signoff/pending`; and the audits' time-out, which in
release 1.1's own run was 1.6 times the audit's time, not twice (2.36 times
in release 1.2's run, with `patience = 7`). *What is not checked* below lists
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
  On release 1.2's layout it passed in one draw, the default one (R2);
  release 1.0's layout passed nine (its release run and `--only drc --seed 2`
  to `--seed 9`). Draws may overlap, and the command does not
  report which windows it drew, so some windows of the die may never have
  been checked.
- Its equivalence check of the final netlist rests on 20,000 random cycles for
  6 of 63,090 compare points (`u_config_regs.core_read_data`, R2), so it is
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
  than the sign-off's. The ring clock delay leaves the crossing 44.6 ps of
  hold at FF as the router's timer reads it with the sign-off's parasitics,
  and the sign-off's slack check passes (runs S and R2); the sign-off's own figure
  for the crossing alone is not in its report, which lists the ten worst
  ends.
- The hand-off Liberty cannot carry the reset bounds, which ignore clock
  latency, nor the flat block's credit for the clock path that an output's
  launch register shares with the budgets' reference register (19.8 to 30.3
  ps at SS on release 1.2's layout); *Integration notes* list both. Inputs
  with a long wire inside the block read up to 10.8 ps off at a top. At a
  top every port meets its budget, the least being `tls_rsp_data[158]` at
  8.62 ps of setup at SS (`make handoff-compare` in CI of aa4f2f4).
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
