Margins of the signed-off layout, and its hold buffers
======================================================

This record looks at where the signed-off layout has its margin and where its
cells went. The layout is the ECO's, built by ``make eco`` from a clean
checkout of commit faecf5d, which gave the same figures as the sign-off runs
in *Slew drivers in the ECO*: setup +3.8 ps at SS and hold +11.8 ps at FF on
the flow's extraction, +15.0 ps and +11.65 ps in the sign-off command's
timing (``signoff run --release`` on the same layout). ``make margins``
(flow/margins.tcl, flow/margins_stage.tcl and scripts/margins.py) times the
layout on the flow's extraction, walks its netlist and reads the hold buffers
of every stage's database. Flow figures below come from it, sign-off figures
from the sign-off command's timing tables.

Setup by class
--------------

Every endpoint's worst setup path at SS, by class. A path is a port path if
it starts or ends at a port, then a macro path if it starts or ends at a
register file, then a pick loop path if it runs from the window or packer to
the window or packer, then a crossbar path if it touches either crossbar.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, flow
     - Within 20 ps of it
     - Within 20 ps of the block's worst
     - Worst, sign-off
     - Within 20 ps of it
   * - Port
     - +6.7
     - 24
     - 22
     - +15.0
     - 19
   * - Macro
     - +30.8
     - 7
     - 0
     - +43.4
     - 8
   * - Pick loop
     - +3.8
     - 46
     - 46
     - +16.1
     - 46
   * - Crossbar
     - +38.6
     - 60
     - 0
     - +47.7
     - 66
   * - Other
     - +15.8
     - 53
     - 1
     - +28.7
     - 60

The margin of the block at SS lies in two places. The pick loop (worst
``u_window.g_pair_row[0].g_pair[19].g_stored.state_bit`` to
``u_packer.left_is[11]``) sets the flow's worst, with 46 endpoints within
20 ps. The quad input ``quad_valid[4]`` to ``u_window.slot_column[62]`` sets
the sign-off's worst. The macro and crossbar paths keep 30 to 48 ps.

Every output leaves the block from a register. Of the 1,897 inputs, 18 have
logic before their first register: the eight ``quad_valid`` bits, ``wb_valid``,
the four ``wb_slot_valid`` bits, ``rd_credit``, ``tls_req_valid``,
``tls_rsp_ready``, ``ring_in_valid`` and ``scan_en``. Their paths and the time
they leave inside the block are in *Specification*, section *Budgets*. All of
them meet setup, ``quad_valid`` by the least.

Clock sinks
-----------

``make check-clock-tree`` on the ECO's layout, with the sinks placed from its
DEF (um, lower left of the cell):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Latest sink
     - Earliest sink
   * - SS
     - 368.6
     - 55.4
     - ``u_write_xbar.g_slot[1].g_half[0].port_data[62]`` at (147.5, 247.6)
     - ``u_write_xbar.xbar_select_color[11]`` at (74.1, 190.9)
   * - TT
     - 289.5
     - 49.0
     - ``u_bank[4].u_sram0.u_macro/wclk`` at (59.5, 271.5)
     - the same register
   * - FF
     - 249.5
     - 47.1
     - the same macro pin
     - the same register

At SS the latest sink is a write-back port register in the east zone, at the
east edge, and at TT and FF a register file of the north shelf. The earliest
is a crossbar select register in the middle region.

Global route
------------

.. image:: images/r10_congestion.png
   :width: 40%

The picture, written by ``make margins`` (scripts/margins.py), shows each
gcell's use of M2 to M7 together, from blue under
40% through green, yellow and red at 90% to dark red when full, with the
macros in white. M2 to M4 over the macros are left out, since the register
file blocks them. The ECO's incremental route left the stored gcell use as
the flow's global route (5_1_grt) wrote it. Of 863,496 layer gcells, 15 are
over their capacity (M2 7, M4 4, M6 2, M3 1, M5 1). The tightest:

.. list-table::
   :header-rows: 1

   * - Layer
     - Gcell (um)
     - Usage / capacity (tracks)
     - Share
   * - M6
     - (102.0, 298.1)
     - 10 / 9
     - 111%
   * - M6
     - (100.3, 38.2)
     - 10 / 9
     - 111%
   * - M4
     - (102.0, 80.4)
     - 12 / 11
     - 109%
   * - M4
     - (100.3, 212.6)
     - 12 / 11
     - 109%
   * - M4
     - (91.8, 39.3)
     - 12 / 11
     - 109%
   * - M5
     - (102.0, 232.6)
     - 13 / 12
     - 108%

