Integration notes
=================

The pixel packer is one flat hard block between the rasterizer on its west
edge, the shader core on its east edge and the tile load/store engine on its
north edge. These notes are for the shader-core owner and for chip
integration. The ports and their protocols are in *Interface*, and the design
behind the figures below is in *Specification*.

Deliverables
------------

The views are those of the layout after the timing ECO, which is the one that
is signed off. ``make handoff`` runs the ECO and then writes them into
``build/handoff/``; ``make handoff-views`` writes them again from the ECO's
results as they stand.

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
     - Made by
   * - GDS
     - routed layout of ``pixel_packer``
     - ``make handoff``, ``build/handoff/pixel_packer.gds``
   * - LEF
     - outline, pins, every used layer blocked over the outline, and the
       supply straps on M8 and M9 as the ``VDD`` and ``VSS`` pins
     - ``make handoff``, ``build/handoff/pixel_packer.lef``
   * - Liberty
     - timing views of the block, one per corner
     - ``make handoff``, ``build/handoff/pixel_packer_slow.lib`` and
       ``pixel_packer_fast.lib``
   * - Netlist
     - routed gate-level netlist with scan stitched, without fill, decap or
       tap cells
     - ``make handoff``, ``build/handoff/pixel_packer.v``
   * - SPEF
     - parasitics of the routed block, one per corner
     - ``make handoff``, ``build/handoff/pixel_packer_slow.spef`` and
       ``pixel_packer_fast.spef``
   * - SDC
     - one per mode (``func``, ``shift``) and corner (``slow``, ``fast``),
       plain SDC that reads alone, with the mean register clock arrival of
       the corner written into every port delay
     - ``make handoff``, ``build/handoff/pixel_packer_MODE_CORNER.sdc``,
       written by ``scripts/handoff_sdc.tcl`` from ``constraints/``
   * - Pin table
     - every signal pin of the routed layout with its direction, edge,
       group, layer, centre in um and place along its edge, beside its
       place in the planned order
     - ``make handoff``, ``build/handoff/pixel_packer_pins.csv``, read from
       the final DEF by ``scripts/handoff_tables.py``
   * - Macro table
     - the 32 register files with bank, macro number, contents (``color``
       or ``depth_stencil``), lower-left corner in um and orientation
     - ``make handoff``, ``build/handoff/pixel_packer_macros.csv``, from the
       same script
   * - Floorplan scripts
     - outline, shelves, east zone, pin placement and power grid
     - ``flow/floorplan_*.tcl``
   * - East-edge pin order
     - order of the east pins
     - ``flow/pin_order.txt``, written by ``scripts/pin_order.py`` from the
       synthesized netlist's ports (``make pin-order``)
   * - SRAM power assumption
     - 1.5 mW per macro, 48 mW for the 32 macros
     - this note

``make check-handoff`` holds the views to each other: every view is there,
the LEF's signal pins, each Liberty's pins and each SPEF's ports are the
netlist's ports, the supply pins lie on M8 and M9, the GDS has the LEF's
outline, and the fast view's clock to output is shorter than the slow one's.
Every SDC in the folder must hold standard SDC commands and object queries
only, with no ``source``, no procedure of its own or of a helper, and no Tcl
variable, and each SDC of a mode and corner is read alone by ``sta`` on the
hand-off netlist with that corner's kit libraries, where any warning (such as
an object that matches nothing) or error fails it. The pin table must list
every port of the netlist exactly once, inside the outline and in the planned
order of its edge, and the macro table the netlist's 32 register files, one
for each bank and macro number.

A few things to know when using them:

* The register file macros are empty cells in the GDS, because the kit has
  no layout for them. Chip assembly must merge in their layout.
* Each corner's timing view is written in a session with only that corner
  loaded, on that corner's extracted parasitics. With both corners loaded
  the fast view would take the slow corner's clock to output and hide hold
  misses at the top.
* The timing views come from the flow's constraints, which are the ``func``
  mode's with ``scan_en`` left free and its setup not timed, so they hold the
  scan paths at the core clock as well. The input drivers are left out, since
  a driver on the clock port would be counted into every arc. The 5% derates
  of the block (10% on the register files) are inside the arcs, so the top
  should not derate the block's arcs again.
* The kit has one set of extraction rules, so both SPEF files hold the same
  values.
* The SDC files count each port budget from the mean clock arrival of the
  block's registers at their corner, as the sign-off command's helper does,
  but with the mean written in as a number. Each input delay is the budget
  plus the mean, each output delay the budget minus it, so an output delay
  can be negative. The files set propagated clocks. We call R1 the layout
  of a clean checkout of commit faecf5d built by ``make eco``. Its means,
  measured by ``flow/handoff_arrival.tcl`` on the hand-off parasitics in
  ``make handoff-views``, are the same in both modes:

  .. list-table::
     :header-rows: 1

     * - Clock
       - Slow
       - Fast
     * - ``core_clk``
       - 309.956 ps
       - 202.341 ps
     * - ``ring_clk``
       - 128.581 ps
       - 80.476 ps

* Sign-off itself times the ports against the register nearest the mean,
  named as ``-reference_pin``, and takes that register's late arrival for
  the latest input and its early arrival for the earliest. In R1 these are
  21.9 ps after and before the mean for ``core_clk`` at the slow corner, and
  14.2 ps at the fast corner. Timed with the hand-off SDC, the block
  therefore reads that much more input slack than sign-off gave it. At the
  outputs sign-off credits the clock path that the launching register shares
  with the reference register, so there the two readings differ by a few
  picoseconds either way.

