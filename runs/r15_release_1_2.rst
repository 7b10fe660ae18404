Release 1.2: the new window signed off
======================================

This record follows *The whole sign-off on the new window, mutant 21 and the
ring clock*. It covers the release run of commit 26404cc, which becomes
release 1.2, and the change to CI's disk use that came beside it.

The release run R2
------------------

``make signoff SIGNOFF_BARS=--release`` ran in a clean clone of 26404cc with
``build/`` empty, from 22:56 to 02:07 UTC (3 h 11 min), on the machine of 15
cores and 48 GB, with the sign-off command at ``-j 4``. Make rebuilt
synthesis, the layout, the ECO and both rounds of the timing ECO in about 10
minutes, and the routed DEF is byte for byte the one that CI of aa4f2f4
built beside it. The deciding lines of its report:

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
   PASS  slack        36 of 36 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 4224 s
   PASS  exceptions   3 of 3 items passed, 10663 s
   PASS  clocks       16 of 16 items passed, 10664 s
   PASS  constrained  19 of 19 items passed, 10664 s
   PASS  sdc          21 of 21 items passed, 10667 s
   N/A   frozen       the configuration freezes nothing
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pixel_packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Of the rest, ``lock`` was not applicable (below), and the other checks (structure, design, grid, placement, crossings, lvs, equiv,
macros, coverage, electrical, parasitics, corners, bench, rtl, power, ir,
gatesim, routing, drc) passed as well. ``lock`` compares the limits with a
copy of the locked limits that lies beside a working checkout and not
beside a clone elsewhere, so it had nothing to compare there; ``signoff run
signoff/pixel_packer.toml --only lock`` in the working checkout of 2dc86c2,
whose limits file is that of 26404cc, passed 2 of 2.

