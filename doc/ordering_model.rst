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
states), a write-back from the shader, a credit returned, a tile request and a
timeout. It holds four quads, two positions in one bank, a window of three
entries, waves of at most two lanes and a shader buffer of two beats.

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
   * - Tile request register
     - Held, then started in a cycle in which its position is clear. A load
       writes in a later cycle in which no write-back is in the crossbar
       register. A store reads in a later cycle in which the beat register is
       empty. The position clears at that write or read edge.

The blocked flag follows the specification's rules:

* An entry written at an edge is blocked if its lookup saw the bit set and no
  clear for its position lands at that edge, or if a pick or tile start takes
  its position at that edge.
* A waiting entry is blocked when a pick or tile start takes its position, and
  unblocked when a clear for its position lands. A set at an edge wins over a
  clear at the same edge.

Results
-------

Figures from ``make model`` (four threads, Rumur 2025.02.02):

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
     - 1 s
     - No error
   * - Pipeline model, deadlock check
     - 264,333
     - 1,454,486
     - 22 s
     - No error
   * - Pipeline model with liveness (``CHECK_LIVENESS=1``)
     - 264,333
     - 1,454,486
     - 201 s
     - No error

The liveness run spends most of its time proving the liveness properties
after the states are explored. The whole target, with the eleven runs below,
took 4 min 53 s.

Counterexamples
---------------

Each switch below takes one rule out. ``make model`` requires a counterexample
from each, and the traces are the shortest, since Rumur searches breadth
first.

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
     - A quad entering on the edge at which a tile load starts at its position
       is picked while the load holds the position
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
     - Pick and tile start of one position in the same cycle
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
   * - Pipeline ``SHADER_BEATS=1``
     - Shader buffer as deep as the longest open wave
     - Deadlock: the open wave's closing beat has no credit, because the shader
       returns credits only for closed waves
     - A shader that returns credits only after a wave's last beat, with one
       credit fewer than the beats of a wave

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
* One tile request, at position 0 in the pipeline model (the two positions are
  symmetric). Request order, response order and back-to-back requests are not
  covered.
* The liveness checked is reachability. A tile access waits for a cycle in
  which its bank's port is free of beats or write-backs, and under continuous
  traffic in that bank no bound on that wait is shown.
* Resets, the register ring and the drop of write-backs for unallocated wave
  IDs.

Decisions in the models
-----------------------

* The held tile request is one that is accepted and not yet started. The
  models have no north pin register, so a request is held from its accepting
  edge. In the design it is held from the edge at which it leaves the pin
  register, and it keeps nothing out of the pick before then. Its position is
  kept out of the pick in every cycle it is held, including its start cycle.
  From the start edge the blocked flags keep entries at that position out.
* A tile store gives its position back at the edge at which the SRAM reads the
  row, and a tile load at the edge at which it writes. Both are clears, which
  unblock entries like a write-back's clear.
* A set and a clear of one position never land at the same edge when the rules
  hold. The blocked flag gives a set priority over a clear anyway.
* The shader writes back a quad only after its wave has closed and returns a
  credit only for a beat of a closed wave, the slowest behaviour that the
  specification allows.
