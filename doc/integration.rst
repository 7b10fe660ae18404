Integration notes
=================

The pixel packer is one flat hard block between the rasterizer on its west
edge, the shader core on its east edge and the tile load/store engine on its
north edge. These notes are for the shader-core owner and for chip
integration. The ports and their protocols are in *Interface*, and the design
behind the figures below is in *Specification*. The notes describe the
hand-off of release 1.3, commit 92bcd7f (*Releases* in the README). Its
window takes a quad into any free entry, and ``quad_ready`` follows the
count of held quads (*Interface*, *Quad input*). Its netlist and placement
are release 1.2's, and its clock tree takes the register files as sinks of
the tree builder, which brings core_clk within its insertion and skew
limits. The layout is the one that ``make timing-eco`` builds. Earlier
layouts are named where a figure comes from one: release 1.0 (commit
921637a), release 1.1 (a2f13e6), release 1.2 (26404cc), and R1, the layout
of commit faecf5d, on which the sign-off command first ran with
``--release``. Figures without a name are release 1.3's.

What the neighbours must do
---------------------------

In normal operation the block relies on its neighbours for the following.

* The rasterizer offers quads on ``quad_valid`` and ``quad_desc`` and keeps
  to 300 ps of each cycle outside the block. ``quad_valid`` passes logic
  before its first register and keeps only about 26 ps of setup slack inside
  the block, so no time can be borrowed there.
* The shader core registers the read and write-back ports at its own west
  edge in the order of the east pins (*East pins* below) and keeps to 290 ps
  outside the block. It returns one ``rd_credit`` for every beat, without
  waiting for the rest of the wave, and writes back every lane exactly once,
  a discarded quad with a zero mask.
* The tile load/store engine keeps to 390 ps outside the block on the north
  port. It stores a tile only after the tile's last quad was accepted and it
  has then seen ``tls_idle`` high.
* Chip integration clocks the neighbours' port registers at the block's mean
  register clock arrival (*Clocks*), merges the register files' layout into
  the GDS, where they are empty cells, feeds the block from its M8 and M9
  straps, and counts each register file as *Power* below says until the
  SRAMs have a power model.

At a top timed from the hand-off views every port meets its budget, at both
corners and in both modes (*Timing views at the top*). After a reset the
neighbours follow the rules in *Resets*.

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
gate, whose clock came about 105 ps before the registers' mean in release
1.0, so that path has little time inside the block (7.9 ps of setup slack
at the slow corner). The neighbours must keep exactly to the outside shares
above on these inputs, because no time is left to borrow on ``quad_valid``
and ``tls_rsp_ready`` in particular (25.9 ps of setup slack on
``quad_valid[0]`` at the slow corner; both in the router's timer on the
hand-off netlist and SPEF, ``make handoff-compare`` in CI of 92bcd7f). The
least setup slack of all inputs is on the tile port's data, 3.5 ps on
``tls_req_data[205]``, whose registers sit at the north-east corner. The
block's own share, how it follows from the period, and the time each of
these paths leaves are in *Specification*, section *Budgets*. Ports are timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

``scan_en`` fans out through a buffer tree to the scan enable of every scan
flop and the test enable of every clock gate. It is held at 0 in the
``func`` mode, because the chip ties it low outside test. In the ``shift``
mode it is an input with the shift budget. It falls after the last shift edge
and must settle before the capture edge one shift period later
(*Specification*, "Test").

Clocks
------

``core_clk`` enters at the south end of the west edge. Its insertion delay
inside the block is at most 380 ps and its skew at most 60 ps at every corner
(340 ps and 40 ps planned), so that the block stays balanced with the shader
core. Release 1.3 measures 368.4 ps and 50.5 ps at SS, 290.9 and 46.7 ps at
TT, and 250.1 and 44.5 ps at FF (``make check-clock-tree``); its latest
sink is a register file's clock pin. The chip's tree must allow for the
latest figure. The port budgets count from the mean clock arrival at the
block's registers, 309.5 ps at the slow corner and 203.4 ps at the fast one
(``flow/handoff_arrival.tcl`` in ``make handoff-views``, CI of 92bcd7f), so
the shader core's and the load/store engine's port registers should see
their clock at about the same time.

