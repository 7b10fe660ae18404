Interface
=========

The pixel packer takes quads from the rasterizer on its west edge, packs them
into waves for the shader core on its east edge, and holds the color and depth
of one 64x64 tile. This document gives everything that can be seen at the
ports and through the register ring. A testbench written from it alone must be
able to check the block.

The block has one sizing parameter, ``BEAT_QUADS`` (written L below). L is 8 or
4. Widths in the tables are given for L = 8, and the rule for L follows each
one that depends on it. The design is built with L = 4, the value that the
first synthesis chose.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.3 GHz (769 ps). Every port except the ring ports is
       sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 200 MHz (5 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the port.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the port.

Each reset passes a two-stage synchronizer in its own clock domain and then acts
synchronously. The logic behind a reset is "in reset" from the second rising
edge of its clock after the port falls until the second rising edge after the
port rises. A third synchronizer carries ``core_rst_n`` into the ``ring_clk``
domain, so that the ring stop knows when the core is in reset. It has two
stages too, so requests that enter the stop from the second ``ring_clk`` edge
after ``core_rst_n`` falls until the second after it rises are answered
``IN_RESET``. A request taken after that is applied, because the core leaves
reset first.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 48 ``core_clk`` cycles and 6 ``ring_clk`` cycles, whichever is longer
     - The ring stop must see the core reset and drop a pending register
       handshake before the core side leaves reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Two synchronizer stages plus the ring stop's own pipeline.

Both clocks must run during either reset.

Core reset alone (``core_rst_n``):

* Every quad, wave, credit, wave ID, in-flight position, pending write-back and
  tile request is dropped. The configuration registers return to their reset
  values and the counters to zero. Tile buffer contents are not cleared.
* The outputs show the reset from the third rising edge after ``core_rst_n``
  falls, one edge after the logic enters reset. From that edge ``quad_ready``,
  ``wb_ready`` and ``tls_req_ready`` are low, ``rd_valid`` and
  ``tls_rsp_valid`` are low, and ``tls_idle`` is low, so no port accepts a
  transfer. A transfer at that edge is dropped with everything else.
* The shader's side of the read and write-back ports and the tile load/store
  engine's side of the north port are reset by the same ``core_rst_n``. The
  shader must drop its beats, credits and wave IDs.
* The credit count is zero after reset. ``wb_ready`` rises at the third edge
  after ``core_rst_n`` rises, and from then on ``rd_credit`` is counted. The
  shader returns its initial credits only after it has seen ``wb_ready`` high,
  so that no credit pulse is lost while the packer is still in reset.
* The ring stop answers every request addressed to it with ``IN_RESET`` while
  its synchronized copy of the core reset is set. A register write that was
  taken but had not reached the core when the core reset came is lost, never
  applied after the reset. The ring stop drops a read value that it holds.

Ring reset alone (``ring_rst_n``):

* The ring stop drops arriving flits and drives ``ring_out_valid`` low. It
  drops a read value that it holds.
* A register access that had already reached the core completes there. One that
  had not is lost. The core side is not reset and keeps working.
* ``ring_rst_n`` must reset the ring master and every ring stop together. The
  master sends its first flit no earlier than 4 ``ring_clk`` cycles after
  ``ring_rst_n`` rises, so that every stop is out of reset and no flit goes
  unanswered.

Quad descriptor and banks
-------------------------

A quad is 2x2 pixels of the tile. Its 48-bit descriptor is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``x``
     - Quad column within the tile, 0 to 31
   * - 9:5
     - ``y``
     - Quad row within the tile, 0 to 31
   * - 13:10
     - ``coverage``
     - Covered pixels. Bit 0 is the top-left pixel, then top-right,
       bottom-left, bottom-right.
   * - 23:14
     - ``state``
     - Shader state
   * - 47:24
     - ``primitive``
     - Primitive ID

The position of a quad is ``{y, x}`` (10 bits). The tile buffer has 8 banks of
128 rows, and each position has exactly one bank and row:

.. code-block:: text

   bank[2] = x[1] ^ y[1]
   bank[1] = x[2] ^ y[0]
   bank[0] = x[0] ^ y[2]
   row     = {y[4:0], x[4:3]}

Eight quads of an aligned group of eight in one row (x[2:0] = 0 to 7), of an
aligned group of eight in one column, of an aligned 4x2 or 2x4 block, or eight
consecutive quads of Morton order starting at a multiple of eight, fall in
eight different banks.

A bank row is 256 bits. Bits 127:0 hold the four RGBA8 colors (32 bits a pixel,
pixel 0 in bits 31:0) and bits 255:128 hold the four D24S8 depth and stencil
words in the same pixel order. This 256-bit layout is used on ``rd_data``,
``wb_data``, ``tls_req_data`` and ``tls_rsp_data``.

Quad input (west)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``quad_valid``
     - in
     - 8
     - Slot i carries a quad. Always 8 slots, whatever L.
   * - ``quad_desc``
     - in
     - 384
     - Slot i descriptor in bits 48i+47:48i
   * - ``quad_ready``
     - out
     - 1
     - Registered. The block takes every valid slot in a cycle in which it is
       high.

A quad in slot i is accepted at a rising edge at which ``quad_valid[i]`` and
``quad_ready`` are both high. ``quad_valid`` may have any pattern of bits.
Rasterizer order is the order of acceptance: by cycle, and within a cycle by
ascending slot number. Descriptors of slots that are not valid are ignored.

``quad_ready`` does not depend on ``quad_valid`` in the same cycle. Out of
reset, from the third edge after ``core_rst_n`` rises, it is high in the cycle
after an edge E at which at most 24 quads are held, and low after every other
edge. The quads held at E are those accepted at E or before and
not picked at an edge before E, so a quad picked at E still counts. Where the
held quads sit in the window does not matter, so the window takes eight more
quads whenever it has room for them.

Waves and beats
---------------

The window holds up to 32 accepted quads. Each cycle the packer may send one
beat on the read port. A beat carries up to L quads of one wave in slots 0 to
n-1, and a wave is at most 16 quads (lanes). Lanes are numbered from 0 in the
order they are sent, so slot s of a beat whose first lane is ``rd_lane`` holds
lane ``rd_lane + s``.

Eligibility. A window entry is eligible when it is not blocked (see
`Ordering`_), no older entry in the window has the same position, and the held
tile request (if any) is not for its position. A tile request is held from the
edge at which it leaves the north pin register (see `Tile load/store port
(north)`_) until it starts, and the exclusion covers its start cycle. From the
start edge on, the blocked flags keep such entries out. A request that is still
in the pin register keeps nothing out. A quad at its position can therefore be
picked in the cycle after the request's accepting edge, and the request then
waits for that quad's write-back.

Pick. In each cycle, with at least one credit:

1. If no wave is open and some entry is eligible, a new wave opens if a wave ID
   is free. Its state is the state of the oldest eligible entry. The lowest free
   wave ID is taken.
2. If a wave is open and the oldest eligible entry has its state, the beat takes
   eligible entries of that state, oldest first, at most one per bank, and at
   most ``min(L, 16 - lanes already sent)`` of them. Among the eligible entries
   of the wave's state, in each bank the oldest is the candidate, and the beat
   takes the oldest candidates.
3. Slots are filled in age order: slot 0 holds the oldest quad of the beat.
4. The beat that brings the wave to 16 lanes has ``rd_last`` high, and the wave
   closes.

Early close. An open wave closes with an empty closing beat (``rd_slot_valid``
all zero, ``rd_last`` high, ``rd_lane`` equal to the number of lanes sent) in
the first cycle with a credit in which one of these holds:

* the oldest eligible entry has another state;
* the window holds at least one quad and none is eligible;
* the wave has gone ``TIMEOUT`` consecutive cycles without taking a quad
  (``TIMEOUT`` is the register of that name). The count starts in the cycle
  after the wave's last beat with quads and counts every cycle, with or
  without a credit. The closing beat is due in counted cycle ``TIMEOUT`` + 1
  (2 for a ``TIMEOUT`` of 0 or 1), even if a quad of the wave's state is
  eligible then.

No quads are picked in a cycle in which a closing beat is sent. A wave that is
closed by a beat with quads (16 lanes) sends no empty beat.

Every beat, empty or not, uses one credit. The credit count is 8 bits, starts at
zero after reset, goes up by one for each cycle in which ``rd_credit`` is high
and down by one for each beat sent. A credit sampled at an edge is counted at
the next edge, and the pick of the cycle after that can use it. The shader must
never hold more than 255 credits outstanding. A beat is sent only if the count
is not zero. The shader must return the credit of a beat without waiting for
later beats of the same wave. A wave can take 16 beats, so a shader that waits for whole waves would
deadlock the packer with the closing beat still owed.

Wave IDs. There are 32. A wave's ID is freed when the wave has closed and every
one of its lanes has been written back. An ID can be taken by a pick in the
cycle after edge W+3, where W is the edge that accepted its last write-back,
and no earlier than the cycle after the third edge after its closing beat's
pick cycle. A write-back for a wave ID that is not allocated is dropped.

Read port (east)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rd_valid``
     - out
     - 1
     - A beat is on the port in this cycle
   * - ``rd_wave``
     - out
     - 5
     - Wave ID
   * - ``rd_lane``
     - out
     - 4
     - Lane of slot 0
   * - ``rd_last``
     - out
     - 1
     - Last beat of the wave
   * - ``rd_state``
     - out
     - 10
     - Shader state of the wave
   * - ``rd_slot_valid``
     - out
     - L
     - Slot s holds a quad
   * - ``rd_coverage``
     - out
     - 4L
     - Slot s coverage in bits 4s+3:4s
   * - ``rd_position``
     - out
     - 10L
     - Slot s position ``{y, x}`` in bits 10s+9:10s
   * - ``rd_primitive``
     - out
     - 24L
     - Slot s primitive ID in bits 24s+23:24s
   * - ``rd_data``
     - out
     - 256L
     - Slot s bank row (color and depth) in bits 256s+255:256s
   * - ``rd_credit``
     - in
     - 1
     - One credit returned for each cycle in which it is high

All ``rd_`` outputs are registered. ``rd_valid`` is high for exactly one cycle a
beat. In a beat, every field of a slot whose ``rd_slot_valid`` bit is low is
zero. Between beats, every ``rd_`` output other than ``rd_valid`` holds the
values of the last beat. Before the first beat after a reset they are
unspecified.

``rd_data`` of a slot is the bank row of the quad's position, read after every
earlier write to that position (write-backs of older quads at the position, and
tile loads that started before the quad was picked) has landed.

Read latency is 4 cycles: the beat is picked in one cycle and the ``rd_``
registers load at the fourth rising edge after it. It is the same for every
bank. Seen at the ports: when the block is idle, has a credit and a free wave
ID, and a lone quad is accepted at edge A, its beat is picked in the cycle
after edge A+1 and loads the ``rd_`` registers at edge A+5.

Write-back port (east)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wb_valid``
     - in
     - 1
     - A write-back beat is offered
   * - ``wb_ready``
     - out
     - 1
     - Registered. High in every cycle in which the core is out of reset.
   * - ``wb_wave``
     - in
     - 5
     - Wave ID
   * - ``wb_lane``
     - in
     - 4
     - Lane of slot 0
   * - ``wb_slot_valid``
     - in
     - L
     - Slot s carries a write-back
   * - ``wb_data``
     - in
     - 256L
     - Slot s bank row in bits 256s+255:256s
   * - ``wb_mask``
     - in
     - 32L
     - Slot s byte mask in bits 32s+31:32s. Bit k enables byte k of the slot's
       256-bit row.

A write-back beat is accepted at a rising edge at which ``wb_valid`` and
``wb_ready`` are high. The shader writes back every lane of every beat with
quads exactly once, as a beat with the same ``wb_wave``, ``wb_lane`` and
``wb_slot_valid`` as the read beat, and with each quad in the slot it had on the
read port. Write-back beats may come in any order, across waves and within a
wave. Empty beats are not written back. A discarded quad is written back with a
zero mask, which changes no byte but releases the position.

The write lands in the bank row of the lane's position. Write latency is 3
cycles: counting the cycle in which the beat is accepted as the first, the SRAM
is written at the end of the third, that is at the second rising edge after the
accepting edge. It is the same for every bank. Seen at the ports: a quad that
waits in the window only because its position is in flight, and that is then
the oldest eligible entry of an open wave's state with a credit available, is
picked in the cycle after the write's edge and loads the ``rd_`` registers at
edge W+6, where W is the edge that accepted the write-back.

Dropped write-backs. A slot is dropped, and counted in ``WB_DROPPED``, if its
wave ID is not allocated, or if its lane (``wb_lane + s``) is 16 or more or has
already been written back. A dropped slot writes nothing and changes no
in-flight position. A beat that mirrors its read beat never has two slots in
one bank. If a shader sends one that has, the lowest such slot is written and
the others are dropped and counted.

Tile load/store port (north)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tls_req_valid``
     - in
     - 1
     - A request is offered
   * - ``tls_req_ready``
     - out
     - 1
     - Registered
   * - ``tls_req_store``
     - in
     - 1
     - 1: store (read the tile buffer and return the row), 0: load (write the
       row into the tile buffer)
   * - ``tls_req_index``
     - in
     - 10
     - Position ``{y, x}``
   * - ``tls_req_data``
     - in
     - 256
     - Row to write, for a load
   * - ``tls_rsp_valid``
     - out
     - 1
     - A store response is offered
   * - ``tls_rsp_ready``
     - in
     - 1
     - The engine takes the response
   * - ``tls_rsp_index``
     - out
     - 10
     - Position of the response
   * - ``tls_rsp_data``
     - out
     - 256
     - Row read, for a store
   * - ``tls_idle``
     - out
     - 1
     - Registered. No quad or request is held anywhere in the block.

A request is accepted at an edge at which ``tls_req_valid`` and
``tls_req_ready`` are high. A load writes the whole row, with no mask. A store
reads the row and returns it as a response. Loads have no response. Store
responses come in request order. A response is on the port from the third edge
after the store's SRAM read, unless an earlier response is still waiting. A
response that waited is on the port from the edge that takes the one before
it. A response is held, with its index and data stable, until an edge at which
``tls_rsp_ready`` is high. ``tls_rsp_index`` and ``tls_rsp_data`` hold their
values while ``tls_rsp_valid`` is low, once a response has been sent.

A request starts only in a cycle in which its position is not in flight, and
takes the position for itself until its access is done. A load gives the
position back at the edge at which it writes the SRAM, a store at the edge at
which the SRAM reads the row, not when the response is taken. Requests start
one at a time, in the order they were accepted. A started access is made at
the second edge after its start cycle, or at the first later edge at which its
bank's port is free. A load gives way at an edge at which a write-back writes a
row of its bank (the write at W+2, with a zero mask too, but not for a dropped
slot). A store gives way at an edge at which a beat reads its bank, and a beat
reads the tile buffer at the second rising edge after its pick cycle. Under
unbroken traffic in one bank the wait therefore has no bound.

An accepted request is registered at the pins and moves on at the next edge to
the held request, where it waits for its position. A started request stays in
the held stage until its access is made, and while one request waits or is
started there, one more can be accepted and stays in the pin register. That one
moves on at the edge of the access.
``tls_req_ready`` is low while the pin register holds a request, and so in the
cycle after every accepting edge. At most one request is accepted every two
cycles, which is also the rate at which requests can start. ``tls_req_ready``
is low as well while four stores are open (accepted and their response not yet
taken), and high in every other cycle out of reset. For a request accepted at edge A whose position is not in flight and
whose bank port is free, the ports and the tile buffer see:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - A
     - The request is accepted
   * - A+2
     - The request has started in the cycle before and its position is taken.
       The next request can be accepted at this edge.
   * - A+3
     - A load writes the SRAM, a store reads it. The position is given back.
   * - A+6
     - A store's response is on the port (``tls_rsp_valid`` high), if no
       earlier response is still waiting

A held request whose position is in flight starts in the first cycle in which
the position is clear, counting a clear at the edge that begins that cycle. For
a request that waits for an in-flight quad, E is the edge at which the quad's
write-back is written into the SRAM (E = W+2 for a write-back accepted at edge
W). With the bank port free, the ports and the tile buffer see:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - The write-back writes the SRAM and gives the position back. The request
       starts in the cycle that follows.
   * - E+1
     - The request takes the position.
   * - E+2
     - A load writes the SRAM, a store reads it. The position is given back. A
       request waiting in the pin register moves to the held stage, and the
       next request can be accepted at E+3.
   * - E+5
     - A store's response is on the port, if no earlier response is still
       waiting

A load's SRAM write is seen at the ports through the reads of its position
that follow it. Once the request has left the pin register, no quad at its
position is picked until its access is made, so the first quad there that was
not picked while the request was still in the pin register is picked at the
earliest in the cycle after the write edge, and its ``rd_data`` holds the
loaded row. A store behind the load reads the loaded row as well. For a load
accepted at edge A whose position and bank port are free, with the write at
A+3:

.. list-table::
   :header-rows: 1

   * - Request at the same position
     - Seen at the ports
   * - Quad accepted at A or A+1
     - Picked at the earliest in the cycle after A+3, ``rd_`` registers loaded
       at A+7 with the loaded row
   * - Quad picked in the cycle after A, while the load is in the pin register
     - Goes first, and the load waits for its write-back as above
   * - Store accepted at A+2
     - Moves on and starts in the cycle after A+3, reads at A+5 and has the
       loaded row on the port at A+8. A quad waiting at the position is then
       picked at the earliest in the cycle after A+5.

``tls_idle`` is loaded at each edge from the state before it. It is high if
nothing was held in the west input register, the window, the in-flight
positions (quads between pick and SRAM write) or the tile request stages, and
no quad and no tile request was accepted at that edge. It is therefore high
from the edge after the one at which the last quad or request leaves (a quad
at its write-back's SRAM write, a request at its SRAM access). Store responses
do not count, whether on their way to the port or waiting there. The engine
stores a tile only after its last quad has been accepted and it has then seen
``tls_idle`` high.

Ordering
--------

The block keeps one owner for each position at a time. A quad takes its position
when its beat is picked (the position is set at the edge after the pick cycle),
and gives it back at the edge at which its write-back is written into the SRAM.
A tile request takes its position when it starts and gives it back when its
access is done.

An entry is blocked when it entered the window while its position was owned, or
when its position was taken while it waited (by the pick of an older entry at
the same position, or by a tile request start). This includes an entry written
on the same edge as the pick or start. The blocked flag clears at the edge at
which the owner gives the position back, including when that edge is the one
that writes the entry. Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads at one position
     - The younger is picked only after the older's write-back has been
       written. It reads the older's result. Write-backs of one position land
       in rasterizer order.
   * - Pick and write-back at one position
     - Cannot meet, because a quad is picked only when its position has no
       owner.
   * - Write-back with a zero mask (discarded quad)
     - No byte changes. The position is released at the usual edge.
   * - Write-back to a wave ID that is not allocated, or to a lane already
       written back
     - Dropped and counted. Nothing is written.
   * - Tile request and an in-flight quad at one position
     - The request waits until the quad's write-back is written, then starts.
       A store returns the written row.
   * - Tile request and a quad in the window at one position
     - A quad picked while the request is still in the pin register goes
       first, and the request waits for its write-back. Every other quad
       goes after the request and reads its result. The engine can't see the
       pick, so it must wait for ``tls_idle`` to separate them.
   * - Tile store and a beat reading one bank
     - The beat reads first. The store reads in a later cycle.
   * - Tile load and a write-back writing one bank
     - The write-back writes first. The load writes in a later cycle.
   * - Ring request while a register access is pending
     - Answered ``BUSY``. Nothing is taken.
   * - Ring request while the core is in reset
     - Answered ``IN_RESET``. Nothing is taken.

Register ring (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A flit arrives
   * - ``ring_in_data``
     - in
     - 32
     - Flit
   * - ``ring_out_valid``
     - out
     - 1
     - A flit leaves. Registered.
   * - ``ring_out_data``
     - out
     - 32
     - Flit. Registered, zero when ``ring_out_valid`` is low.

Both are on ``ring_clk``. The ring has no ready, so the stop takes or forwards a
flit in every cycle. A flit is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Opcode
   * - 27:24
     - Hops
   * - 23:16
     - Register address
   * - 15:0
     - Data

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 1
     - ``READ``
     - Request: read the register
   * - 2
     - ``WRITE``
     - Request: write the data to the register
   * - 8
     - ``DONE``
     - Response: the write was taken and will be applied
   * - 9
     - ``DATA``
     - Response: the data field holds the register value
   * - 10
     - ``BUSY``
     - Response: an access is pending, nothing was taken; send it again
   * - 11
     - ``IN_RESET``
     - Response: the core is in reset, nothing was taken

A request flit with hops equal to 0 is for this stop. A request with other hops
is forwarded with hops less one. Every other flit is forwarded unchanged. A flit
that enters at ``ring_in`` at edge k leaves at ``ring_out`` from edge k+2, as
does the response to a request for this stop, which keeps the address and has
hops 0. The data field is zero in ``DONE``, ``BUSY`` and ``IN_RESET`` answers.

A request for this stop is answered as follows:

#. ``IN_RESET`` while the stop's copy of the core reset is set.
#. ``BUSY`` while a register access is crossing to the core or back.
#. ``WRITE``: the access starts and the answer is ``DONE``. The write is applied
   in the core a few ``ring_clk`` cycles later.
#. ``READ`` of the address whose value the stop holds from an earlier read:
   ``DATA`` with that value, which the stop then drops.
#. ``READ`` otherwise: the access starts and the answer is ``BUSY``. When it
   completes, the stop holds the value for the next ``READ`` of that address.

The ring master keeps one request outstanding for each stop and sends it again
after ``BUSY``. With both clocks at their rated frequencies, an access keeps
the stop answering ``BUSY`` for at most 6 ``ring_clk`` cycles after the edge
that takes it. Address and data are held stable while it is pending.

Registers
---------

Registers are 16 bits. An address that is not listed reads 0 and ignores writes,
and bits that a register does not define read 0. A write to a read-only
register is ignored (the answer is still ``DONE``). Counters are 16 bits and
wrap. A write of any value to a counter clears that counter alone, and events
of the cycle in which it is applied are not counted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``IDENT``
     - RO
     - 0x0100 + L
     - Version 1 in bits 15:8, L in bits 7:0
   * - 0x01
     - ``TIMEOUT``
     - RW
     - 32
     - Cycles without a quad after which an open wave closes. 0 acts as 1.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - Bit 0 idle (as ``tls_idle``), bit 1 a wave is open
   * - 0x03
     - ``CREDITS``
     - RO
     - 0
     - Credit count
   * - 0x04
     - ``FREE_WAVES``
     - RO
     - 32
     - Number of free wave IDs (0 while in reset)
   * - 0x10
     - ``QUADS_IN``
     - counter
     - 0
     - Quads accepted
   * - 0x11
     - ``BEATS_OUT``
     - counter
     - 0
     - Beats sent, empty ones included
   * - 0x12
     - ``WAVES_OUT``
     - counter
     - 0
     - Waves closed
   * - 0x13
     - ``WB_DROPPED``
     - counter
     - 0
     - Write-back slots dropped
   * - 0x14
     - ``TILE_LOADS``
     - counter
     - 0
     - Tile loads done
   * - 0x15
     - ``TILE_STORES``
     - counter
     - 0
     - Tile stores, each counted at its SRAM read
   * - 0x16
     - ``CREDIT_STALLS``
     - counter
     - 0
     - Cycles in which a beat or closing beat was due but no credit was left.
       A cycle in which no wave is open and no wave ID is free is not a
       credit stall.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 33
     - Chain inputs. Chain 32 is on ``ring_clk``, the others on ``core_clk``.
   * - ``scan_out``
     - out
     - 33
     - Chain outputs. Low in the RTL, which has no chains yet. In the
       stitched netlist each is the last register of its chain, so it carries
       no function and may be unknown after reset.

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. The
clock gates pass the clock whenever ``scan_en`` is high.
