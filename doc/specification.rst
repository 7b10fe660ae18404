Specification
=============

The pixel packer sits between the rasterizer and the shader core. It takes
quads (2x2 pixels) from the rasterizer on its west edge, packs them into waves
of up to 16 quads that share one shader state, and sends each wave to the
shader core on its east edge together with the color and depth of every quad's
pixels. The shader writes the results back on the same edge. The block holds
the color and depth of one 64x64 pixel tile in 32 SRAM macros, and the tile
load/store engine on the north edge loads a tile into it and stores the
finished tile out of it.

.. code-block:: text

                     tile load/store engine
                  (tls_ requests, responses, idle)
                               |
                 +-------------+-------------+
   rasterizer    |  north shelf: color SRAMs |    shader core
   quad_ ------> |  middle: window, packer,  | --> rd_ (beats, credits)
   ring_ <-----> |  in-flight map, wave table| <-- wb_ (write-backs)
   clocks, scan  |  south shelf: depth SRAMs |
                 +---------------------------+

The block is one flat level, ``pixel_packer``, in ASAP7. The core clock
``core_clk`` runs at 1.3 GHz (769 ps) and the register ring clock ``ring_clk``
at 200 MHz, asynchronous to it. Every port, every register and the ring flit
format are defined in *Interface*, which has the last word where this document
and it differ.

Operation
---------

Quads are accepted up to eight a cycle into a window of 32 entries kept in
arrival order. Each cycle the packer picks a beat of up to L quads from the
window (L is the sizing parameter ``BEAT_QUADS``, 8 or 4). The quads of a beat
share the open wave's shader state, lie in eight different banks, and are taken
oldest first. The beat's bank rows are read, and the beat leaves on the read
port four cycles after the pick with the rows, the lane positions, the primitive
IDs and the wave's state. The shader returns a credit for each beat of buffer
space it frees, and writes every lane back exactly once. A write-back lands in
the SRAM three cycles after it is accepted, and only then may a younger quad at
the same position be picked.

A quad's position ``{y, x}`` owns exactly one bank row, so the position is the
unit of ordering. The block keeps one owner per position in flight at a time,
whether that owner is a quad between pick and write-back or a tile request.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Planned cells
   * - ``quad_window``
     - 32 entries, allocation of free entries, age and same-state
       matrices, blocked flag per entry, same-position line
     - 10,000
   * - ``wave_packer``
     - one-cycle pick of up to L quads, wave open and close, wave IDs, credits,
       beat register
     - 9,000
   * - ``inflight_map``
     - 1,024 position bits with set and clear, eight lookups a cycle for
       arriving quads
     - 15,000
   * - ``wave_table``
     - 32 waves of 16 lanes, each lane's bank and row and whether it is still
       to be written back, turned into each bank's slot select and row for a
       write-back beat
     - 12,000
   * - ``tile_bank`` (eight)
     - four macros per bank, arbitration of both macro ports, read data
       register, mask expansion
     - 8,000 for all eight
   * - ``read_xbar``
     - bank to slot in age order, 256 bits a slot, ``rd_`` registers and lane
       sideband
     - 15,000
   * - ``write_xbar``
     - slot to bank, 288 bits a slot, ``wb_`` registers and the crossbar input
       register
     - 17,000
   * - ``tile_port``
     - north requests, start rule, store responses in order
     - 3,000
   * - ``ring_node``, ``config_regs``
     - ring stop on ``ring_clk``, registers and counters on ``core_clk``,
       handshake between them
     - 3,000

The planned total is about 92,000 cells at L = 8 before scan and repair,
against an estimate of 82,000 in the requirements. The difference is mostly
the in-flight lookups and their clear matching. The first synthesis counts
the real figure, and the planned column is then replaced by measured counts.
The top level adds the reset synchronizers, the clock gates, ``tls_idle`` and
the counters' event inputs, which are small.

Sizing parameter
----------------

L is 8 or 4, because a wave of 16 lanes must be a whole number of full beats
(at 5, 6 or 7 it would be a fraction). Widths that depend on L are given in
*Interface*. The planned value is 8. The first synthesis decides between 8 and
4, taking whichever comes nearer to 82,000 cells.