``ring_clk`` (200 MHz) is asynchronous to ``core_clk`` and needs no balancing
in the ``func`` mode. Inside the block three buffers at its root delay it
towards the core clock, so that in the ``shift`` mode, where both clocks
come from the tester's one 100 MHz clock, the ring handshake's paths into the
core meet hold; its mean register arrival is 236.0 ps at the slow corner and
134.2 ps at the fast one, and its skew 3.8 ps at SS.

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
figures were measured from the pin table that ``make handoff-views`` wrote
of the final DEF, in R1 and again in release 1.3 (CI of 92bcd7f), which
places every pin where R1 did. That table also shows every one of the 3,437
pins in its planned place of ``flow/pin_order.txt``.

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

SRAM power assumption
~~~~~~~~~~~~~~~~~~~~~

The register files have no power model, so the specification counts each at
1.5 mW. The sign-off command adds that figure to the power that the register
file's Liberty view gives. That view has no power of reading or writing. Its
only large term is the internal energy of the two clock pins, ``rclk`` and
``wclk``, 1.345 pJ at each rising and each falling edge, whatever the enables
do. At 1.3 GHz that is 4 x 1.345 pJ x 1.3 GHz = 7.0 mW a macro, and with the
view's leakage (0.13 mW) and the switching of its input pins (0.03 mW) the
view gives 7.15 mW. A macro then draws 8.65 mW in the sign-off, about 277 mW
for the 32. The view's figure is not a model of this register file: the kit
gives every register file the same clock pin energy, and it does not change
with the traffic.

Power and drop are computed at the typical corner (TT), in the ``func`` mode,
with the activity of the testbench's workload run (``test=workload``, a fully
covered tile four layers deep). In the IR analysis a macro's power is drawn
at its own supply pins, the M4 rails that the macro grids join to M5 over
each macro, and the grid is fed from the seven M9 straps across the die.

Block power
~~~~~~~~~~~

The sign-off command's power check of the release 1.3 layout gives 332.21 mW
(its release run R3). The table gives it by group from the command's table of
instance power, and
beside it the same run with each register file at the specification's 1.5 mW
and nothing else (``make power-figures``, ``scripts/power_groups.py``). The
clock tree, the registers and the logic do not depend on the register files'
figure.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Sign-off (Liberty and 1.5 mW a register file)
     - Register files at 1.5 mW alone
   * - Clock tree (clock buffers, trunk, clock gates)
     - 2,407
     - 11.6 mW (3.5%)
     - 11.6 mW (11.3%)
   * - Registers (scan flops)
     - 18,971
     - 17.4 mW (5.2%)
     - 17.4 mW (16.9%)
   * - Register files
     - 32
     - 277.3 mW (83.5%)
     - 48.0 mW (46.6%)
   * - Logic, buffers and hold buffers
     - 279,265
     - 25.9 mW (7.8%)
     - 25.9 mW (25.2%)
   * - Block
     - 300,675 with fill and taps
     - 332.2 mW
     - 102.9 mW

Both totals are estimates, since the register files have no power model.
Glitch power is left out, because the activity comes from a run without cell
delays. Until a model exists, chip power planning should use the sign-off
figure, 332.2 mW, with 8.65 mW a register file spread over the macro's area.
It is the larger of the two, and it is the power at which the block's grid
and static IR drop below were signed off. The specification's figure, 102.9
mW, is the block's power if a register file draws no more than 1.5 mW, and it
can replace the other once a model confirms that.

Static IR drop
~~~~~~~~~~~~~~

Release 1.3's release run gives a worst static drop of 17.3 mV (2.47%) on
``VDD`` and 17.8 mV (2.54%) on ``VSS``, against 21 mV (release 1.0 had 1.84%
and 2.54%). The pictures, from that run, show the worst drop of each 0.5 um
square of the die,
from dark blue (none) through green and yellow to red at the 21 mV limit,
with the shelves' register files as grey columns (``scripts/ir_map.py``):

