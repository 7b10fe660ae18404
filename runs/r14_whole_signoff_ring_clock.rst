The whole sign-off on the new window, mutant 21 and the ring clock
==================================================================

This record follows *Free window allocation and shift-mode hold on the ring
crossing*. It covers the sign-off's mutant 21, which had survived the bench
on the new window, the first whole sign-off run on the new layout, and the
layout change that mends the shift-mode hold on the ring crossing.

Mutant 21
---------

The sign-off's mutant 21 inverts ``slot_same_state[1]`` in one term of the
same-state logic of window pair (1, 20), ``written_slot[second][slot] &
slot_same_state[slot][first]``. ``slot_same_state`` is eight rows of 32 bits,
slot by entry, and in the mutated netlist the inverted bit compares the
state of the quad in pin register slot 0 (``quad_desc[47:0]``) with entry 1's
state; bit 1 of the flat vector is slot 0, entry 1. The phase that the
previous record added to ``test=close`` wrote entry 20 from slot 1, and the
hand copy that it failed had the inversion on slot 1, so neither was the
sign-off's mutant.

The phase's task now takes slot 0 as well. With the window filled up to
entry 19 and entry 1 waiting, it needs one hole at entry 0: the hole's quad
is picked alone and its write-back held, a quad at the hole's position
refills entry 0 a few cycles before the quad for entry 20 arrives alone in
slot 0, and the first beat of entry 1's wave then takes entry 20 exactly when
the two share a state. ``test=close`` runs pair (1, 20) from slot 0 in both
senses ahead of the slot 1 rounds (commit 8d10c1c). A hand copy of the
window with slot 0's compare inverted in pair (1, 20) alone fails it:

.. code-block:: text

   ERROR core cycle 7786 ring cycle 1198: pair (1, 20) from slot 0: entry 20 missing from the first beat of entry 1's wave
   FAIL test=close 819 ms

and the unmutated RTL passes it. In the whole sign-off run below the default
draw caught all 50 mutants, 21 among them.

The whole sign-off run
----------------------