The first synthesis of the full RTL gave 121,131 cells at L = 8 and 103,163
at L = 4, so L is 4. The figures and the run are in the run record *Trial
synthesis*. Both counts are well over the estimate, mostly in the window and
packer, and the record says where.

Banks
-----

The tile buffer has 8 banks of 128 rows. A bank row is 256 bits and holds one
quad: macros 0 and 1 of the bank hold the four RGBA8 colors and macros 2 and 3
the four D24S8 words. The bank and row of a position are

.. code-block:: text

   bank = {x[1]^y[1], x[2]^y[0], x[0]^y[2]}
   row  = {y[4:0], x[4:3]}

For a fixed row, ``y`` and ``x[4:3]`` are fixed and the bank is ``x[2:0]``
permuted and XORed with a constant, so the eight positions of a row go to eight
different banks and the map of 1,024 positions onto 8 x 128 rows is one to one.
The same holds for eight quads of an aligned row or column group, an aligned
4x2 or 2x4 block, and eight consecutive quads of Morton order from a multiple
of eight, which covers the rasterizer's usual walks.

As an example, take the quad at x = 5 (00101) and y = 3 (00011). The bank bits
are 0^1 = 1, 1^1 = 0 and 1^0 = 1, so the bank is 5, and the row is
``{00011, 00}`` = 12. Its neighbours in the same aligned group (x = 0 to 7,
y = 3) fall in these banks:

.. list-table::
   :header-rows: 1

   * - x
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - bank
     - 6
     - 7
     - 2
     - 3
     - 4
     - 5
     - 0
     - 1

A write-back's 32-bit byte mask splits into eight bits per macro, and each mask
bit drives eight ``wmask_in`` pins.

Pipelines
---------

Every cycle has 748 ps once the 21 ps setup uncertainty is taken from the
769 ps period. The macros have a typical-only timing view (218 ps clock to
output, 50 ps setup and hold), which sign-off derates by 10%, so every macro
figure below is an estimate.

Read path, counted in rising edges after the pick cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Place
     - Work in the cycle before the edge
   * - 1
     - beat register (chosen entries, slot-to-bank map, rows, wave ID, lane,
       last)
     - middle region
     - the pick
   * - 2
     - macro samples ``raddr_in`` and ``ren_in``
     - macro
     - read port arbitration (a beat goes before a tile store) and the wire to
       the shelf, with the sideband's descriptor multiplexing beside it
   * - 3
     - bank read data register
     - shelf channel, beside the macro pins
     - macro access, 240 ps derated (estimate)
   * - 4
     - ``rd_`` port register
     - east zone
     - wire from the shelf to the east zone and the bank-to-slot multiplexer

Write path, counted from the edge that accepts ``wb_valid`` and ``wb_ready``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Place
     - Work in the cycle before the edge
   * - 1
     - ``wb_`` port register
     - east zone
     - the shader's side of the port
   * - 2
     - crossbar input register (data, masks, and each bank's valid, row and
       one-hot slot select)
     - east zone
     - wave table lookup
   * - 3
     - macro samples ``waddr_in`` and writes, and at the same edge the position
       clears and waiting entries unblock
     - macro
     - slot-to-bank select, mask expansion, write port arbitration (a
       write-back goes before a tile load) and the wire to the shelf, with
       55 ps of derated setup (estimate)

Read latency is therefore 4 cycles and write latency 3, against limits of 6 and
4, and every bank has the same stages, so the latency does not depend on the
bank. A spare cycle, if one is ever needed, is added to every bank alike.
The testbench measures both latencies in every bank (``test=latency``), and
finds 4 and 3 cycles in all eight.

The wave table lookup has a cycle of its own. Done in the same cycle as the
crossbar (decode, 64-to-1 selection, slot compare, fan-out to 288 legs per slot,
8-to-1 select and about 100 um of wire), the path was estimated at about 813 ps
with LVT at SS, well over the 748 ps (*Design review*, DR-2). The table stores a
one-hot slot select per bank, so the crossbar is a plain AND-OR in front of the
macro pins.

