Slew drivers in the ECO, and the first SIGNOFF PASS
====================================================

The whole sign-off of commit c2f4cba left one class open, ``electrical``, on a
single pin:

.. code-block:: text

   max slew
   Pin                                        Limit        Slew       Slack
   load_slew79707/A                        0.320000    0.358854   -0.038854 (VIOLATED)

Cause
-----

The net ``net66287`` is two pins long. Its driver, the slew buffer
``load_slew77639`` (BUFx2), stands at (95.4, 6.5) um in the channel of banks 6
and 7, and its load, a second slew buffer, at (118.8, 7.0) um, but the route
goes round the south shelf's east end, where M6 is full. The ECO's third round
saw the pin at 0.378 ns on its input extraction, and its repair only swapped
the driver from RVT to LVT. The pin stayed at 0.380 ns in the flow and 0.3589
ns in sign-off. The repair judges such a net by its global route, not by the
detour that detailed routing took, so it does not size the driver up.

Fix
---

Each ECO round now lists the drivers of the pins that are over the slew limit
on its input extraction. After the repairs it sizes each to the smallest cell
of the same family and threshold with at least twice the drive (commit
034a65d). The regular expression and the cell choice are in ``flow/eco.tcl``.
A cell with no such larger size gets a warning and is left.

One extra round on the layout of c2f4cba took ``load_slew77639`` from BUFx2 to
BUFx4. The flow's final report then listed no slew violator, and the sign-off
command's ``electrical`` and ``slack`` passed on it (setup +13.2 ps, hold
+11.65 ps, run with ``--only electrical,slack``).

Whole sign-off
--------------

``make signoff`` ran from a clean checkout of commit 034a65d, rebuilding the
layout from synthesis. The first ECO round resized two read data registers
(SDFHx1 to SDFHx2), the second found 13 slew violators in the flow's report
and resized ``load_slew77639`` and one more buffer to BUFx4, and after it the
report was clean, so no third round ran. The run took 2 h 15 min.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1377 s
   PASS  slack        36 of 36 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 2109 s
   PASS  drc          3 of 3 items passed, 3964 s
   PASS  mutants      2 of 2 items passed, 4146 s
   SIGNOFF PASS pixel_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - c2f4cba
     - 034a65d
   * - Slew pins over 0.32 ns at SS
     - 1 (0.3589 ns)
     - 0 (worst 0.2812 ns, ``_122727_/A3``)
   * - Setup and hold, worst over corners and modes
     - +13.7 ps, +11.65 ps
     - +14.97 ps, +11.65 ps
   * - Static drop, VDD and VSS
     - 1.83%, 2.54%
     - 1.83%, 2.54%
   * - DRC markers in judged rules (100 of 496 windows)
     - 0
     - 0
   * - Clock insertion and skew at SS (own check)
     - 369.1 ps, 55.5 ps
     - 368.6 ps, 55.4 ps
   * - SLVT share (own check)
     - 20.8%
     - 20.9%

The own checks all passed in the same run: four-state on the RTL and the
synthesized netlist, floorplan and scan targets, scan shift through 33 chains
(4,647 bits, no mismatch), clock tree at SS, TT and FF, SLVT share, router DRC
(0) and the flow's slack (setup +3.8 ps at SS, hold +11.8 ps at FF), and the
final netlist's equivalence with the RTL (EQUIVALENT).

What this run does not cover: the sign-off command's ``drc`` ran its deck on
100 of the 496 windows of the die, the register files are empty cells in the
GDS and have typical-only timing, and power and drop rest on the
specification's 1.5 mW a macro and the register file's Liberty, so both are
estimates. The sign-off command's tests of the testbench, coverage and
mutants in this run are those of 034a65d.

A second whole run, from a clean checkout of commit 2f1d8e4, which adds the
tests of the tile request edges (commits 366aa75 to 5403fcb) and the hand-off
views, gave SIGNOFF PASS in 2 h 20 min with the same layout figures (its
``--record`` output equals the one of 034a65d), 30 of 30 and 20 of 20
mutants, 728 of 728 lines and 189 of 189 branches covered, and every own
check passing.