They all lie at the east ends of the two shelves (x from 92 to 102 um), where
every bank's data turns toward the east zone. The other crowded areas are the
middle region's west half, about (20 to 60, 140 to 170) um, and the wave table
at about (70, 170) um. None of them is over capacity.

Hold buffers
------------

Hold buffers are the cells named ``hold*``. Each is classed by what its chain
of buffers feeds: a scan input (SI), a macro pin, a port path (from an input
port or to an output port), or any other register pin.

.. list-table::
   :header-rows: 1

   * - Stage database
     - Hold buffers
     - Added
     - Scan
     - Macro
     - Port
     - Functional
   * - 4_cts
     - 4,915
     - 4,915
     - 1,661
     - 58
     - 3,099
     - 97
   * - 5_1_grt
     - 8,656
     - 3,752
     - 1,579
     - 102
     - 1,845
     - 226
   * - 5_route, 6_final
     - 8,656
     - 0
     -
     -
     -
     -
   * - ECO
     - 11,076
     - 2,420
     - 2,202
     - 27
     - 59
     - 132

Of the 11,076 in the ECO's layout (8% of its 134,351 cells), 5,441 feed scan inputs
(49%, most in the wave table, tile port and window), 5,003 port paths (45%,
4,178 of them before the write-back port registers), 177 macro pins and 455
other registers. Sign-off's timing at FF puts most of their ends well above
the 10 ps margin:

.. list-table::
   :header-rows: 1

   * - Endpoints, sign-off hold at FF
     - 10 to 13 ps
     - 13 to 20 ps
     - 20 to 30 ps
     - 30 to 50 ps
     - 50 ps and more
   * - Scan inputs
     - 13
     - 2,512
     - 8,025
     - 7,487
     - 977
   * - Port paths
     - 3
     - 4
     - 607
     - 1,137
     - 173

Causes
------

*Padding at ends that already meet the margin.* The router's hold repair also
pads ends that meet the margin narrowly, to cover coupling. In the ECO's first
round it found 10 ends under the 10 ps margin and still inserted 2,067
buffers, and in the second round none and 353:

.. code-block:: text

   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2067 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0032] Inserted 353 hold buffers.

These 2,420 buffers took 3,674 and 951 changed cells and 6,776 and 1,878 nets
to route again. The same padding runs in the tree and global route steps. The
sign-off timing reads hold on the extracted wires, and its worst hold sits at
the margin (+11.65 ps), not at the padding.

*A hold margin on top of the fast corner.* ``HOLD_SLACK_MARGIN`` is 10 ps,
repaired at FF, which already carries the 8 ps hold uncertainty and the 5%
derates. On this layout the flow and sign-off read hold at FF within 0.2 ps
of each other, but the trials below show that sign-off reads the short paths
2 to 4 ps lower once they are no longer padded, so part of the margin is
needed.

*Port paths against the mean.* An input's minimum delay is 0 ps from the
reference register's early arrival, and the port register's clock is taken
late, with no common path between them to credit. For ``wb_data[318]`` to
``u_write_xbar.g_slot[1].g_half[0].port_data[62]`` at FF the path must take
66 ps (50 ps from the reference's early to the register's late arrival, 8 ps
uncertainty and 7.7 ps hold time), of which the port's driver and input
buffer give 33 ps. The tree step gave that bit three buffers on placement
estimates, the global route step two more of 16.6 ps each, and it ends at
+42.7 ps. Most port ends sit 20 to 50 ps above 0 in sign-off.

Three suspected causes are not borne out. Hold is never repaired with an
ideal clock: the tree hook propagates the clocks and reads the constraints
again first, and the floorplan's one buffer does not survive to the tree.
Scan shift paths are not repaired at a speed they never run: hold does not
depend on the period, and the shift mode has the same tree and uncertainty,
so its SI ends need the same hold as here (the flow already leaves the setup
of ``scan_en`` out). The macro inputs took only 177 buffers, since their
drivers stand 50 um away as the specification planned.

Trials
------