Both macro ports are driven from registers at least 50 um away (the beat
register in the middle region, the crossbar input register in the east zone).
Registers beside the macro inputs were estimated to fall 20 to 60 ps short of
the 50 ps hold plus 8 ps uncertainty, and would have needed thousands of delay
cells (*Design review*, DR-14). The wire and
the buffers of 50 um give most of that margin. The hold figure is from the
typical-only view, so this margin is an estimate until hold is checked at FF
after routing.

The write port takes a beat in every cycle outside reset. A beat's slots were
picked in distinct banks, so its write-back can never collide with itself in
the crossbar, and write-backs of different beats arrive one per cycle.

Window
~~~~~~

The window is 32 entries with no fixed order among them. The quads of the
west pin register go into the lowest free entries, the oldest quad into the
lowest, so any free entry can take any quad and eight quads always fit while
24 or fewer are held. Which entry takes the quad of each rank is worked out a
cycle ahead, by a prefix count of the free entries, and registered, so the
write itself is only an AND-OR from the pin register. An entry picked at an
edge stays out of allocation for one more cycle, since the descriptor
multiplexer after the beat register still reads it.

``quad_ready`` counts held quads, not where they sit. After each edge the
window's entries (those picked at the edge still counted) and the quads just
taken into the pin register are added, and ``quad_ready`` is high for the next
cycle if the sum is 24 or less. The quads taken are counted as a thermometer
of ``quad_valid``, so the quad input sees only a short compare.

Each entry keeps its descriptor, its bank one-hot, a blocked flag, and two
pair matrices written as it enters: age and same state. Same-position order
needs no matrix. The entries waiting at one position form a line in age
order, each entry keeps the index of the entry just older (its predecessor),
and the youngest is marked as the tail. A quad that arrives follows the tail
at its position, or a lower slot of its own cycle at the same position. Only
the oldest entry at a position can be picked, so an entry has an older one at
its position exactly until its predecessor is picked, which it sees one cycle
later like the blocked flags.

Why the pick is one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The pick is a loop. Its result removes entries from the window, blocks younger
entries at the picked positions, advances the lane count and may close the wave,
and all of that decides which entries are eligible in the next cycle. A pick
spread over two cycles would either work on stale eligibility, and could pick an
entry twice, or pick only every other cycle, which gives 0.5 L quads a cycle
against the required 0.75 L. We keep the loop to one cycle and keep everything
else out of it. The descriptor fields are multiplexed after the beat register,
the in-flight lookup is done once when a quad enters (a live lookup of all 32
entries is estimated at about 32,000 cells in the loop), and the age matrix
finds the oldest candidate of each bank without a priority chain.

Waves and credits
-----------------

A wave is up to 16 lanes. Lanes are numbered from 0 in the order they are sent,
and a beat carries its first lane in ``rd_lane``, so slot s holds lane
``rd_lane + s``. A beat that is only partly filled (because of a bank conflict
or too few eligible quads) uses only the lanes it fills, so a wave can have up
to 16 beats and still close with 16 quads. The pick and close rules are in
*Interface*, section *Waves and beats*. The open wave closes early when the
oldest eligible entry has another state, when the window holds quads but none
is eligible (so an open wave can never wait on its own successors), or after
``TIMEOUT`` cycles without a quad, where 0 acts as 1.

Every beat, empty or not, uses a credit. The credit count is zero after reset.
The shader returns its buffer depth in credits only after it has seen
``wb_ready`` high, and ``wb_ready`` rises only once the credit counter is out of
reset, so no initial credit can be lost when the two leave reset at different
times.

There are 32 wave IDs, and an ID is freed when every lane of its wave has been
written back. An ID is held for the shader round trip R (from the beat on the
read port to its write-back being accepted) plus about 8 cycles of the block's
own (the read and write latencies of 4 and 3, and a cycle to free the ID). At
L = 8 a full-rate stream of 16-lane waves opens a wave every 2 cycles, so
(R + 8) / 2 IDs are in use.

* Full rate needs (R + 8) / 2 <= 32, so R can be up to 56 cycles.
* The required 0.75 L opens a wave every 2.67 cycles, so R + 8 <= 85 and R can
  be up to 77 cycles. We quote about 76, because the 8 cycles are approximate.

