Hand-off timing views against the flat block
============================================

The hand-off Liberty views had only been checked against the netlist, and
were thought to read hold 4 to 6 ps short at some inputs because they are
written without the specification's drivers. This record times a top around
each view against the flat block, port by port, at both corners and in both
modes. The layout is that of a clean checkout of commit faecf5d (``make
eco``), copied and given ``make handoff-views handoff-compare`` at commit
0de16a0. The flat block is the hand-off netlist with its own hand-off SPEF
and the modes' constraints. The top instantiates the view and applies the
same budgets, drivers and loads at its ports, counting the budgets from the
flat block's reference register arrival.

Drivers and derates
-------------------

Written with the drivers, without them, or with a 100 ps input transition on
every input, the views of both corners came out the same. Their checks and
arcs are tables over each pin's slew, so the drivers were not the cause. The cause was the
derates. The router keeps the block's 5% derates in the views' setup and hold
checks but leaves them out of the clock-to-output and clock tree arcs, while
*Integration* told the top not to derate the block again. A top that did as
told read the outputs' late arcs about 30 ps short and their early arcs about
29 ps long, and the clock insertion 13 ps late (earliest) and 16.5 ps early
(latest) at the slow corner:

.. code-block:: text

   quad_ready, slow, late arc:  view 616.20 ps   flat 646.73 ps   flat / 1.05 = 615.9 ps
   core_clk latency, slow:      view 282.06 / 352.06 ps   flat 269.07 / 368.60 ps

Each view now has those arcs scaled by the constraints' early and late
derates after it is written (commit 00a8623), and the top derates only its own
cells.

Comparison
----------

.. list-table:: Worst difference, top less flat, over all ports but the outputs and the resets (ps)
   :header-rows: 1

   * - Corner, mode
     - Checks
     - Within 2 ps
     - Setup
     - Hold
     - Clock arrival
     - Outputs, before (views of faecf5d)
   * - slow, func
     - 6,870
     - 3,639
     - -7.93 to +3.33
     - -0.43 to +7.61
     - within 0.18
     - -6.78 to +14.13
   * - slow, shift
     - 6,870
     - 3,639
     - -7.93 to +3.33
     - -0.43 to +7.61
     - within 0.18
     - -6.78 to +14.13
   * - fast, func
     - 6,870
     - 3,586
     - -6.74 to +0.16
     - -0.14 to +6.63
     - within 0.06
     - -7.65 to +10.00
   * - fast, shift
     - 6,870
     - 3,586
     - -6.74 to +0.16
     - -0.14 to +6.63
     - within 0.06
     - -7.65 to +10.00

The ports further off than 2 ps, by cause:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow
     - Fast
     - Cause
   * - every output, setup and hold (3,076 checks)
     - 9.8 to 29.3 ps worse
     - 5.5 to 20.4 ps worse
     - the flat block credits the clock path that the launch register shares
       with the budgets' reference register; after that credit the outputs
       agree within 0.88 ps (slow) and 0.56 ps (fast)
   * - inputs with a long wire inside the block, mostly ``quad_desc`` and
       ``wb_data`` (93 slow, 131 fast)
     - up to 7.9 ps
     - up to 6.7 ps
     - Liberty gives the wire to the top as a lumped capacitance, so the
       top's driver sees all of it and the pin's slew is 5% or more below the
       flat port's
   * - ``core_rst_n``, ``ring_rst_n``
     - 104 and 102 ps better
     - 67 ps better
     - the 500 ps bound ignores clock latency, which is inside the view's
       check
   * - ``quad_valid[0]``, ``quad_valid[1]``, setup
     - 3.3 ps better
     - within 2 ps
     - not found: the view's table reads 76 ps where the flat path needs 79
       ps, at the same slews

Without that credit, two outputs of the north tile port miss their setup
budget at the slow corner in ``func`` at the top: ``tls_rsp_data[227]`` by
2.38 ps and ``tls_rsp_data[185]`` by 0.66 ps, where the flat block gives
+14.18 and +15.49 ps. Every other port meets its budget at the top, the
next being ``tls_rsp_data[184]`` with 1.77 ps of setup (slow); the least hold
is 12.26 ps (fast, ``ring_in_data[12]``).

The shift mode gives the same holds and the same classes as the functional
mode, with the one view per corner and the shift constraints at the top.
*Integration* lists the bounds that Liberty cannot carry and the reference
arrivals that a top needs.

The same comparison in OpenROAD (``LAYOUT_TOOL=openroad``, slow corner,
``func``) gave the top's slacks within 0.23 ps of the router's, and the flat
block's inputs within 0.52 ps. Its flat outputs read 18.5 to 44.9 ps better
than the top, not 9.8 to 29.3 ps, because OpenROAD counts an output's
maximum delay from the reference register's late arrival and its minimum
delay from the early one, and takes no credit for shared clock path:

.. code-block:: text

   tls_rsp_data[185], setup, slow   flat: router 15.49 ps, OpenROAD 43.21 ps
                                    top:  router -0.66 ps, OpenROAD -0.89 ps
   reference register arrival       288.1 ps early, 331.9 ps late

The sign-off command times the block in OpenROAD, so its output slacks carry
that spread of the reference register's clock path, about 44 ps at the slow
corner.

What was not checked
--------------------

The top has no wires of its own and no SPEF, so the top's driver sees the
view's pin capacitance alone. The whole comparison ran in the router's timer,
and in OpenROAD only at the slow corner in ``func``; the sign-off command was
not run on the views. The views' pulse width and
minimum period arcs, their capacitance and transition limits and the register
files' internal timing were not compared. Both SPEF files hold the same
values, so the fast corner repeats the slow corner's wires.
