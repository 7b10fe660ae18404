Free window allocation and shift-mode hold on the ring crossing
===============================================================

After release 1.1 three faults were found (*Design review*, C-17 to C-19).
The window refused quads while 28 of its 32 entries were empty, the shift
mode did not time hold on the ring handshake's crossing paths, and the
locked limits planned twice the estimated cells. The first needs an RTL
change, so the block was synthesized and laid out again inside the frozen
outline. Release 1.1's timing ECO and constraint patch are not part of this
layout; their files stay in the tree and run at a2f13e6.

The window
----------

The 32 entries were eight columns of four, and the quad of rank r in the
west pin register always went to column (pointer + r) mod 8. Eight quads a
cycle move the pointer by eight, so slot 0's quad landed in one column every
cycle. ``quad_ready`` needed room in every column, and four quads blocked
behind held write-backs filled that column. ``test=window_room`` gives that
input (32 quads picked with their write-backs held, then four cycles of eight
quads with slot 0 at an in-flight position). On the old RTL it took 0 quads in
the 150 cycles after the window was left with those four, at L = 4 and 8:

.. code-block:: text

   quad_ready 0 in cycle 281, expected 1 with 20 quads held at its edge
   window_room: quad_ready low in cycles 299 to 303 with only the four blocked quads held from edge 299
   window_room: 0 quads accepted in 150 cycles of eight offered with four blocked, expected at least 150

A window that takes eight quads whenever it has room must let any quad enter
any free entry. Quads now go into the lowest free entries in rank order, and
which entry takes each rank is found a cycle ahead by a prefix count and
registered. ``quad_ready`` is high after an edge at which at most 24 quads
are held, counting a quad picked at that edge. The bench checks that rule
exactly in every cycle of every run, and ``test=window_room`` then takes 608
quads in its 150 cycles at L = 4 and 872 at L = 8.

Free allocation puts an 8-to-1 multiplexer in front of every entry, and the
pair matrices' entry-time bits then come from any of eight slots. Four
versions were synthesized (cells and the synthesis estimate of the worst
path at 769 ps):

.. list-table::
   :header-rows: 1

   * - Window
     - Cells
     - Estimate
   * - Columns, as released (98,921 cells, f4d9ab5)
     - 98,921
     - +7 ps
   * - Free entries, same-position matrix, compares from rank-ordered quads
     - 121,312
     - -25 ps
   * - Same-position count per entry, decremented at each pick there
     - 111,882
     - -264 ps, in the 32-input count
   * - Predecessor and tail per entry, compares from rank-ordered quads
     - 119,758
     - -116 ps
   * - Predecessor and tail, compares from the pin register's slots
     - 115,424
     - +1 ps

The same-position matrix gave way to a line per position, in which each
entry keeps the entry just older at its position and the youngest is the
tail. Comparing from the pin register's slots instead of the rank-ordered
quads took three levels out of every compare. The bench passes all 13 runs
at L = 4 and at L = 8 on the last version (commit 79a346c and later).

Shift-mode hold on the ring crossing
------------------------------------

The shift SDC now times hold from the ring crossing registers to
``core_clk`` and back. The flow's constraints keep that check too, so that
the flow's hold repair sees it; the functional mode still false-paths it
between its unrelated clocks.

The first layout run lost the crossing bounds. The scan swap after the
floorplan replaces the crossing registers, and the flow then dropped the
``set_max_delay`` that named them, leaving a 155 ps setup check between the
two clocks (placement WNS -146.2 ps from ``u_ring_node.ring_address[4]`` to
``u_config_regs.core_read_data[0]``). In the flow's constraints the bounds
now start at each clock, as release 1.0's did.

At FF the core clock reaches ``core_read_data`` up to 294 ps after the port
and the ring clock its crossing registers at 59 ps, so a crossing path needs
about 215 ps of delay at FF. Hold repair added it with delay buffers, and the
one-core-cycle setup bound, which ignores clock latency, kept its room. The
flow's extraction reads at least 10 ps more hold slack on these paths than
the sign-off's, so the repair stops near the sign-off's zero, and later ECOs
move it either way:

.. list-table::
   :header-rows: 1

   * - Check on the ring crossing
     - Figure
     - Run
   * - Hold, shift mode, FF, worst
     - +2.7 ps (``ring_address[3]`` to ``core_read_data[14]``)
     - sign-off ``--only slack,electrical`` (layout of 2bc37e1^)
   * - Same, after the ECO's 15 ps setup margin
     - +0.015 ps (``ring_address[0]`` to ``core_read_data[14]``)
     - sign-off run P1 (layout of 277b028)
   * - Same, after the timing ECO
     - -0.396 ps, a miss listed in ``signoff/pending``
     - sign-off run P2 (layout of c8529b9)
   * - Setup bound, shift mode, SS, worst
     - +12.9 ps (``ring_write_data[15]`` to ``timeout[15]``)
     - same run
   * - Setup bound in the flow, SS
     - +8.5 ps
     - flow, ``6_final_slack.rpt`` of 277b028

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage (layout of 277b028)
     - Figure
   * - Floorplan utilization
     - 59.8% (target 56%, listed in ``signoff/pending``)
   * - Placed utilization
     - 62.2%
   * - Placed WNS, SS, ideal clocks
     - +6.3 ps, TNS 0
   * - Global route
     - WNS -91.8 ps (a crossbar driver into a register file's data pin),
       wire 2.32 m
   * - Router DRC after routing and after the ECO
     - 0 and 0
   * - Flow after the ECO, SS setup / SS hold / FF hold
     - +9.5 / +24.5 / +10.2 ps

The ECO's setup repair first stopped 7 ps short after routing (flow -7.41
ps, sign-off -9.6 ps, ``u_write_xbar.bank_write_valid[7]`` to a register
file's ``wdata_in[50]`` through an AO32x1 driving a 17.5 fF wire). Its margin
went from 5 to 15 ps, and the router's price of the period from its default
to 20, after which the flow read +9.5 ps.

Ports at a top
--------------

CI on 5e9c92b timed a top around the slow timing view of that layout, and
four bits of ``tls_rsp_data`` came out short of their setup budget, as two
did in release 1.0:

.. code-block:: text

   FAIL slow func: 3428 of 6870 checks within 2 ps; 3076 reference, 364 wire, 2 bound
     short at the top: tls_rsp_data[254] setup -2.96 ps
     short at the top: tls_rsp_data[186] setup -2.13 ps
     short at the top: tls_rsp_data[167] setup -1.07 ps
     short at the top: tls_rsp_data[179] setup -0.03 ps

Release 1.1's timing ECO repairs exactly that, so it runs again on the new
layout, now reading ``constraints/``. It took the port budgets from -3.0 ps to
+8.5 ps at SS in the flow, with setup +8.0 ps, hold +24.5 ps at SS and +10.2
ps at FF and no router DRC violation after it (``make timing-eco-run`` at
c8529b9, ``6_eco.rpt`` and ``6_final_slack.rpt`` of the variant).

Mutants
-------

The default draw of sign-off run P1 (commit 277b028) caught 29 of 30 and 20
of 20. Mutant 21 inverted the same-state bit of entries 1 and 20 when entry
20 is written from pin slot 1. ``test=close`` now writes entry 20 from slot 1
while entry 1 waits, so that the wave's first beat takes entry 20 exactly
when the two share a state, and then meets every pair of entry 1 or entry 20
whose quads fit; a hand copy of the window with that inversion fails it,
but the sign-off's own mutant 21 still survived the bench in CI on d8d8dd1,
for a reason not found. The
second draw (``--seed 2``) caught 30 of 30 and 19 of 20, its survivor being
the stuck ``read_pending`` of bank 5 listed in ``signoff/pending``. The third
draw (``--seed 3``) caught 30 of 30 and 19 of 20. Its survivor, 109, loaded
the ring stop's write data at every ring edge instead of at the access's
start. At the rated clocks the core takes the write 2 ns after the request,
before the next ring edge, so no port could see it; ``test=ring`` now slows
the core clock to 12 ns for one write, sends five other flits behind it, and
reads the register back, which that copy fails.

The whole sign-off with the release bars has not been run on this layout.
The checks that were run, and their figures, are in the README (*After
release 1.1*).