At L = 4 a wave takes 4 cycles and the same IDs cover a round trip of 120
cycles at full rate. The workload uses a round trip of 48 cycles. Waves closed
short of 16 lanes spend IDs faster per quad, which is why partly filled beats
must not close a wave.

Ordering
--------

The ordering rules seen at the ports are in *Interface*, section *Ordering*.
They are kept by the in-flight map and a blocked flag per window entry.

A quad's position is set in the map at edge 1 of the read path and cleared at
edge 3 of its write-back. An arriving quad looks its position up in the map as
it enters the window, and its entry starts blocked if the position is set. The
flag clears when a clear for its own bank and row lands, including a clear on
the very edge at which the entry is written, so no entry can miss its clear and
wait for ever. Whenever a pick or a tile request start takes a position, every
remaining entry at that position is blocked too, including an entry written on
the same edge. An entry is eligible when it is not blocked, no older entry has
its position, and the held tile request is not for its position.

A tile request starts only in a cycle in which its position is clear. In that
cycle window entries at the position are kept out of the pick and the position
is set, so the map never has two owners. A load writes when the bank's write
port has no write-back, a store reads when the read port has no beat, and the
position clears when the access is done. Store responses leave in request order.

Between a tile request and a window quad at the same position the order
follows the pick (*Interface*, *Ordering*), which the load/store engine can't
see. The engine separates them with ``tls_idle``, a registered
output on the north edge that is high only when nothing is held anywhere from
the west pin register to the SRAM write, the tile request stages included. The
engine samples it only after the tile's last quad was accepted.

These rules are model-checked in Murphi before the window, packer and in-flight
RTL is written, with two models. ``ordering_messages`` covers the messages
(pick, read, write-back, load, store) and ``pick_pipeline`` covers the pick
pipeline cycle by cycle with its tables.

Clocks and resets
-----------------

``core_clk`` enters at the south end of the west edge. A trunk on M7 with a wide
non-default rule takes it to the middle of the die, and a balanced tree fans
out from there, with the macros' clock pins on the same tree as the registers.
The farthest sinks are the east-edge port registers at the corners. In the
142 by 284 um outline the middle is 71 + 142 = 213 um from the entry and a
corner another 213 um from the middle, 426 um in all. The insertion delay is
planned as follows (estimates, before any tree is built):

.. list-table::
   :header-rows: 1

   * - Stage
     - Length
     - Planned delay
   * - Trunk on M7, wide rule
     - 213 um
     - 90 ps
   * - Four to five branch levels, SLVT buffers
     - 213 um
     - 180 ps (about 40 ps a level)
   * - Clock gate and leaf buffer
     -
     - 70 ps
   * - Total
     - 426 um
     - 340 ps

The tree is built by the tree builder from each clock port, so that branches
behind clock gates are balanced against the rest. It buffers the long wire
from the ``core_clk`` pin as it builds, and those buffers are the trunk: they
are named ``clock_trunk_N``, take the wide rule and are routed on M6 and M7.
A tree built only below a trunk of our own, on the list of gated nets, left
every gated branch unbalanced, with about 300 ps of skew. The register files'
clock pins stay on the clock net while the tree is built, so the tree builder
balances them with the registers. Taken off the net and hung by hand on the
built tree, each with a buffer beside its pins, they put 50 to 109 um of wire
on inner tree nets that also clock the window, and that branch came about 35
ps late.

With LVT buffers a level costs about 48 ps and the estimate comes to about 390
ps, over the 380 ps limit, and with RVT to about 500 ps. Clock buffers and clock
gates are therefore SLVT, swapped in after the tree is built (about 2% of the
cells), while the logic stays on LVT and RVT. The plan of 340 ps leaves 40 ps of
margin for the slow corner and for detours around the shelves.

Skew is planned at 40 ps against a limit of 60 ps. Below the split in the
middle about 250 ps of the path is not shared, and 40 ps is 16% of that. The
remaining 20 ps are kept for the macros' clock pins, whose load is known only
from the typical-only view. Both limits apply at every corner, and the
insertion and skew script checks them after the tree is built.

