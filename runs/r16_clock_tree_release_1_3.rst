Register files on the built clock tree, the starting utilization, and release 1.3
==================================================================================

This record follows *Release 1.2: the new window signed off*. Release 1.2
missed three targets that release 1.1 met: core_clk's insertion and skew at
SS, and the starting utilization in the frozen outline. The first two are
mended here by a change to the clock tree step. The third is not, and this
record gives the attempts that missed it.

The clock tree
--------------

Release 1.2 measured 403.2 ps of insertion and 65.2 ps of skew at SS
(``make check-clock-tree``), and the latest sink was a pair bit of the
window. Its clock path, read in OpenROAD on release 1.2's routed DEF and
SPEF at SS (arrivals of the falling edge, counted from that edge at the
clock port, without the 5% late derate that the insertion figure adds):

.. code-block:: text

   point                                              arrival
   clock_trunk_2 output, at (100, 147) um             143.8 ps
   clkbuf_leaf_4 output                               219.7 ps
   clkbuf_4_0_0 output, BUFx16f, 12 loads, 65.7 fF    253.6 ps
   clkbuf_5_0_0 input, slew 102.5 ps                  282.4 ps
   clkbuf_5_0_0 output, BUFx8                         331.3 ps
   clkbuf_leaf_119 output                             382.6 ps
   pair bit's clock pin                               385.4 ps

Eight of the twelve loads of ``clknet_4_0_0_core_clk`` were the register
files' own clock buffers, 50 to 109 um away at the south shelf. The flow
took the register files' clock pins off the clock before the tree was
built and hung each on the built tree two levels above the leaf of its
nearest register, or three where it came late, with a buffer of its own
beside its pins (``flow/cts_post.tcl`` of release 1.2). Those long wires
loaded inner tree nets that also clock the window, and that branch came
last. The net ``clknet_4_2_0_core_clk`` in the north-west carried seven
such loads as well.

The note behind that hanging was that a tree builder puts register files on
a tree of their own, clocked well before the registers. The tree builder
in use does not: with the clock pins left on the net it takes the register
files as sinks like the registers and balances them with the rest. Commit
ae6ad03 leaves them on, and the hanging, raising and delaying of macro
buffers after the tree is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (26404cc)
     - Register files on the tree (ae6ad03)
   * - Tree step: latency by the tree builder's estimate, LVT
     - 340.1 to 361.8 ps, skew 21.7 ps
     - 340.9 to 368.6 ps, skew 27.7 ps
   * - Tree step: core_clk registers at 1%, median and 99%, SLVT
     - 294.0, 303.9 and 338.3 ps
     - 296.2, 307.2 and 319.3 ps
   * - Insertion and skew at SS (routed, ``make check-clock-tree``)
     - 403.2 and 65.2 ps
     - 368.4 and 50.5 ps
   * - at TT
     - 321.3 and 59.3 ps
     - 290.9 and 46.7 ps
   * - at FF
     - 279.6 and 57.2 ps
     - 250.1 and 44.5 ps
   * - Latest sink at SS
     - a window pair bit
     - ``u_bank[6].u_sram2.u_macro/wclk``
   * - ring_clk at SS
     - 250.9 and 1.8 ps, four delay buffers
     - 253.6 and 3.8 ps, three delay buffers
   * - Flow after the timing ECO: setup at SS, hold at SS and FF
     - +7.7, +11.9 and +8.2 ps
     - +2.2, +23.6 and +8.8 ps
   * - Sign-off slack (``signoff run --only slack,electrical``)
     - +4.284 and +4.218 ps (R2)
     - +3.6 ps at SS and +4.6 ps at FF, 36 of 36; electrical 13 of 13
   * - Power (``signoff run --only power``)
     - 332.09 mW (R2)
     - 332.21 mW

The trial layout was built with a first form of the change, which left the
hanging code in place with no pins to hang; its routed DEF is byte for byte
that of ae6ad03, and of the release run below. The two ``--only`` runs were
made on it. The one with ``clocks`` was stopped once slack and electrical
had passed, because ``clocks`` waits on the audits.

The starting utilization
------------------------

The floorplan check reads 59.8% at the floorplan, where 56% within 2 points
is asked. The outline was frozen at 55.5% for the netlist of release 1.0,
and the window's free allocation added 16,500 synthesized cells. The
utilization that ``scripts/floorplan_size.py`` reports for a netlist in the
frozen outline reads 0.2 points above the floorplan check (60.0% against
59.8%), so 58% at the check is about 58.2% there, and the netlist's area
would have to fall by about 810 um².

To see where the window's area lies, parts of it were taken out in copies of
its RTL and the whole block synthesized as ``make synth`` does (these copies
break the function and were for measuring only):