.. image:: ../runs/images/ir_vdd.png
   :width: 30%

.. image:: ../runs/images/ir_vss.png
   :width: 30%

Both drops rest on the sign-off's power, with 8.65 mW a register file, not on
the specification's 1.5 mW, and are estimates for that reason.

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

Deliverables
------------

The views are those of the release 1.3 layout, the one that is handed off
(it is not signed off, *Status*). In a checkout of 92bcd7f with an empty
``build/``, ``make handoff`` builds
the layout, with its ECO and timing ECO, and writes the views into
``build/handoff/``. ``make handoff-views`` writes them again from the timing
ECO's results as they stand. Both read the constraints in ``constraints/``.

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
       plain SDC that reads alone, with the early and late clock arrival of
       the budgets' reference register at the corner written into the port
       delays
     - ``make handoff``, ``build/handoff/pixel_packer_MODE_CORNER.sdc``,
       written by ``scripts/handoff_sdc.tcl`` from the constraints in
       ``constraints/``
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
     - 1.5 mW per macro on top of the register file's Liberty power
     - *Power* below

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
* The timing views come from the release's ``func`` constraints with the
  case analysis on ``scan_en`` and the input drivers left out. They carry
  ``scan_en``'s setup and hold checks for the ``shift`` mode and hold the
  scan paths at the core clock as well. The block's 5% derates (10% on the
  register files) are inside every arc, checks and delays alike, so the top
  should not derate the block's arcs again. *Timing views at the top* below
  says how each kind of port is treated and what the views cannot carry.
* The kit has one set of extraction rules, so both SPEF files hold the same
  values.
* The SDC files count each port budget from the clock arrival of the
  reference register that sign-off takes, which is the register whose
  arrival is nearest the mean of the block's registers at that corner. The
  arrivals are written in as numbers, with the block's derates in them. Each
  input's maximum delay is the budget plus the register's late arrival, and
  its minimum delay is the early arrival. Each output's maximum delay is the
  budget less the early arrival, and its minimum delay less the late one, so
  an output delay can be negative. These are the arrivals from which the
  mode's own constraints launch an input and at which they capture an
  output. They are measured by ``flow/handoff_arrival.tcl`` on the hand-off
  parasitics in ``make handoff-views`` and are the same in both modes. The
  files set propagated clocks.
* Timed on the flat block (hand-off netlist and SPEF) in the router's
  timer, an SDC file gives no port more slack than the mode's own
  constraints do. In release 1.3 no check in either mode or corner reads
  more than 0.01 ps more. Outputs read less by the credit for the clock path
  that the launching register shares with the reference register, which the
  mode's own constraints get because they name that register, and which
  plain SDC cannot carry (its size is given under *Timing views at the
  top*). OpenROAD, in which the sign-off command times the block, counts the
  outputs' maximum delays more kindly still, as described there. The least
  slack at the block under a hand-off SDC file is 3.52 ps
  (``tls_req_data[205]``, slow, ``func``; CI of 92bcd7f). ``make handoff-compare`` times the
  flat block under each SDC file and fails if any port reads more than 2 ps
  more slack than under the mode's own constraints (``handoff_summary.txt``).

Timing views at the top
-----------------------

Each corner's Liberty view describes the block as one cell. Its setup and
hold checks and its clock-to-output arcs are tables over the slew at the pin
and at the clock pin (0 to 320 ps), and over the load at outputs, so the top's
own drivers and wires pick the value. No driver's delay is inside the view.
The views are written without the specification's drivers. Written with them,
or with a 100 ps input transition on every input, the views of both corners
came out the same.