The routed layout of release 1.3 measures 368.4 ps of insertion and 50.5 ps
of skew at SS, 290.9 and 46.7 ps at TT, and 250.1 and 44.5 ps at FF (``make
check-clock-tree``), with a register file's clock pin as the latest sink.
That leaves 11.6 ps of the insertion limit and 9.5 ps of the skew limit at
SS, where the plan kept 40 ps and 20 ps. The frozen die is 153 by 306 um
rather than the plan's 142 by 284, so the middle lies 76 + 153 = 229 um from
the entry and the far corner another 230 um, 459 um in all against the
planned 426.

``ring_clk`` is asynchronous to ``core_clk`` and clocks only the ring stop. A
register access crosses to the core by a four-phase request and acknowledge
handshake with two-stage synchronizers, and its address and data are held
stable while it is pending. Every ring request gets a response flit, and the
ring stop answers busy while a handshake is pending and in reset while its
copy of the core reset is set.

Each reset is asserted at its port, passes a two-stage synchronizer in its own
domain and then acts synchronously, because ASAP7's scan flops have no reset
pin. A third synchronizer carries the core reset into the ``ring_clk`` domain.
Every clock gate ORs its domain's synchronized reset into its enable, so a
gated group is clocked during reset and loads its reset values (without this,
a group whose enable stays low would keep its power-up state). The minimum
reset lengths, which cover both clocks, the gates' latches and a pending
handshake, are in *Interface*, section *Clocks and resets*.

The neighbours' port sides are reset with the block. ``core_rst_n`` also resets
the shader's side of the two east ports and the load/store engine's side of
the north port, so no old beat, credit or wave ID survives a core reset.
``ring_rst_n`` resets the ring master and every ring stop together, and the
master sends its first flit no earlier than 4 ring cycles after reset, so that
no stop still in reset drops a flit and leaves the master waiting.

Test
----

The block has full scan with muxed-D flops (SDFH) and clock gates (ICGx1) whose
test enable is ``scan_en``. There are 33 chains, 32 on ``core_clk`` of at most
650 flops each (room for 20,800 flops) and one on ``ring_clk``, which is kept
apart because the two clocks are asynchronous. In the ``shift`` mode both
clocks run at 100 MHz. The scan ports are declared in the RTL with their
outputs tied low until the chains are stitched.

The ``shift`` mode stands for the tester's scan protocol. The tester drives
``core_clk`` and ``ring_clk`` from one 100 MHz clock with the same waveform. It
changes ``scan_in`` and ``scan_en`` no earlier than the rising edge and no
later than 4 ns (40% of the period) after it, and samples ``scan_out`` likewise.
``scan_en`` is 1 at every shift edge. After the last shift edge of a load the
tester lowers ``scan_en`` inside that 4 ns window, and the next rising edge,
one full period later, is the capture edge, at which every flop takes its
functional input. ``scan_en`` rises again inside the window after the capture
edge, before the first shift edge of the unload. Capture is therefore at the
shift period, not at speed, and ``scan_en`` has one period from its port to
every scan enable and clock-gate test enable. The shift mode times exactly
that: ``scan_en`` with the port's budget against both clocks' edges, setup
and hold at every corner, and the capture paths at 10 ns. The functional mode
holds ``scan_en`` at 0, because the chip ties it low outside test.

The frozen netlist has 19,014 flops. The stitching orders the ``core_clk``
flops into the 32 core chains by location and the ``ring_clk`` flops into the
33rd, and the longest chain has 590 flops against the limit of 650 (the
floorplan check on the placement of commit faecf5d, and ``make
scan-shift-check``, which shifts through all 33 chains of the final netlist
of commit 034a65d without a mismatch).

Floorplan
---------

The outline is a 2:1 rectangle with its long edges east and west, sized for
56% starting utilization of standard cells (scan flops and taps included) and
macros over the core. The 32 macros take 32 x 8.36 x 33.6 = 8,990 um². The
estimate of 92,000 cells at about 0.15 um² a cell on average (a scan flop is
0.36 um²) gives about 13,600 um². At 56% that needs 40,300 um², which at 2:1
is 142 by 284 um.