The SRAM figure is an estimate, because the SRAMs have no power model. Chip
power and IR analysis should use the same figure until a model exists.

Clocks
------

``core_clk`` enters at the south end of the west edge. Its insertion delay
inside the block is at most 380 ps and its skew at most 60 ps at every corner
(340 ps and 40 ps planned), so that the block stays balanced with the shader
core. The port budgets below count from the mean clock arrival at the block's
registers, so the shader core's and the load/store engine's port registers
should see their clock at about the same time.

``ring_clk`` (200 MHz) is asynchronous to ``core_clk`` and needs no balancing.
In the ``shift`` mode both clocks run at 100 MHz.

Resets
------

The block's resets reach beyond it, and the neighbours must follow these
rules:

* ``core_rst_n`` also resets the shader's side of the read and write-back
  ports and the load/store engine's side of the north port. The shader drops
  its beats, credits and wave IDs.
* The shader returns its initial credits only after it has seen ``wb_ready``
  high.
* ``ring_rst_n`` resets the ring master and every ring stop together, and the
  master sends its first flit no earlier than 4 ring cycles after reset.
* The load/store engine stores a tile only after its last quad was accepted
  and it has then seen ``tls_idle`` high.

The minimum reset lengths are in *Interface*, section *Clocks and resets*.

Port budgets
------------

The neighbour's share of each port path, counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - West quad input and ``quad_ready``
     - 300 ps
   * - East read and write-back ports
     - 290 ps
   * - North tile port
     - 390 ps
   * - Ring, in and out
     - 40% of 5 ns
   * - Scan, in shift
     - 40% of 10 ns

Every port is registered right at its pins. The block's own share, and how it
follows from the period, is in *Specification*, section *Budgets*. Ports are
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

East pins
---------

The east edge carries the read port (``rd_*``, out of the block but for
``rd_credit``) and the write-back port (``wb_*``, into the block but for
``wb_ready``) toward the shader core. Its pins are ordered as the east zone
is laid out: color slices in the north half, depth slices in the south half,
and the lane sideband and tags between them. Within a slice each read bit
sits beside the write-back bit of the same number, with one write mask bit
ahead of every byte. Every pin is 0.24 um long, centred at x = 152.862 um,
and lies on M4 or M6, the two horizontal layers of the edge. Their tracks are
0.048 and 0.064 um apart, and the pins of one layer stand at least two
tracks apart (0.096 um on M4, 0.128 um on M6). With both layers together a
group has a pin every 0.1275 um in y on average.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Pins
     - Span in y (um)
     - Pins on M4 and M6
     - Mean pitch of the port's pins (um)
   * - Color
     - read (``rd_data``)
     - 512
     - 165.612 to 304.044
     - 271 and 241
     - 0.271
   * - Color
     - write-back (``wb_data``, ``wb_mask``)
     - 576
     - 165.516 to 304.140
     - 313 and 263
     - 0.241
   * - Sideband and tags
     - read (``rd_primitive``, ``rd_position``, ``rd_coverage``,
       ``rd_state``, ``rd_wave``, ``rd_lane``, ``rd_slot_valid``,
       ``rd_valid``, ``rd_last``, ``rd_credit``)
     - 178
     - 142.800 to 165.328
     - 134 and 44
     - 0.127
   * - Sideband and tags
     - write-back (``wb_wave``, ``wb_lane``, ``wb_slot_valid``,
       ``wb_valid``, ``wb_ready``)
     - 15
     - 140.880 to 142.668
     - 2 and 13
     - 0.128
   * - Depth
     - read (``rd_data``)
     - 512
     - 2.220 to 140.624
     - 296 and 216
     - 0.271
   * - Depth
     - write-back (``wb_data``, ``wb_mask``)
     - 576
     - 2.124 to 140.752
     - 339 and 237
     - 0.241

The color group spans 138.624 um and the depth group 138.628 um, 1,088 pins
each, and the sideband 24.448 um with 193 pins, 2,369 east pins in all. The
figures were measured in R1 (see *Deliverables*), from the pin table that
``make handoff-views`` wrote of its final DEF. That table also shows every
one of the 3,437 pins in its planned place of ``flow/pin_order.txt``.

The shader's port registers should stand in the same order along its own
west edge, each at about the y of its pin and with its pin on the same
layer, so that the 2,369 wires run straight east on M4 and M6 without
crossing or changing layer. The read and write-back registers of one bit
then sit side by side, the color bits at the north, the depth bits at the
south and the lane sideband and tags in the 24 um between them. Every such
wire, and the shader's register behind it, must fit in the 290 ps that the
port budget leaves outside the block.

Power
-----

The supply pins are the straps on M8 and M9. The static IR drop limit of 3% of
the supply per rail is the block's share, counted from its M9 pins. In a
hierarchy the drops add, so the chip grid's drop down to those pins comes on
top of it and must be budgeted separately.

Status
------

.. admonition:: Signed off

   The RTL is frozen at commit f4d9ab5. A whole sign-off run (``make
   signoff``) from a clean checkout of commit 034a65d, in both modes, gave
   SIGNOFF PASS, and the project's own checks passed in the same run (see
   the run record *Slew drivers in the ECO, and the first SIGNOFF PASS*).
   A second whole run, of commit 2f1d8e4, passed with the same figures.
   The register files' timing, and the block's power and IR drop, are
   estimates, because the SRAMs have only a typical timing view and no power
   model. One mutant of the testbench's second draw survives and is
   equivalent at the ports, as ``signoff/pending`` explains.