.. list-table::
   :header-rows: 1

   * - Copy of ``rtl/quad_window.sv``
     - Window alone (hierarchy kept)
     - Whole block, flat
     - Frozen core
   * - as it is
     - 6,683 um²
     - 25,677 um²
     - 60.0%
   * - each entry written from a fixed slot (no descriptor multiplexer)
     - 5,235 um²
     - not run
     - not run
   * - same-state pair bit from one slot term (no pair logic)
     - 4,859 um²
     - 24,640 um²
     - 57.7%
   * - no same-position line (``older_same_position`` held at 0)
     - 5,051 um²
     - 24,612 um²
     - 57.7%

Each of these parts is on the clock's longest paths at synthesis (the worst
end by plain timing is a pair bit's same-state input, -372 ps), and
synthesis sizes them up to meet its estimate of the clock. Even with one
whole part gone the block reads 57.7%, about 57.5% at the check.

Three attempts on the window's size, each read on its synthesized netlist
(``tools/README.rst`` names the synthesis settings of each):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flat area
     - Frozen core
     - Note
   * - 1. synthesis at its high effort (three draws gave the same
       netlist)
     - 25,206 um²
     - 59.0%
     - its own estimate then misses the clock by 113 ps
       (``u_write_xbar.port_wave[1]`` to ``u_wave_table.written_lanes[9]``)
   * - 1b. synthesis with area as its goal
     - 25,508 um²
     - 59.7%
     - clock met by the estimate
   * - 2. the window's same-state compares taken apart: a stored entry is
       compared with its stored state, and an entry written at the same edge
       through the pin slots' compares with one another, so no compare
       waits on the entry's incoming multiplexer (below)
     - 25,617 um²
     - 59.9%
     - the window alone fell to 5,990 um² with its hierarchy kept;
       59.4% at high effort
   * - 3. registers left free to merge (the synthesis script without its
       rule that keeps every register)
     - 25,476 um²
     - 59.6%
     - the sign-off's ``rtl`` check relies on the kept registers

Attempt 2 replaced the state compare of the current entry state by:

.. code-block:: systemverilog

   slot_same_stored_state[slot][entry] = pin_desc[slot][23:14] == desc[entry][23:14];
   slots_same_state[slot][other]       = pin_desc[slot][23:14] == pin_desc[other][23:14];
   slot_same_state[slot][entry] = write[entry]
                                  ? |(written_slot[entry] & slots_same_state[slot])
                                  : slot_same_stored_state[slot][entry];

None comes within 0.8 points of the target, so the RTL was left as it is,
and the miss stays listed in ``signoff/pending`` at 59.8%. Meeting it needs
a window built another way, with less logic on the entry-time paths, which
is new design work and was not started.

The release run R3
------------------

``make signoff SIGNOFF_BARS=--release`` ran in a clean clone of 92bcd7f with
``build/`` empty, from 05:27 to 08:38 UTC (3 h 11 min), on the machine of 15
cores and 48 GB, with the sign-off command at ``-j 4``, and CI beside it
twice (of 92bcd7f and of aa7fed5, 51 minutes each). Make rebuilt synthesis, the layout, the ECO and both rounds of
the timing ECO in about 12 minutes, and the routed DEF is byte for byte the
one of the working checkout. The deciding lines of its report:

.. code-block:: text

   PASS  size         2 of 2 items passed, 35 s
   PASS  slack        36 of 36 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 3881 s
   PASS  mutants      2 of 2 items passed, 4061 s
   PASS  exceptions   3 of 3 items passed, 10520 s
   PASS  clocks       16 of 16 items passed, 10521 s
   PASS  constrained  19 of 19 items passed, 10521 s
   PASS  sdc          21 of 21 items passed, 10523 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pixel_packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks (structure, design, placement, grid, coverage, crossings,
equiv, lvs, bench, rtl, macros, electrical, parasitics, corners, power, ir,
routing, gatesim) passed as well. ``lock`` had no copy of the locked limits
beside the clone; ``signoff run --only lock`` in the working checkout of
4d540b2, whose limits file is that of 92bcd7f, passed 2 of 2.