.. code-block:: text

     x = 0    10                         109        142
    y=284 +----+--------------------------+----------+
          |    | north shelf (color)      |  tile    |
          |    | 8 banks x macros 0, 1    |  port    |
      217 +----+--------------------------+          |
          |                               |  east    |
          | middle region: window, packer,|  zone:   |
          | in-flight map, ring stop (W), |  xbars,  |
          | wave table (E)                |  port    |
          |                               |  regs    |
       67 +----+--------------------------+          |
          |    | south shelf (depth)      |          |
          |clk | 8 banks x macros 2, 3    |          |
        0 +----+--------------------------+----------+

The macros stand in two shelves against the north and south edges, starting
10 um in from the west edge to leave room for the clock entry. The north shelf
holds macros 0 and 1 (color) of all eight banks and the south shelf macros 2
and 3 (depth and stencil). A shelf is two rows of eight macros, one column per
bank, in four face-to-face pairs (MY and R0) around channels of about 8 um. A
macro is 8.36 by 33.6 um with its pins on one long side on M4, so a shelf is
8 x 8.36 + 4 x 8 = 99 um wide and 2 x 33.6 = 67 um tall. Each channel holds
the read data registers and write port multiplexers of its two banks.

A shelf's data leave it toward the middle on M5 and M7 over the macros. Per
bank that is 128 bits of read data, 128 bits of write data and 16 mask bits,
2,176 wires for the shelf plus about 130 row and enable wires. Over the 99 um
width M5 (48 nm pitch) has 2,060 tracks and M7 (64 nm pitch) 1,550, 3,600
together, so the shelf's wires take about 64% of them. They then run east
through the middle region, where no macro blocks the horizontal layers.

The first routes showed two things that the plan had not foreseen, and the
floorplan now has an answer to each:

* The register file's pins are 0.024 um squares 0.076 um from its M4
  obstruction. A via up to M5 on a pin breaks the 0.072 um spacing to that
  wide obstruction, so an M5 obstruction over each pin edge makes the router
  step off the pin on M4 before it goes up (about 13,000 violations before).
* The shelf's data do not all leave toward the middle. Much of it runs east
  over the shelf, where only M6 is free, and the east ends of the shelves
  asked for up to 138% of the tracks. The two rows of each shelf therefore
  stand 5.28 um apart, with no rows in the lane between them, which adds
  about 200 M2 and M4 tracks to the 1,050 of M6 over a shelf. A shelf is then
  2 x 33.6 + 5.28 = 72.5 um tall.

The middle region is 284 - 2 x 67 = 150 um tall. It holds the window, packer,
in-flight map and ring stop near the quad and ring pins on the west side, and
the wave table near the east zone. The east zone, about 33 um wide and the full
height of the die, holds the crossbars and port registers, color slices in the
north half and depth slices in the south half, with the lane sideband and the
tags between them. The east pins follow the same order. The tile port sits at
the north-east corner with its pins on the north edge above the east zone.

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Planned cells
     - Cell area at 0.15 um²
     - Fill
   * - East zone
     - 33 x 284 = 9,370 um²
     - 32,000
     - 4,800 um²
     - 51%
   * - Middle region (west of the east zone)
     - 109 x 150 = 16,350 um²
     - 52,000
     - 7,800 um²
     - 48%
   * - Shelf channels
     - 8 x 8 x 67 = 4,290 um²
     - 8,000
     - 1,200 um²
     - 28%

The east zone holds most of the wide registers, which are larger than the
average cell, so it will be the densest region in practice.

Pins and tracks at L = 8:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Layers
     - Slots at every second track
     - Use
   * - East
     - 4,705 (2,382 read, 2,323 write-back)
     - 284 um
     - M4 5,916 tracks, M6 4,437 tracks
     - 2,958 + 2,218 = 5,176
     - 91%
   * - North (above the east zone)
     - 538
     - 33 um
     - M5 687 tracks, M7 515 tracks
     - 343 + 257 = 600
     - 90%
   * - West
     - 530
     - 284 um
     - M4, M6
     - 5,176
     - 10%