.. list-table::
   :header-rows: 1

   * - Port kind
     - In the view
     - At the top
   * - Data inputs
     - setup and hold checks against each clock that captures them, over the
       pin's and the clock pin's slew; the pin capacitance is the pin's wire
       and the input pins on it, without the specification's 4 fF
     - the top's driver into that capacitance, plus its own load, sets the
       pin's slew, and its delay counts at the top only
   * - ``core_clk``, ``ring_clk``
     - no driver; every arc counts from the clock pin, and the clock tree arcs
       (``min_clock_tree_path``, ``max_clock_tree_path``) give the earliest and
       latest register clock arrival inside the block, over the clock pin's
       slew
     - the top's driver and tree to the clock pin add to every arc, and the
       top balances its tree against the clock tree arcs
   * - ``core_rst_n``, ``ring_rst_n``
     - setup checks only, against both clocks, with the clock latency inside
       them
     - the reset bound in the table below
   * - ``scan_en``
     - setup and hold checks against each clock that captures it, as for a
       data input, since the views are written with it free
     - held at 0 by case analysis in ``func``, and timed with the shift
       budget in ``shift``
   * - Outputs
     - clock-to-output arcs, early and late, over the clock pin's slew and the
       load
     - the load is the top's, the specification's 4 fF at the comparison