``make signoff`` (the whole sign-off with ``--record``, then the own checks)
ran on a clean checkout of 8d10c1c with the synthesized netlist copied in,
so that make rebuilt the layout, the ECO and the timing ECO from the
committed files (the same layout as c8529b9's). It began at 17:05:54.

It ended at 20:52:19, 3 h 46 min in all (the sign-off command's audits at SS
took 212 minutes, in both modes side by side), beside the layout trials and
run S below. The lines that decide it:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 396 s
   PASS  bench        16 of 16 items passed, 824 s
   OPEN  slack        35 of 36 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 4108 s
   PASS  mutants      2 of 2 items passed, 4355 s
   PASS  exceptions   3 of 3 items passed, 12716 s
   FAIL  clocks       15 of 16 items passed, 12716 s
           fail port_skew/func/SS/core_clk: 0.041571 ns (at most 0.03845), u_window.g_pair_row[12].g_pair[18].g_stored.age_bit$_DFFE_PP_/CLK at 0.3623, mean 0.3207; 1 of 3401 port registers over
   PASS  constrained  19 of 19 items passed, 12716 s
   PASS  sdc          21 of 21 items passed, 12718 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pixel_packer (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size (112,450 cells), structure, design,
placement, grid, crossings, equivalence with the synthesized netlist and
the RTL, the bench (12 runs), LVS, macros, electrical (worst slew 0.2831 ns),
parasitics, corners, power (332.72 mW), IR, gate-level simulation, routing,
the DRC deck (one draw of 100 windows, no judged marker, 90,061 markers in
the 14 rules that stock blocks break too) and goals. Coverage was 762 of 762
lines and 203 of 203 branches; the default mutant draw caught 30 of 30 and
20 of 20. ``slack`` was open on the listed shift-mode hold (-0.396 ps at
FF); setup was +5.46 ps. The own checks after it all passed: four-state on
the RTL and the netlist, the floorplan and placement check, scan shift (33
chains, 0 mismatches), the clock tree with its three listed misses, SLVT
15.4%, the routed check and the final equivalence. ``runs/signoff.csv`` is
this run's record (timed ends 108,848, 11 exceptions over 498 ends).

``clocks`` is new: it waits on the audits, which no earlier run on the new
window had. It holds each port register's clock arrival within 5% of the
period of the mean over the port registers, and one register of the
window's pair matrix, the age bit of pair (12, 18), came 41.6 ps after the
mean at SS, 3.1 ps over. The same register is the latest of them at TT
(36.6 ps) and FF (34.5 ps), which pass. The router's timer, given the run's
SS parasitics and counting as port registers those that an input reaches
or that reach an output, finds 3,402 of them and the same register 42.5 ps
after their mean, the next one 18.3 ps earlier. On the layout with the ring
clock delay the same measure gives 42.4 ps for the same register; the
sign-off's ``clocks`` has not been run there.

The register is a port register because it ends scan chain 1 and drives
``scan_out[1]``, which the functional mode times as an output. Its inputs
had 236 ps of setup to spare at SS, its outputs go to ``scan_out[1]``, to
itself and to the window's pick logic, and its hold at FF was at least 30 ps
on every input. The timing ECO (``flow/timing_eco.tcl``, commit a7835ab) now
finds the register behind each ``scan_out`` port and, where its clock comes
over 25 ps after the median of the core clock's registers, moves its clock
pin to the nearest leaf of the tree with no gate or inverter ahead of it
whose registers come within 10 ps of that median. A first version that did
not exclude gated leaves took a leaf built on a clock gate's output net (so
its name read), which would have clocked the register only when that gate
opened; it was seen in the log before any check ran, and the leaves are now
taken from the tree's ungated sinks. On the layout of 4449ca2 it moved chain 1's end from a leaf at 400.5
ps to one 39.6 um away, near the median of 351.8 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the router's timer with the sign-off's SS parasitics (run S2)
     - latest port register 24.7 ps after the mean
       (``u_bank[2].g_read[3].data_register[62]``), against 42.4 ps before
   * - S2: ``signoff run --only parasitics,slack,electrical -j 2``
     - 3 passed; slack 36 of 36, setup +4.3 ps (``tls_req_data[136]``),
       hold +4.2 ps; no slew or load over
   * - flow, ``make check-routed check-clock-tree check-vt-share``
     - setup +7.7 ps, hold +11.9 and +8.2 ps, router DRC 0; clock tree
       figures unchanged (403.2 and 65.2 ps at SS); SLVT 15.5%
   * - ``make scan-shift-check equivalence-final``
     - 0 mismatches; EQUIVALENT
   * - ``make handoff-views check-handoff handoff-compare``
     - pass; least port setup at a top 8.62 ps (``tls_rsp_data[158]``),
       14.73 ps on an input

The sign-off's ``clocks`` check waits on its audits and has not been run on
this layout, so the port skew is judged here only by the project's own
measure, which read W's layout 0.9 ps above the sign-off.


Shift-mode hold on the ring crossing
------------------------------------

The shift mode times hold from the ring stop's request, address and data
registers into the core (*Specification*, "Test"). At FF the core clock
reached the capturing registers up to 294 ps after its pin, and the ring
clock reached the launching ones at 59 ps, so hold repair had to put about
235 ps on these paths. The same cells take roughly 2.3 times as long at SS,
and each crossing path also has a setup bound of one core period (769 ps)
that ignores clock latency, so both checks bound the same paths at opposite
corners. On the layout of c8529b9 the flow read 10.1 ps of hold and the
sign-off -0.4 ps on ``core_read_data[14]``; the flow's view of its bound was
8.5 ps on ``core_read_data[0]``. On the new layout below, the router's timer
given the sign-off's FF parasitics reads the sign-off's least hold to
0.02 ps, so the gap lies in the flow's extraction rather than in the timer.

Four trials, each from the same netlist:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result (flow's extraction unless named)
   * - A
     - 10 ps more hold uncertainty from ``ring_clk`` to ``core_clk`` in the
       flow's constraints
     - 17 hold buffers on one crossing path; its setup bound -5.5 ps at SS
   * - C
     - A, and the ring clock delayed at its root after the tree (below)
     - bound +5.5 ps; crossing hold +62 ps at FF, although the tree step's
       repair aims at a 10 ps margin (where the excess came from was not
       found); ``core_clk`` setup -2.2 ps after the timing ECO; insertion
       401.0 ps at SS
   * - D
     - the ring clock delay alone
     - bound +15.5 ps; after the timing ECO two outputs short of their
       budget at a top by 6.64 and 3.29 ps (``tls_rsp_data[241]``,
       ``[184]``), which a second round of the timing ECO mends (below)
   * - E
     - on the routed layout of c8529b9, a clock buffer of their own for the
       26 crossing registers, in the timing ECO: first one buffer, then one
       on each of the four ring leaves that reach them
     - the registers sit on the west edge, whose rows are full; the buffers
       were legalized 27 um away, and the crossing registers' clock came 120
       and 140 ps late at FF, which broke hold into them by up to 116 ps.
       Dropped

Two rounds of the router's own tree evening on trial C's routed layout cut
``core_clk`` skew from 80.2 to 66.0 ps by that command's own measure, raised
``ring_clk``'s from 11.3 to 35.8 ps and took setup to -21.9 ps; they were
dropped.

D is the layout now built. After the tree (``flow/cts_post.tcl``), buffers
(BUFx4, RVT) go on the ring clock pin's net one at a time until the ring
registers' latest arrival at SS is within 60 ps of the core registers'
earliest percent. Four were placed: the ring registers went from 117.8 to
258.0 ps at the tree step, against 294.0 ps for the core registers' earliest
percent. The ring port budgets count from the ring registers' mean arrival,
so they move with the tree. The crossing from the core into the ring loses
as much hold, and keeps 133 ps at FF in the shift mode (the router's timer
with the sign-off's parasitics). The
timing ECO now runs two rounds, the second from the first one's routed and
extracted layout (``flow/backend.mk``): on D the first round left
``tls_rsp_data[241]`` and ``[184]`` at -6.64 and -3.29 ps after extraction,
where its own estimate had them at +14.89 and +15.18 ps, and the second
sized ten outputs. A rebuild of D from its committed scripts (4449ca2) gave
the same routed DEF byte for byte.

Runs on D (commit 4449ca2's layout):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - flow, after the timing ECO
     - setup +7.7 ps at SS (ports against the budgets that a top times),
       +36.7 ps at FF; crossing bound +15.5 ps; hold +12.3 and +9.5 ps;
       router DRC 0
   * - ``signoff run --only parasitics,slack -j 2`` (beside the whole run)
     - 36 of 37 items pass; the one failure is the pending row of the
       shift-mode hold, under which nothing fails any more (the row is
       removed since). Setup +1.6 ps (input ``tls_req_data[136]``, func,
       SS), crossing bound +30.9 ps; hold +4.2 ps (func and shift, FF,
       ``color_register[40]`` to ``entry_data[64]``)
   * - ``signoff run --only size,equiv,placement,macros,grid,routing,lvs,drc,parasitics,corners,slack,electrical,power,ir,gatesim -j 4``
       (run S, with the row removed, beside run W, 43 min)
     - 15 passed. Slack 36 of 36; size 112,452 cells; cell area 20,495 um²,
       wire 1,964,372 um; no slew or load over (worst slew 0.2781 ns at
       SS); power 332.1 mW; IR 2.51% (VDD) and 2.54% (VSS); DRC no judged
       marker in one draw of 100 windows, 91,931 in the 14 unjudged rules;
       equivalence, LVS, gate-level simulation pass
   * - the router's timer with the sign-off's FF parasitics, shift mode
     - least hold on the crossing +44.6 ps (``timeout[14]``); least hold of
       all +4.18 ps, the sign-off's figure
   * - ``make check-routed check-clock-tree check-vt-share check-place``
     - pass; ``core_clk`` insertion 403.2 ps and skew 65.2 ps at SS (listed
       misses), 321.3 and 59.3 ps at TT, 279.6 and 57.2 ps at FF;
       ``ring_clk`` 250.9 and 1.8 ps at SS; SLVT 15.5%
   * - ``make handoff-views check-handoff handoff-compare``
     - pass; at a top every port meets its budget, least setup 7.42 ps
       (``tls_rsp_data[158]``, SS) and 12.52 ps on an input
       (``tls_req_data[191]``); hand-off SDC nowhere more than 2 ps kinder
   * - ``make scan-shift-check equivalence-final``
     - 33 chains, 4,624 bits, 716 cycles, 0 mismatches; EQUIVALENT

The core clock's insertion at SS is 403.2 ps on D against 388.9 ps on the
layout of c8529b9, though both share one tree before routing (340.1 to
361.8 ps at the tree step): the latest sink is a different pair bit of the
window in each, and routing and the 5% late derate put it 14 ps apart. Its
skew at TT is now within the limit, so that open item is gone; insertion and
skew at SS stay listed with D's figures.

Not run on D with the chain end moved: the sign-off's checks other than
parasitics, slack and electrical (S2). Not run on D before that move: the
sign-off's function checks, the four audits, clocks,
goals, faults, levels and record, and ``make margins``. The record written
by run W is of the layout of 8d10c1c; run S's figures differ from it by 3.9
ps (setup) and 4.6 ps (hold), under the 2% of the period (15.4 ps) that
``record`` allows, and its cell area, wire length and power lie 1.2%, 0.4%
and 0.2% under W's.