The east pins need both layers at every second track. At L = 4, the size
that was built, the east edge has 2,369 pins. On the frozen die's 306.18 um
edge M4 has 6,378 tracks and M6 4,784, so every second track gives 3,189 and
2,392 slots. The routed layout of commit faecf5d puts 1,355 east pins on M4
(42% of its slots) and 1,014 on M6 (42%), one pin every 0.128 um along the
color and depth groups (pin table of ``make handoff-views``, see *Integration
notes*, "East pins").

RTL freeze and frozen outline
-----------------------------

The RTL is frozen at commit f4d9ab5. The synthesized netlist has 98,921 cells
at L = 4, so the outline is sized from it rather than from the estimate above:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells at synthesis
     - 14,832 um²
   * - Growth of 19,014 flops to scan flops
     - 1,386 um²
   * - Taps (estimate)
     - 262 um²
   * - 32 macros
     - 8,989 um²
   * - Total
     - 25,469 um²

At 56% that needs 45,480 um² of core, and at 2:1 a core 150.80 um wide.
Snapped to the site width (0.054 um) and the row height (0.27 um), the core is
150.822 by 304.020 um (55.5% used), and with 1.08 um margins the die is
152.982 by 306.180 um, 46,840.03 um², which is the limit that the
specification's targets now hold it to. The die and core are written into the
layout settings, so that no later netlist or ECO moves them, and the floorplan
check fails a placed die or core that differs from them. After the tree,
repair and the ECO, the cells and macros cover 59% of the core. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test. One change was made for the tile
port's response clock gate, whose enable took ``tls_rsp_ready`` in the cycle
that its early gate clock allows, and was taken back because its netlist did
not route; the frozen RTL stands.

Power
-----

M1 and M2 follow the rows. M5 to M9 form a mesh, with macro grids joining the
macros' M4 rails to M5. M6 carries no strap over the macros, to leave it to
signals. A pair of the core grid's M6 straps can cross the lane between a
shelf's rows, where it takes about 1% of the shelf's M6 tracks. Signals route
on M1 to M7 and the supplies use M8 and M9, whose straps are the block's
supply pins.

Inside the shelves there is no M6 or M7 strap, so every M5 pair there goes
straight up to M8 where they cross, both the 0.408 um pair over each macro and
the core grid's pair in each channel between facing macros. M8 runs at 10.8
um, half the M9 pitch, so a channel's pair meets it every 10.8 um. Each stack
has at most six rows of cuts, which keeps its M6 pad 0.444 um tall, under the
0.64 um that M6 allows across its direction. Outside the shelves the M6 and
M7 straps feed M5, and no stack is drawn, since its pads would take tracks
from the crossbars.

Static IR drop is at most 3% of the supply per rail, counted from the M9 pins,
which is 21 mV at the 0.7 V nominal supply. The SRAMs have no power model, so
each macro is counted at 1.5 mW, 48 mW for the 32 macros, or about 69 mA drawn
in the two shelves (an estimate). Sign-off adds the register file's own
Liberty power to that, and counted 277 mW in the macros of a 327 mW workload,
about 12 mA a macro, so the drop at the macros rests on that Liberty's
figures, which are an estimate too. The logic's share comes from the power analysis of the
routed block.

SLVT is at most 25% of the cells. Synthesis maps to LVT and RVT, and repair
uses SLVT only where a path needs it, besides the clock buffers and gates.

Budgets
-------

Each port's budget is split between the neighbour (outside) and the block
(inside). The inside figure is the clock period less the outside share and the
21 ps setup uncertainty. Budgets count from the mean clock arrival at the
registers. Every output is driven from a register, and most inputs reach a
register at the pins through buffers alone.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Inside, after 21 ps
   * - West quad input and ``quad_ready``
     - 769 ps
     - 300 ps
     - 769 - 300 - 21 = 448 ps
   * - East read and write-back ports
     - 769 ps
     - 290 ps
     - 769 - 290 - 21 = 458 ps
   * - North tile port
     - 769 ps
     - 390 ps
     - 769 - 390 - 21 = 358 ps
   * - Ring, in and out
     - 5 ns
     - 40%, 2 ns
     - 5 - 2 - 0.021 = 2.98 ns
   * - Scan, in shift
     - 10 ns
     - 40%, 4 ns
     - 10 - 4 - 0.021 = 5.98 ns