Each trial starts from this layout in a build of its own, with the changed
setting and hook copies outside the repository (the change is not
committed). Trial A only leaves out the padding, in the tree and global route
steps. Trial B also lowers ``HOLD_SLACK_MARGIN`` to 3 ps and leaves out the
padding in every step, and was taken through detailed routing, the final
report and the ECO's rounds. Trial C runs the ECO without padding on this
layout's 6_final. Figures at global route are on global route parasitics, and
setup there is the step's own repair's figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Hold at FF
     - Setup at SS
     - Cell area
   * - This layout, global route
     - 8,656
     - +10.0
     - -7.5
     - 27,959 um² (61%)
   * - Trial A, global route
     - 6,439
     - +9.5
     - -7.5
     - 27,725 um² (60%)
   * - Trial B, global route
     - 4,567
     - +1.7
     - -3.3
     - 27,572 um² (60%)
   * - This layout, routed, before the ECO
     - 8,656
     - +5.8
     - -8.9
     - 27,959 um²
   * - Trial B, routed, before the ECO
     - 4,567
     - -1.5
     - -6.6
     - 27,572 um²
   * - This layout after the ECO (2 rounds)
     - 11,076
     - +11.8
     - +3.8
     - 28,069 um² (61%), 134,351 cells
   * - Trial C (2 rounds)
     - 8,664
     - +10.1
     - +3.5
     - 27,960 um² (61%), 131,939 cells
   * - Trial B after its ECO (1 round)
     - 4,578
     - +3.2
     - +5.6
     - 27,573 um² (60%), 127,924 cells

In trial B the ECO's one round found 14 ends under the 3 ps margin and added
11 buffers, changed 22 cells and routed 52 nets again, and its report listed
no slew violator. Detailed routing and the ECO left no violation in either
trial. Trial B took the mean hold slack of the 1,024 write-back data inputs
at global route from 24.7 to 11.8 ps, cut the scan buffers there from 3,239
to 1,029 and the port buffers from 4,944 to 3,479, and left the global
route's crowding as it was (3,721 tracks over 115% against 3,702). Trial C
changed 41 cells and routed 107 nets again in its two rounds, against 4,625
cells and 8,654 nets.

The sign-off command's timing (``signoff run --only slack``, with
``electrical`` for trial B) on the final layouts of the trials:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, worst
     - Hold, worst
     - Result
   * - This layout (release run)
     - +15.0
     - +11.65
     - slack passed
   * - Trial C
     - +16.1
     - +8.3
     - slack passed
   * - Trial B
     - +10.3
     - -0.47 at FF
     - slack failed (3 endpoints at FF, in both modes), electrical passed

Sign-off reads hold lower than the flow on the trials' short paths: 1.8 ps on
trial C (+8.3 against +10.1) and 3.7 ps on trial B (-0.47 against +3.2), where
this layout's padded ends hid the difference (0.2 ps). Trial B's three misses
are scan inputs of the tile port's response queue:

.. code-block:: text

   hold  -0.000467  u_tile_port.g_entry[1].entry_data[138]$_DFF_P_/SI  u_tile_port.g_entry[0].entry_data[138]$_DFF_P_/QN
   hold  -0.000221  u_tile_port.g_entry[1].entry_data[171]$_DFF_P_/SI  u_tile_port.g_entry[0].entry_data[171]$_DFF_P_/QN
   hold  -0.000039  u_tile_port.g_entry[1].entry_data[80]$_DFF_P_/SI   u_read_xbar.g_slot[2].color_register[100]$_DFF_P_/QN

Proposed change
---------------

Leave the padding out in every hold repair, by a router option in
tools/layout_backend.mk that the tree hook, the global route hook and the ECO
pass on, and keep ``HOLD_SLACK_MARGIN`` at 10 ps for now. Trial C measured the
ECO's share of that: 2,412 fewer buffers, 41 changed cells instead of 4,625,
and sign-off hold +8.3 ps. Trial A measured the tree and global route share,
2,217 fewer buffers at global route. Together that is about 4,600 buffers (3%
of the cells) and about 340 um², not yet run as one layout. A 3 ps margin (trial B)
takes 6,498 buffers and 496 um² off and gives 1.8 ps more setup in the flow,
but misses hold in sign-off by 0.47 ps, so the margin has to cover the 2 to
4 ps by which sign-off reads hold lower. About 6 ps would leave 2 ps in
sign-off on these trials and take an estimated 900 more buffers off at global
route (between trials A and B); that was not run.

What would be tried next is the port paths, 3,479 buffers in trial B. The
write-back and quad inputs meet setup by 109 to 134 ps, so their pin
registers could take their clock about 30 ps earlier, one level higher on
the tree as the macros are hung. That should take about two buffers a bit
off at the cost of setup they do not need. The tile request inputs keep only
30 ps and would stay as they are. The remaining scan buffers (1,029 in trial
B at global route) should mostly be hops whose two flops' clocks part early
in the tree, since a hop within one leaf meets hold with no buffer (11.8 ps
from ``u_window.older_same_position[4]`` to ``u_window.hold_block[3]``, both
on one leaf buffer). Stitching the chains again by leaf after the tree would
then remove most of them. Neither was measured here.

What was not checked: the trials are one draw each, on this netlist only.
Trial A was judged at global route alone, and trials A and C were not run
together. The whole sign-off was run on none of the trials, and a margin of
6 ps was not tried.