Figures of R2 (from its ``report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - R2
     - Record (run W)
   * - Setup slack
     - +4.284 ps, ``tls_req_data[136]`` (func, SS)
     - +5.457 ps
   * - Hold slack
     - +4.218 ps (FF, both modes)
     - -0.396 ps (then listed)
   * - Shift mode, setup
     - +30.9 ps at SS, ``u_ring_node.ring_address[1]`` to
       ``u_config_regs.core_read_data[5]``
     - not compared
   * - Port skew, core_clk, func
     - 27.7 ps at SS, 24.3 at TT, 21.8 at FF (at most 38.45), latest
       ``u_bank[2].g_read[3].data_register[62]``, none of 3,401 over
     - 41.6 ps at SS (failed)
   * - Cells (size check)
     - 112,452 (at most 123,000, 82,000 planned); 115,392 synthesized
     - not compared
   * - Cell area
     - 20,495 um²
     - 20,738 um²
   * - Wire length
     - 1,964,400 um
     - 1,972,190 um
   * - Power (TT, ``test=workload``)
     - 332.09 mW
     - 332.72 mW
   * - Static IR drop
     - 2.51% VDD, 2.54% VSS
     - not compared
   * - Worst slew
     - 0.2781 ns (at most 0.32)
     - not compared
   * - Coverage
     - 762 of 762 lines, 203 of 203 branches
     - not compared
   * - Mutants
     - 30 of 30, 20 of 20 in control
     - not compared
   * - DRC deck
     - one draw of 100 windows, 258 rules, none judged; 91,930 markers in
       14 rules that stock blocks break too
     - not compared

The ``record`` check compared 18 figures with ``runs/signoff.csv``, W's
record, each within 2%; W's layout is the one before the ring clock delay
and the chain end's move.

After the sign-off command, ``make -k own-checks`` passed: four-state on the
RTL and the synthesized netlist, the placed floorplan, scan shift (33
chains, 0 mismatches), the clock tree (403.2 and 65.2 ps at SS, open as
listed), the SLVT share (15.5%), the routed check (DRC 0, setup +7.7 ps,
hold +11.9 and +8.2 ps in the flow) and the final netlist's equivalence
(EQUIVALENT).

Time. The checks that wait on the two audits at SS ended at 10,664 s, so
each audit took at most 178 minutes. With ``patience = 7`` the audits have
420 minutes, 2.36 times that.

CI's disk
---------

CI of 26404cc failed after 25 minutes with no space left on the device: its
build kept every stage's databases of the flow, the ECO and both rounds of
the timing ECO, about 15 GB in a local run. CI now builds the final layout,
the ECO and the timing ECO as three steps and, after each, removes the
databases, GDS and extractions that no later step reads
(``flow-prune-base-stages``, ``flow-prune-after-eco``,
``flow-prune-after-timing-eco`` in ``flow/backend.mk``); the signed layout's
database, DEF, GDS, SPEF and netlist stay, and so do the reports. CI of
aa4f2f4 in its own clean clone with an empty HOME, beside R2: 24 passed, 0
failed, 51 minutes; the build, read every 30 seconds, peaked at 6.6 GB and
ended at 6.5 GB.

The hand-off
------------

CI of aa4f2f4 ran ``make handoff-views check-handoff check-handoff-bad
handoff-compare handoff-compare-bad handoff-sdc-kinder-bad`` on the same
layout: every port meets its budget at a top at both corners in both modes,
the least being ``tls_rsp_data[158]`` at 8.62 ps of setup (output, slow,
``func``), ``tls_req_data[191]`` at 14.73 ps (input), and 9.64 ps of hold at
the fast corner (``quad_desc[209]``); no check of a hand-off SDC reads more
than 0.01 ps kinder than the mode's own constraints. The pin table places
every one of the 3,437 pins where R1's did. *Integration notes* now
describe release 1.2, with these figures, the clock arrivals of
``flow/handoff_arrival.tcl`` from the same run, and the power and drop of R2
(``make power-figures`` on R2's tables: 102.8 mW with each register file at
the specification's 1.5 mW alone).

Not run on release 1.2's layout: the second and third mutant draws, further
DRC draws, ``make margins`` and ``make scan-enable-report``.

Runs on the new window before the release
-----------------------------------------

Three faults found after release 1.1 are mended here (*Design review*,
C-17 to C-19, and the run record *Free window allocation and shift-mode hold
on the ring crossing*):

- The window stored quads in eight fixed columns of four, and four blocked
  quads in one column kept ``quad_ready`` low with 28 entries empty. Quads now
  go into the lowest free entries, and ``quad_ready`` is high after an edge at
  which at most 24 quads are held (*Interface*, "Quad input";
  *Specification*, "Window"). The change had its own review (row W-1).
- The shift mode now times hold on the ring handshake's crossing paths, and
  the flow repairs it.
- The locked limits plan 82,000 cells, so the size check's bar is 123,000.

The block was synthesized and laid out again in the frozen outline; the
constraints that release 1.1 kept as a patch are now in ``constraints/``, so
the patch (``eco/constraints.patch``) stays in the tree for release 1.1's
rebuild but is no longer part of the build or of CI; it runs at commit
a2f13e6. The flow's ECO (``flow/eco.tcl``) stays, and now repairs setup with a
15 ps margin. Release 1.1's timing ECO (``flow/timing_eco.tcl``) is needed
again: without it four bits of ``tls_rsp_data`` missed their setup budget at a
top timed from the slow view by up to 2.96 ps (CI on 5e9c92b), so it runs on
the new layout, from ``constraints/``, and its layout is the one signed off and
handed off.

The flow's hold repair on the ring crossing left the sign-off 0.4 ps short
in the shift mode at FF, because the core clock reached the crossing's
capturing registers up to 235 ps after the ring clock reached its launching
ones, and the hold delay that this needs at FF took the same paths close
to their setup bound at SS. After the clock tree, the flow now puts four
buffers on the ring clock pin's net, which bring the ring registers to
within 60 ps of the core registers' earliest percent at SS
(``flow/cts_post.tcl``), and the timing ECO runs a second round from the
first one's routed and extracted layout, since the first round's estimates
were up to 21 ps kinder than its extraction on two outputs
(``flow/backend.mk``). The whole run W then failed ``clocks`` on one port
register, the end of scan chain 1, a window pair bit on the tree's latest
branch that drives ``scan_out[1]``; the timing ECO now hangs a chain end that
comes over 25 ps after the core clock's median on the nearest ungated leaf
within 10 ps of it (``flow/timing_eco.tcl``). The trials that led there are in
the run record *The whole sign-off on the new window, mutant 21 and the ring
clock*.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make synth``
     - 79a346c
     - 115,424 cells, met by the synthesis estimate with 1 ps
   * - ``tests/run_bench.sh``, at L = 4 and at L = 8
     - af09b6a
     - 13 of 13 runs pass at each L; ``quad_ready`` wrong in 0 checked cycles
   * - ``make eco``
     - 277b028
     - placed +6.3 ps; routed and after the ECO setup +8.5 ps at SS, hold +24.5 ps at SS and +10.2 ps at FF (flow); router DRC 0
   * - sign-off P1 (``signoff run --only ...``, *Free window allocation and shift-mode hold on the ring crossing*)
     - 277b028
     - 22 passed; ``design`` failed on the bench's parameter override and its 13 runs; antenna not applicable; 46 min beside other runs
   * - ``signoff run --only lock,design``
     - af09b6a
     - both pass
   * - ``make own-checks`` on that layout
     - 277b028, clock tree check at 3f6c07e
     - four-state, floorplan and scan targets, scan shift, SLVT share, routed check and final equivalence pass; the clock tree check passes with its three misses listed
   * - ``signoff run --only drc``, ``--only mutants --seed 2``, ``--only mutants --seed 3``
     - 277b028 layout, 5e9c92b bench
     - pass, pass (30 of 30, 19 of 20), pass (30 of 30, 19 of 20)
   * - ``.ci/run`` with an empty HOME
     - 5e9c92b
     - 21 passed, 1 failed: ``handoff-compare``, four outputs short at a top by up to 2.96 ps
   * - ``make timing-eco-run``
     - c8529b9
     - 29 outputs under the margin sized up (34 cells, 66 nets routed again); port budgets -3.0 ps before and +8.5 ps after at SS; setup +8.0 ps, hold +24.5 and +10.2 ps, router DRC 0 (flow)
   * - ``make handoff-views check-handoff handoff-compare handoff-compare-bad handoff-sdc-kinder-bad``
     - c8529b9 layout, bad input at d8d8dd1
     - all pass; the least port setup at a top 8.40 ps
   * - sign-off P2
     - c8529b9
     - 15 passed; ``slack`` failed (shift hold -0.396 ps at FF); ``goals`` in error, the bench being left out of that run
   * - ``make scan-enable-report``
     - 277b028
     - setup 3,619.51 ps at SS, hold 102.80 ps at SS and 21.34 ps at FF; 19,576 pins, 1,038 buffers, worst slew 243.2 ps at SS
   * - ``.ci/run`` with an empty HOME
     - d8d8dd1
     - 22 passed, 1 failed: ``check-clock-tree``, whose listed insertion figure (388.8 ps, from the layout before the timing ECO) was 0.1 ps under the measured 388.9 ps; the figure is corrected since, and the check passes with it on the same layout; 51 min
   * - ``.ci/run`` with an empty HOME
     - 001a8cb
     - passed, 3,594 s
   * - W: ``make signoff`` (plain, ``--record``) on a clean checkout, layout rebuilt
     - 8d10c1c
     - SIGNOFF FAIL, 26 passed; ``clocks`` failed: core_clk's port skew at SS 41.6 ps against 38.45 ps; ``slack`` open: the listed shift-mode hold, -0.396 ps; the audits 212 min; own checks pass; 3 h 46 min in all, the layout rebuilt first; its record is ``runs/signoff.csv``
   * - ``make timing-eco`` with the ring clock delay and two rounds of the timing ECO
     - 4449ca2
     - ring registers 117.8 to 258.0 ps at SS at the tree step (four buffers); setup +7.7 ps at SS against a top's budgets, crossing bound +15.5 ps, hold +12.3 and +9.5 ps, router DRC 0 (flow); the same routed DEF from a second build
   * - ``signoff run --only parasitics,slack -j 2``
     - 4449ca2 layout
     - 36 of 37 items pass; the one failure was the pending row of the shift-mode hold, under which nothing failed (removed in 503631c); setup +1.6 ps, hold +4.2 ps
   * - S: ``signoff run --only size,equiv,placement,macros,grid,routing,lvs,drc,parasitics,corners,slack,electrical,power,ir,gatesim -j 4``
     - 4449ca2 layout, rows of 503631c
     - 15 passed (SIGNOFF PARTIAL), 43 min beside run W; slack 36 of 36; cell area 20,495 um², wire 1,964,372 um, power 332.1 mW
   * - ``make check-routed check-clock-tree check-vt-share check-place handoff-views check-handoff handoff-compare scan-shift-check equivalence-final``
     - 4449ca2 layout, rows of 503631c
     - all pass, with the clock tree's two SS misses listed (403.2 and 65.2 ps at SS)
   * - ``make timing-eco-run`` with the chain end's move
     - a7835ab
     - chain 1's end moved from a leaf at 400.5 ps to one near the median (351.8 ps), 39.6 um away; setup +7.7 ps, hold +11.9 and +8.2 ps, router DRC 0 (flow)
   * - S2: ``signoff run --only parasitics,slack,electrical -j 2``
     - a7835ab layout
     - 3 passed; slack 36 of 36, setup +4.3 ps, hold +4.2 ps
   * - ``make check-routed check-clock-tree check-vt-share scan-shift-check equivalence-final handoff-views check-handoff handoff-compare``
     - a7835ab layout
     - all pass; clock tree figures as on 4449ca2's layout; least port setup at a top 8.62 ps
   * - ``.ci/run`` with an empty HOME, own clean checkout
     - aa4f2f4 (a7835ab's layout; CI removes the stage databases)
     - 24 passed, 0 failed, 51 min, beside the release run; its build peaked at 6.6 GB (read every 30 s), where CI on 26404cc, which kept every stage's results, ran out of disk after 25 min

``runs/signoff.csv`` is W's record, of the layout before the ring clock
delay; the release run R2 compared its figures with it (below).
``make margins`` was not run on release 1.2's layout.

The release runs, as the README gave them
-----------------------------------------

Release 1.2 is commit 26404cc: the window's free-entry allocation, the shift
mode's hold on the ring crossing and the locked limits of 82,000 planned
cells (above), synthesized and laid out again in the frozen
outline. It was called signed off and handed off (but see the end of this record). The release run was made from a
clean checkout with ``build/`` empty, on the machine of 15 cores and 48 GB,
with the sign-off command at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R2: ``make signoff SIGNOFF_BARS=--release``
     - 26404cc
     - SIGNOFF PASS, 28 passed; not applicable: lock (no copy of the locked limits beside that checkout), frozen (the configuration freezes nothing, the layout being new), antenna, rebuilt, levels, faults; ``record`` 18 of 18 within 2% of ``runs/signoff.csv`` (setup +4.284 ps against W's +5.457, hold +4.218 against -0.396, 2% of the period being 15.4 ps; power 332.09 against 332.72 mW; cell area 20,495 against 20,738 um²); own checks pass; 3 h 11 min
   * - ``signoff run --only lock`` in the working checkout
     - 2dc86c2 (the limits file of 26404cc)
     - 2 of 2 items pass
   * - ``.ci/run`` with an empty HOME, own clean checkout, beside R2
     - aa4f2f4 (26404cc with CI's disk use; the same routed DEF byte for byte)
     - 24 passed, 0 failed, 51 min; among them ``make handoff-views check-handoff check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad``: every port meets its budget at a top at both corners in both modes (least 8.62 ps), none of the hand-off SDC more than 0.01 ps kinder
   * - ``.ci/run`` with an empty HOME, own clean checkout
     - e1c5e98 (release 1.2's records and documents)
     - 24 passed, 0 failed, 52 min
   * - ``make routed-images``, ``make power-figures`` on R2's checkout and tables
     - 26404cc
     - the routed picture of release 1.2 and the drop pictures in *Integration notes*

The whole run took 3 h 11 min: about 10 minutes to rebuild synthesis,
layout and both ECOs, 2 h 58 min for the sign-off command, of which the two
audits at SS, on which ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` wait,
took the whole (those four ended at 10,664 s), and 4 minutes for the own
checks. CI ran beside it for 51 minutes. With ``patience = 7`` each audit has
420 minutes, 2.36 times this run's 178. The run record is *Release 1.2: the
new window signed off*.

The release's hand-off is described in *Integration notes*. Open at release
1.2, listed in ``signoff/pending``: the floorplan's starting utilization
(59.8%, target 56%), core_clk's insertion and skew at SS (403.2 and 65.2
ps, limits 380 and 60), and mutant 105 of the second draw, equivalent at the
ports. The README's *What is not checked* lists the gaps.

To rebuild release 1.2, check out 26404cc with an empty ``build/`` and run
``make handoff`` for the views and ``make signoff SIGNOFF_BARS=--release`` for
its release run; its layout is in ``results/asap7/pixel_packer/timing_eco``.

Status
------

This record and the README called release 1.2 signed off. Its floorplan
check failed on the starting utilization (59.8% against 56%), and its
clock tree missed the insertion and skew limits at SS (403.2 and 65.2 ps
against 380 and 60), each listed as open. By the requirements' definition a
design with a miss standing is not signed off. The next record,
*Register files on the built clock tree, the starting utilization, and
release 1.3*, mends the clock tree and gives the attempts on the
utilization.