The north port has the least inside, because the load/store engine is far away
and takes the largest outside share. The tile port therefore sits in the
north-east corner right under its pins.

Seven inputs have logic before their first register, so their paths inside
the block are longer than a wire to a pin register. The table gives, for the
worst path of each, the time left after the port's arrival (the outside
share and the port's driver) up to the required time at the path's end, the
time the path uses of it, and the setup slack at SS. The figures are those
of the ECO's layout built by ``make eco`` from a clean checkout of commit
faecf5d, timed on the flow's extraction (``make margins``) and by the
sign-off command (``signoff run --release``) on the same layout.

.. list-table::
   :header-rows: 1

   * - Input
     - Logic before the first register
     - Inside, ps
     - Left, ps
     - Used, ps
     - Slack, flow
     - Slack, sign-off
   * - ``quad_valid`` (8 bits)
     - the rank of each slot among the valid slots, added to the window's
       pointer and decoded into the slot's column (``slot_column``), up to 8
       cells; the AND with ``quad_ready`` into the pin register
     - 448
     - 366
     - 360
     - +6.7
     - +15.0
   * - ``wb_valid``, ``wb_slot_valid``
     - the AND with ``wb_ready`` and the reset before ``port_slot_valid``,
       1 or 2 cells
     - 458
     - 351
     - 240
     - +111.3
     - +118.2
   * - ``rd_credit``
     - the reset gate before ``credit_in``
     - 458
     - 347
     - 233
     - +113.8
     - +123.9
   * - ``tls_req_valid``
     - the AND with ``tls_req_ready`` into the ready register and the
       request capture, 3 cells
     - 358
     - 248
     - 195
     - +53.3
     - +55.2
   * - ``tls_rsp_ready``
     - the response queue's pop, which is the enable of the response clock
       gate (``u_tile_port.u_response_gate``) and the next ``tls_rsp_valid``
     - 358
     - 143
     - 96
     - +46.6
     - +46.6
   * - ``ring_in_valid``
     - the reset gate before ``in_valid``
     - 2,979
     - 2,905
     - 101
     - +2,804
     - +2,805

The response clock gate hangs at the first level of the tree, and its clock
arrives at 208 ps at SS, against 313 ps at the reference register of the
budgets, so its enable is due about 105 ps earlier than a register's data.
In that layout ``quad_valid`` had the least slack of every path in the block
in sign-off; in release 1.3 the least is the input ``tls_req_data[220]``, at
+3.6 ps in its release run, and ``quad_valid[0]`` keeps 25.9 ps and
``tls_rsp_ready`` 7.9 ps in the router's timer on the hand-off netlist and
SPEF (``make handoff-compare`` in CI of 92bcd7f).
Every one of these paths meets setup, so no RTL change is needed for them,
but none of the neighbours may take more than its outside share there.
``scan_en`` reaches the scan enables of the 19,014 flops and the test enables
of the 605 clock gates through 1,061 buffers and inverters; it is constant in
the functional mode, and the shift mode times it with the scan budget. At SS
it arrives 508 to 6,482 ps after the clock edge (the 4 ns input delay
included), with 3,722 ps of setup slack and 124 ps of hold slack at worst, and
52.7 ps of hold slack at FF (``make scan-enable-report`` on the release 1.1
layout).

The design is flat, with no child blocks, so the sign-off's check of flat
timing across a hierarchy does not apply to it.

Verification
------------

A Python reference model and this specification come first. The SystemVerilog
testbench is written from *Interface*, independently of the RTL, and runs in
Verilator and in the four-state simulator. Its workload run is a fully covered
tile in rasterizer order, four layers deep, with a shader round trip of 48
cycles, and it must deliver at least 0.75 L quads a cycle (750 x L quads per
thousand cycles). The runs that cover each design review finding are listed in
*Design review*.
