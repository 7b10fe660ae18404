Ordering model
==============

The ordering rules of the block (one owner per position, the blocked flags of
the window and the tile port's start rule) are checked in two Murphi models
before the window, packer and in-flight map are written in RTL. The models are
in ``model/murphi`` and are checked with Rumur. ``make model`` runs both, then
runs each model again with one rule taken out and requires a counterexample
from every such run.

Both models track a version number for each position. It counts the writes
(write-backs and tile loads) that have landed in the row. Each quad gets a rank
when it arrives, its place among the quads of its position in rasterizer order,
and at its pick it records the version it must read: its rank plus the tile
loads that started at its position before the pick.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - One owner per position
     - Invariant: at most one quad between pick and SRAM write, or one started
       tile request, holds each position. A second invariant requires the map
       bit to be set exactly while the position is owned. Setting a set bit or
       clearing a clear bit is an assertion failure.
   * - Data
     - Assertion at the SRAM read of a beat: the row's version equals the
       version recorded at the pick. A tile store must read the version seen at
       its start.
   * - Order
     - Assertion at the SRAM write of a write-back: the write-backs landed at
       that position equal the quad's rank, and the row has not changed since
       the read.
   * - Every accepted tile request is carried out (pipeline model)
     - Invariant: the requests accepted since the block last drained equal
       those in the pin register, in the held register and done, so a request
       overwritten in the pin register is an error.
   * - Progress
     - Deadlock check (Rumur's stuttering mode): a state in which every enabled
       step leaves the state unchanged is an error. When every quad is written
       back, the wave is closed and the tile request is done, the model starts
       a new tile, so only a stuck block can stutter. The liveness properties
       below are checked as well. Rumur's liveness means that from every
       reachable state a state with the property can be reached.
   * - Every quad is read and written back
     - Liveness, for each quad
   * - No entry stays blocked (pipeline model)
     - Liveness, for each quad
   * - An open wave closes (pipeline model)
     - Liveness
   * - A tile request completes
     - Liveness

In the pipeline model the state graph has no cycle other than idle cycles and
the restart, because quads, versions and the tile request only move forward,
and a wave opens only with a pick. The deadlock check therefore finds every
state from which the block cannot drain, and the liveness run repeats that
finding with the property named.

Message model
-------------

``ordering_messages.m`` has three quads and two positions in one bank, and one
tile request, load or store, at either position, accepted at any time. Each
message is a separate step in any order: quad arrival with its map lookup, pick,
read at the bank, write-back sent, write-back at the bank (write and clear), a
second write-back for a lane already written, tile request accepted, tile start
and tile access done. Any eligible entry may be picked, which covers every
choice of wave state and bank. A message that the receiving state does not
expect (a read or write-back to a position not in flight, a set of a set bit, a
clear of a clear bit) is an assertion failure.

Pipeline model
--------------

``pick_pipeline.m`` takes one step per ``core_clk`` edge. The inputs of a cycle
are chosen freely: a quad at the west pins (position and one of two shader
states), a write-back from the shader, a credit returned, a tile request (load
or store, at either position) and a timeout. It holds four quads, two positions
in one bank, a window of three entries, waves of at most two lanes, a shader
buffer of two beats and one tile request before the block drains. The first
request is at position 0, because the positions are symmetric.

Requests that meet in the tile port are checked at a second size, the request
size, with two quads and three tile requests. It is the smallest at which a
held request meets window quads at its position while a second request waits
in the pin register and a third is offered. Two requests with four quads have
1,944,734 states (see `Results`_), over five times as many as one request, so
their liveness run and three requests with four quads would not fit in the
five minutes a run is given.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - West pin register
     - One quad. Its map lookup is made in this cycle, and it is written into
       the window at the next edge. A quad is accepted only if the window and
       the pin register together hold fewer than three quads.
   * - Window
     - Entries in age order, blocked flag, same-position rule, held tile
       request's position excluded from the pick.
   * - Pick and waves
     - Oldest eligible entry, one quad a beat (one bank), credit needed for
       every beat. Wave opens with the oldest eligible entry's state and
       closes on its second lane, on an oldest eligible entry of another
       state, or when the window holds quads and none is eligible.
   * - Beat register
     - Position set at the edge after the pick. The SRAM read is at the next
       edge and sees the row from before any write on that edge.
   * - Shader
     - Holds read quads. Writes back a quad only after its wave has closed,
       in any order, one a cycle. Returns a credit only for a beat of a closed
       wave.
   * - Write-back
     - Port register at the accepting edge, crossbar register at the next, SRAM
       write and clear at the one after.
   * - Tile pin register
     - One request, accepted at an edge at which ``tls_req_ready`` is high.
       ``tls_req_ready`` is a register, high in a cycle only if the pin
       register is empty in it. A request here keeps nothing out of the pick.
   * - Held register
     - Loads from the pin register at an edge at which it is empty or its
       access is granted. The map bit of the position held after the coming
       edge, with that edge's clears applied, is looked up a cycle ahead and
       registered, and so is the match that keeps window entries at that
       position out of the pick. The request starts in a cycle in which the
       registered bit is clear and the beat register holds no quad at its
       position.
   * - Tile access
     - A load writes in a later cycle in which no write-back is in the
       crossbar register. A store reads in a later cycle in which the beat
       register is empty. The position clears at that write or read edge, and
       a request waiting in the pin register moves in at the same edge.

With these stages a request accepted at edge A whose position is clear takes
it at A+2 and, with its bank port free, accesses the SRAM at A+3. A request
behind a quad whose write-back writes the SRAM at edge E takes the position at
E+1 and accesses at E+2. These are the edges of *Interface*, "Tile load/store
port (north)".

The blocked flag follows the specification's rules:

* An entry written at an edge is blocked if its lookup saw the bit set and no
  clear for its position lands at that edge, or if a pick or tile start takes
  its position at that edge.
* A waiting entry is blocked when a pick or tile start takes its position, and
  unblocked when a clear for its position lands. A set at an edge wins over a
  clear at the same edge. A waiting entry sees a tile start through its
  registered match with the held position, an entering entry through its map
  lookup.

Results
-------

Figures from ``MODEL_THREADS=2 make model`` at commit 9e86cd8 (two threads,
Rumur 2025.02.02, on a machine shared with other jobs):

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 6,115
     - 19,408
     - 0 s
     - No error
   * - Pipeline model, deadlock check
     - 358,331
     - 1,839,812
     - 39 s
     - No error
   * - Pipeline model with liveness (``CHECK_LIVENESS=1``)
     - 358,331
     - 1,839,812
     - 222 s
     - No error
   * - Pipeline model at the request size, deadlock check
     - 127,106
     - 577,157
     - 8 s
     - No error
   * - Pipeline model at the request size with liveness
     - 127,106
     - 577,157
     - 37 s
     - No error

The liveness runs spend most of their time proving the liveness properties
after the states are explored. The whole target, with the fourteen runs below,
took 5 min 58 s. Before the pin register was added the pipeline model had
264,333 states (33 s, and 172 s with liveness, on two threads).

Two requests with four quads were checked once, outside ``make model``, by
``MODEL_THREADS=1 MODEL_TIME_LIMIT=900 model/murphi/run_model.sh
model/murphi/pick_pipeline.m OUTDIR pass REQUESTS=2`` at commit 9e86cd8. The
deadlock check found no error in 1,944,734 states and 11,707,490 rules fired,
and took 462 s on one thread.

Counterexamples
---------------

Each switch below takes one rule out. ``make model`` requires a counterexample
from each. Rumur searches breadth first, so the traces are short, though
with two threads not always the shortest.

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Rule taken out
     - Counterexample
     - Testbench case
   * - Message ``FAULT=1``
     - Block waiting entries when an older quad at their position is picked
     - Second pick of a position in flight
     - Two quads at one position in the window; the younger is picked only
       after the older's write-back lands and reads its data
   * - Message ``FAULT=2``
     - Tile start waits for its position to clear
     - Tile start on a position in flight
     - Store and load to a position that is in flight and in the window
   * - Message ``FAULT=3``
     - Tile start blocks waiting entries
     - Pick of the position the tile request holds
     - As above, with the window quad unblocked by the write-back before the
       tile request starts
   * - Message ``FAULT=4``
     - Drop a write-back for a lane already written
     - Clear of a position not in flight
     - A repeated write-back of a written lane while a younger quad at that
       position is in flight, counted in ``WB_DROPPED``
   * - Pipeline ``FAULT=1``
     - Block a waiting entry when an older quad at its position is picked
     - The younger quad is picked in the cycle after the older one, while the
       older holds the position
     - Two quads at one position accepted in consecutive cycles
   * - Pipeline ``FAULT=2``
     - Block an entry written on the edge of a pick or tile start at its
       position
     - A quad entering on the edge at which an older quad at its position is
       picked is picked in the next cycle, while the older one holds the
       position
     - A quad entering the window on the edge at which an older quad at its
       position is picked, and on the edge a tile request at its position
       starts
   * - Pipeline ``FAULT=3``
     - Unblock an entry written on the edge of a clear at its position
     - Deadlock: a tile load's clear lands on the entry edge of a quad at its
       position, which stays blocked, and two younger quads wait behind it
     - A write-back, and in a second case a tile load, landing on the edge a
       quad at the same position enters
   * - Pipeline ``FAULT=4``
     - Tile start waits for its position to clear
     - Tile start on a position in flight
     - As for the message model
   * - Pipeline ``FAULT=5``
     - Held tile request keeps its position out of the pick
     - Pick and tile start of one position in the same cycle. The store is
       accepted at the edge at which the quad reaches the west pin register,
       and both move on at the next edge.
     - Tile request accepted in the cycle before the oldest eligible quad at
       its position is picked
   * - Pipeline ``FAULT=6``
     - Close an open wave when the window holds quads and none is eligible
     - Deadlock: the window holds three quads at the position of the open
       wave's only lane, and the wave never closes
     - Overdraw of one small block with a large ``TIMEOUT``
   * - Pipeline ``FAULT=7``
     - Tile start blocks waiting entries
     - Pick of a position that a started tile load holds
     - A blocked quad and a store at one position, both waiting for an
       in-flight write-back
   * - Pipeline ``FAULT=8`` (request size)
     - The lookups made at a granting edge are for the arriving request's
       position, not the held register's
     - A load at position 0 is granted at the edge at which a load at position
       1 moves in from the pin register. The registered bit and pick exclusion
       are made for position 0, so in the next cycle a window quad at position
       1 is picked and the second load starts at position 1 as well
     - ``test=tile_pins``: two loads back to back, the first to a free
       position, and a quad at the second load's position that enters the
       window, or is unblocked there, around the edge at which the first load
       is granted. The quad must read the loaded row, or else the load must
       land after the quad's write-back (see below)
   * - Pipeline ``FAULT=9`` (request size)
     - ``tls_req_ready`` stays low while the pin register holds a request
     - A load waits held behind a picked quad, a second load waits in the pin
       register, ``tls_req_ready`` is high again from the edge after that
       accept, and a third load accepted at the next edge overwrites the
       second
     - ``test=tile_pins``: a load held behind an in-flight quad, a store
       waiting in the pin register and a third request offered. The third
       must be accepted only at E+3, after the store moves on, and both
       responses must come in order with the right rows (see below)
   * - Pipeline ``SHADER_BEATS=1``
     - Shader buffer as deep as the longest open wave
     - Deadlock: the open wave's closing beat has no credit, because the shader
       returns credits only for closed waves
     - A shader that returns credits only after a wave's last beat, with one
       credit fewer than the beats of a wave

Faults 8 and 9 are also written as patches of the RTL's tile port,
``tests/cases/held_lookup_at_grant.patch`` (``hold_next_position`` taken from
the held register while ``hold_valid | access_valid``, so also at a granting
edge) and ``tests/cases/ready_from_accept.patch`` (``tls_req_ready`` loaded
from ``~request_accept`` in place of ``~request_valid_next``). Each was applied
to a copy of the RTL and the testbench of commit 2ed3181 was run with
``+test=tile_pins``, once as it is and once with ``+verilator+noassert``, which
turns the RTL's own checks off:

.. list-table::
   :header-rows: 1

   * - Fault
     - With the RTL's checks
     - Without them, the testbench
   * - 8
     - Stops at 224 ns on the in-flight map's ``tile_start_of_clear_bit``,
       in the first round, where the second load starts while the quad picked
       ahead of it holds the position
     - 26 errors. In that round ``tls_idle`` is high while the quad is not
       yet written back. In the model's trace (quad entering at A+3) and with
       the blocked quad cleared at A+3, the quad reads the row from before the
       load, and the store after the drain returns the quad's write-back in
       place of the loaded row, which both the scoreboard and the case's own
       order check report
   * - 9
     - Stops at 696 ns on ``ready_when_empty``, in the third case
     - 8 errors. The third request is accepted at A+4, two edges after the
       store that waits in the pin register, which is then lost. Its
       response never comes, the response seen has another index, and
       ``TILE_STORES`` reads one short

With the RTL as it is, the quad that enters the window at the edge at which
the second load moves in, or is unblocked there, loads the ``rd_`` registers
at A+9 with the loaded row. One that enters or is unblocked at A+2, while the
load still waits in the pin register, is picked first and the load waits for
its write-back. In the third case the third request is accepted at E+3.

The last run shows a condition on the shader. A wave can be 16 beats of one
quad (15 and an empty closing beat when it closes early), and the packer needs a
credit for each. A shader that returns credits only once a wave is complete
must therefore return at least 16 credits after reset. A shader that returns
the credit of every beat without waiting for the wave's last beat needs no
such minimum.

What the models leave out
-------------------------

* One bank, so a beat carries one quad and a write-back beat clears one
  position. Clears of several banks at one edge and the per-bank oldest
  candidate of the pick are not covered. Each entry compares only its own
  bank's clear, the same logic for every bank.
* A west pin register of one slot. Several quads entering at one edge get
  their blocked flags by the same rules, and their order comes from the
  same-position rule.
* Wave IDs (always free), ``rd_lane`` and ``rd_last`` bookkeeping beyond two
  lanes, credit counts above two, the read data and ``rd_`` register stages
  (folded into the shader's free latency), store responses and ``tls_idle``.
* The timeout is a free close allowed only while the window is empty. With
  quads in the window and a credit, a wave always takes a quad or closes by its
  own rules, so this covers every ``TIMEOUT`` of 1 or more except a timeout
  close while eligible quads of the wave's state wait for a credit, which only
  closes a wave earlier.
* One tile request at the full size of the pipeline model, and three with two
  quads. Two requests with four quads were checked once outside ``make model``
  (see `Results`_). The response queue, store responses and the store limit
  on ``tls_req_ready`` (low while four stores are open) are left out, because
  three requests never reach that limit. Response order is not covered.
* The liveness checked is reachability. A tile access waits for a cycle in
  which its bank's port is free of beats or write-backs, and under continuous
  traffic in that bank no bound on that wait is shown.
* Resets, the register ring and the drop of write-backs for unallocated wave
  IDs.

Decisions in the models
-----------------------

* The held tile request is one that has left the north pin register and not
  yet started. In the pipeline model, as in the design, it is held from the
  edge at which it leaves the pin register and keeps nothing out of the pick
  before then. Its position is kept out of the pick in every cycle it is held,
  including its start cycle. From the start edge the blocked flags keep
  entries at that position out. The message model has no pin register. Its
  acceptance step stands for the move into the held register, which can come
  at any time after the accepting edge, so the pin register adds no order to
  it.
* A tile store gives its position back at the edge at which the SRAM reads the
  row, and a tile load at the edge at which it writes. Both are clears, which
  unblock entries like a write-back's clear.
* A set and a clear of one position never land at the same edge when the rules
  hold. The blocked flag gives a set priority over a clear anyway.
* The shader writes back a quad only after its wave has closed and returns a
  credit only for a beat of a closed wave, the slowest behaviour that the
  specification allows.