The budgets count from the mean clock arrival at the block's registers,
which lies inside the view. A top gives its input and output delays from the
arrival at the block's reference register (the register whose arrival is
nearest the mean), counted from the clock edge at the block's clock port with
the specification's driver on it. Release 1.3 gives these figures
(``make handoff-compare`` in CI of 92bcd7f, ``arrival_*.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
   * - ``core_clk``
     - 287.6 ps
     - 331.4 ps
     - 188.5 ps
     - 218.2 ps
   * - ``ring_clk``
     - 220.4 ps
     - 251.7 ps
     - 125.5 ps
     - 142.8 ps

``make handoff-compare`` writes them into
``build/backend/handoff_compare/arrival_CORNER_MODE.tcl``. An input's maximum
delay adds the budget to the late figure and its minimum delay is the early
one. An output's maximum delay counts from the early figure and its minimum
from the late one, as ``tests/cases/handoff_top_func.sdc`` does.

Some bounds of the block's constraints cannot be carried by Liberty. The
router leaves exceptions with ``-through`` or ``-to`` out of the view, and a
bound that ignores clock latency cannot be written as a check that has the
block's clock latency inside it. These are all of them:

.. list-table::
   :header-rows: 1

   * - Bound
     - Paths
     - Value
     - Reason
     - What the top does
   * - ``set_max_delay -ignore_clock_latency``, with
       ``set_false_path -hold``
     - from ``core_rst_n`` and ``ring_rst_n`` to the first stage of their
       two-stage synchronizers, in both modes
     - 500 ps from the block's pin
     - asynchronous resets, whose wire to the first stage must be well inside
       a core cycle, and for which hold means nothing
     - keeps its own delay to the pin, beyond a ``BUFx2_ASAP7_75t_R`` driving
       it, within what the block leaves: 404 ps (``core_rst_n``) and 412 ps
       (``ring_rst_n``) at the slow corner, 455 and 458 ps at the fast one.
       The 500 ps bound applied to the view reads 109 to 213 ps too much
       slack, because the view's check holds the clock latency to the first
       stage.
   * - ``set_max_delay -ignore_clock_latency`` from the ring stop's crossing
       registers to ``core_clk`` and from the configuration registers'
       crossing registers to ``ring_clk``, with ``set_false_path -hold`` on
       the same paths in ``func``; in ``shift``, where both clocks come from
       one tester clock, their hold is timed
     - the register ring handshake between the ring stop and the
       configuration registers, inside the block
     - 769 ps, one core cycle, in both modes
     - the held address and data must settle before the synchronized request
       or acknowledge selects them
     - nothing: apart from the resets and ``scan_en``, no port reaches
       registers of both clocks, so these bounds are met in the block's own
       sign-off and never reach the top
   * - ``set_case_analysis 0`` on ``scan_en``
     - every path through it, in ``func``
     - 0
     - the chip ties the scan enable low outside test
     - holds it at 0 in ``func``. In ``shift`` the top times it with the
       shift budget against the view's checks, as the block's own ``shift``
       mode does.

The port budgets' own ``-reference_pin`` is a third thing the view cannot
carry. The flat block credits the part of the clock path that each output's
launch register shares with the reference register (clock reconvergence
pessimism removal), which no top can see, since the neighbour's register
shares no clock path inside the block. At a top, the outputs therefore read
that credit worse than the flat block in the router's timer. In release 1.3
it is 17.1 to 38.0 ps at the slow corner and 10.4 to 21.9 ps at the fast
one.
OpenROAD, in which the sign-off command times the block, counts an output's
maximum delay from the reference register's late arrival instead and gives
no credit, so there the flat outputs of R1 read 18.5 to 44.9 ps better than
at the top (slow corner).

The timing ECO (``make timing-eco``, two rounds) sizes the drivers of port
paths against budgets counted as a top counts them, so every port meets its
budget at a top timed from the views, at both corners and in both modes.
The least slacks at such a top (``make handoff-compare`` in CI of
92bcd7f):

.. list-table::
   :header-rows: 1

   * - Check
     - Least slack
     - Port and corner
   * - Output setup
     - 9.22 ps
     - ``tls_rsp_data[192]``, slow, ``func``
   * - Input setup
     - 3.40 ps
     - ``tls_req_data[205]``, slow, ``func``
   * - Output hold
     - 20.43 ps
     - ``rd_wave[1]``, fast
   * - Input hold
     - 8.60 ps
     - ``quad_desc[22]``, fast

The top times scan shift with the same view, under the ``shift`` mode's
constraints at its own ports (both clocks at 10 ns, 40% budgets, ``scan_en``
timed with the shift budget). Case analysis on ``scan_en`` in ``func`` does
not reach inside the view, whose arcs hold the functional and the scan paths
alike, so a shift-mode view is not needed. In ``shift`` every setup slack at
the top but the reset bounds' is over 3.3 ns, ``scan_en``'s among them
(3,395 ps at the slow corner), and the hold checks are those of the
functional mode.

``make handoff-compare`` times a top that instantiates the view, with the
budgets, drivers and loads of each mode at its ports, against the flat block
timed from the hand-off netlist and SPEF, at both corners and in both modes.
Each comparison is in ``build/backend/handoff_compare/``, and the run record
*Hand-off timing views against the flat block* gives the figures. Apart from
the output credit above and the reset bounds, every port agrees within 2 ps,
except inputs whose wire inside the block is long (6 to 20 fF, at
``quad_desc`` and ``wb_data`` mostly). Liberty gives that wire to the top as a
lumped capacitance, so the top's driver sees the whole of it and the pin
another slew, and in release 1.3 345 such inputs at the slow corner and
443 at the fast one read up to 9.7 ps worse at setup and 9.4 ps better at
hold. In the release 1.0 layout the setup of ``quad_valid[0]`` and
``quad_valid[1]`` read 3.4 ps better at the slow corner, for a cause not
found (``flow/handoff_listed.txt``); in release 1.3 no check needs that
list. The clock tree arcs agree with the flat block's register arrivals
within 0.2 ps. In release 1.3, 3,447 of the 6,870 checks at the slow corner
in ``func`` agree within 2 ps, and every other check has one of the causes
above.

Status
------

.. admonition:: Not signed off

   Release 1.3 is commit 92bcd7f, and these views are its own. Its whole
   sign-off with the release bars, from a clean checkout with an empty
   ``build/``, gave SIGNOFF PASS with 28 checks passed, and the project's own checks
   passed after it, but one target of the specification is missed, so the block is not
   signed off: the starting utilization in the frozen outline is 59.8%
   against 56% (``make check-floorplan`` allows 2 points). The window's free
   allocation, an RTL change after the outline was frozen, added 16,500
   synthesized cells, and the attempts to win that area back are in the run
   record *Register files on the built clock tree, the starting utilization,
   and release 1.3*. The layout itself routes with no DRC violation at
   62.2% after placement. Also listed in ``signoff/pending``: one mutant of
   the testbench's second draw, equivalent at the ports. The register files'
   timing, and the block's power and IR drop, are estimates, because the
   SRAMs have only a typical timing view and no power model.