.. list-table::
   :header-rows: 1

   * - Item
     - R3
     - R2 (release 1.2)
     - Record (run W)
   * - Setup slack
     - +3.611 ps, ``tls_req_data[220]`` (func, SS)
     - +4.284 ps
     - +5.457 ps
   * - Hold slack
     - +4.622 ps (FF, both modes)
     - +4.218 ps
     - -0.396 ps
   * - Shift mode, setup on the ring crossing
     - +36.1 ps at SS
     - +30.9 ps
     - not compared
   * - Port skew, core_clk, func
     - 32.9 ps at SS, 31.2 at TT, 30.6 at FF (at most 38.45), latest
       ``u_bank[2].g_read[3].data_register[62]``, none of 3,401 over
     - 27.7 ps at SS
     - 41.6 ps at SS (failed)
   * - Clock slew at TT
     - 29.5 ps (at most 60)
     - not read
     - not compared
   * - Cells (size check)
     - 112,452; 115,392 synthesized
     - the same
     - 115,392 synthesized
   * - Cell area
     - 20,698 um²
     - 20,495 um²
     - 20,738 um²
   * - Wire length
     - 1,987,500 um
     - 1,964,400 um
     - 1,972,190 um
   * - Power (TT, ``test=workload``)
     - 332.21 mW, clock tree 11.63 mW
     - 332.09 mW
     - 332.72 mW
   * - Static IR drop
     - 2.47% VDD, 2.54% VSS
     - 2.51%, 2.54%
     - not compared
   * - Worst slew and load
     - 0.2826 ns (at most 0.32), 13.35 fF (at most 23.04)
     - 0.2781 ns
     - not compared
   * - Coverage, mutants
     - 762 of 762 lines, 203 of 203 branches; 30 of 30, 20 of 20
     - the same
     - not compared
   * - DRC deck, default draw
     - none judged; 92,937 markers in 14 rules that stock blocks break too
     - none judged; 91,930
     - not compared

The ``record`` check compared 18 figures with ``runs/signoff.csv``, run W's
record, each within 2% (2% of the period for slacks). Two more draws of the
DRC deck on the same layout in the working checkout (``signoff run --only
drc --seed 2`` and ``--seed 3``, 17 minutes each) passed, with 95,861 and
96,065 unjudged markers.

After the sign-off command, ``make -k own-checks`` passed: four-state on the
RTL and the synthesized netlist, the placed floorplan (62.2% placed, which
``check-place`` reports without judging), scan shift (33 chains, 4,624 bits,
0 mismatches), the clock tree (368.4 and 50.5 ps at SS, no open item), the
SLVT share (13.5%), the routed check (DRC 0, setup +2.2 ps, hold +23.6 and
+8.8 ps in the flow) and the final netlist's equivalence (EQUIVALENT).
``make check-floorplan``, which ``make signoff`` does not run, fails on the
starting utilization as listed (59.8%).

The checks that wait on the two audits at SS ended at 10,521 s, so each
audit took at most 175 minutes of the 420 that ``patience = 7`` gives.

The hand-off
------------

``make handoff-views check-handoff handoff-compare`` on the same layout in
the working checkout, and again in CI of 92bcd7f with the same figures:
every view passes its check, every port meets its budget at a top at both
corners in both modes, and no check of a hand-off SDC reads more than 0.01
ps kinder than the mode's own constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (CI of aa4f2f4)
     - Release 1.3
   * - Least output setup at a top, slow
     - 8.62 ps, ``tls_rsp_data[158]``
     - 9.22 ps, ``tls_rsp_data[192]``
   * - Least input setup at a top, slow
     - 14.73 ps, ``tls_req_data[191]``
     - 3.40 ps, ``tls_req_data[205]``
   * - Least input hold at a top, fast
     - 9.64 ps, ``quad_desc[209]``
     - 8.60 ps, ``quad_desc[22]``
   * - Mean core_clk register arrival, slow and fast
     - 329.8 and 222.0 ps
     - 309.5 and 203.4 ps
   * - Checks within 2 ps of the flat block, slow, ``func``
     - 3,276 of 6,870
     - 3,447 of 6,870

The tile port's input data now has the least setup of all ports, 3.5 ps at
the block under the hand-off SDC (``tls_req_data[205]``), where release
1.2's least input had 14.7 ps. The netlist and placement are the same, so
the change comes with the new tree and the repairs after it; which part
moved those registers' slack was not traced. The sign-off's own least
setup slack is on the same port group (below).

CI
--

CI of 92bcd7f (own clean clone, empty HOME, beside R3): 23 passed, 1
failed, 51 min. The failure was ``check-clock-tree-bad``: its second bad
input lowered the listed insertion figure in a copy of ``signoff/pending``,
and with the clock rows gone there was none to lower. The check itself
passed on the layout (368.4 and 50.5 ps at SS). Commit aa7fed5 gives that
bad input its own row, listing the slow-trunk layout's insertion at SS as
open up to 380.5 ps, and the check must fail it with "insertion over"; it
does (538.5 ps measured). CI of aa7fed5 (own clean clone, empty HOME, beside
R3): 24 passed, 0 failed, 51 min. CI of 24f5ef0 (the release's documents):
24 passed, 0 failed, 54 min.

Not run on release 1.3's layout: DRC draws beyond the three above, ``make
margins``, and a measure of the ring crossing's own hold. The second and
third mutant draws ran at 5e9c92b, whose RTL and testbench are this
release's.
