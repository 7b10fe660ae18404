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
one-core-cycle setup bound, which ignores clock latency, kept its room:

.. list-table::
   :header-rows: 1

   * - Check on the ring crossing
     - Figure
     - Run
   * - Hold, shift mode, FF, worst
     - +2.7 ps (``ring_address[3]`` to ``core_read_data[14]``)
     - sign-off ``--only slack,electrical`` (layout of 2bc37e1^)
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

The whole sign-off with the release bars has not been run on this layout.
The checks that were run, and their figures, are in the README (*After
release 1.1*).
