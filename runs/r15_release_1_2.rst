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
