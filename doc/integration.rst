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
     - one per mode, ``func`` and ``shift``
     - ``make handoff``, ``build/handoff/pixel_packer_func.sdc`` and
       ``pixel_packer_shift.sdc``, copies of ``constraints/``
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
* The SDC files source the sign-off command's ``sdc.tcl``, which places
  each port budget's reference at the mean clock arrival of the block's
  registers. A top that reads them needs that file, after the clock tree.

The SRAM figure is an estimate, because the SRAMs have no power model. Chip
power and IR analysis should use the same figure until a model exists.

The east pins are ordered as the east zone is laid out: color slices in the
north half, depth slices in the south half, and the lane sideband and tags
between them. The shader's port registers should follow the same order to keep
the 4,700 east wires straight.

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

Every output leaves the block from a register, and most inputs reach a
register at the pins through buffers alone. Seven inputs have logic before
their first register: ``quad_valid``, ``wb_valid``, ``wb_slot_valid``,
``rd_credit``, ``tls_req_valid``, ``tls_rsp_ready`` and ``ring_in_valid``.
``tls_rsp_ready`` also drives the enable of the tile port's response clock
gate, whose clock comes about 105 ps before the registers' mean, so that path
has the least time inside the block. The neighbours must keep exactly to the
outside shares above on these inputs, because no time is left to borrow on
``quad_valid`` in particular (15 ps of setup slack at SS in sign-off). The
block's own share, how it follows from the period, and the time each of
these paths leaves are in *Specification*, section *Budgets*. Ports are timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

``scan_en`` fans out through a buffer tree to the scan enable of every scan
flop and the test enable of every clock gate. It is held at 0 in the
``func`` mode and timed only in the ``shift`` mode.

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

