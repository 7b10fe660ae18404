Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan, and a second review of the revised plan added cases
R2-1 to R2-5. This table keeps the result and names no people.

No requirement was eased by a fix. The last column says whether the covering test
or run has been run, and its outcome. The bench figures are from the
sign-off command's bench check at L = 4, and the layout figures from the run
records *First placement at L = 8*, *Placement at L = 4* and *Pick loop out of
the lane count*.

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 8 26 14 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or why none
     - Covering test or run
     - Run
   * - DR-1
     - Floorplan wider than the die
     - Four bands of eight macros with a west strip and a logic gap need
       172 um in a 137 um wide die, and a column layout overfills M6 with
       the macros' data.
     - serious
     - Two shelves of 16 macros against the north and south edges, data on
       M5 and M7 through a macro-free middle region to a full-height east
       zone.
     - first placement and global route
     - run; shelves as planned, with a 5.28 um lane between the rows of each
       shelf after the first route overflowed over the shelves' east ends;
       routed with 0 router DRC violations (*First full pass*)
   * - DR-2
     - Write-path cycle 1 too long
     - Wave table lookup, select fan-out, 8-to-1 select and 100 um of wire
       take about 813 ps against 748 ps.
     - serious
     - The lookup gets its own cycle into a crossbar input register, and the
       table stores a one-hot slot select per bank. The write still lands at
       edge 3.
     - placed timing at SS, ``test=latency``
     - run; bench passes, placed setup -33.9 ps at SS, routed setup +14.97 ps at worst in sign-off
       after the timing ECO (commit 034a65d)
   * - DR-3
     - Clock insertion over 380 ps
     - 411 um from the entry to the far corner gives about 390 ps with LVT
       buffers and 500 ps with RVT. SLVT named first in synthesis would make
       every flop SLVT.
     - serious
     - Trunk on M7 with a wide rule, SLVT only for clock buffers and gates,
       swapped in after the tree, 340 ps planned.
     - clock tree insertion and skew script, SLVT share script
     - run; release 1.3: 368.4 ps and 50.5 ps at SS, 290.9 and 46.7 at
       TT, 250.1 and 44.5 at FF, SLVT 13.5% of cells (commit 92bcd7f; row
       C-20 gives release 1.2's miss)
   * - DR-4
     - Tile request could release a quad's in-flight bit
     - A store at an in-flight position clears the bit, and the next quad
       there reads the color from before the first quad's write-back.
     - serious
     - A tile request starts only when its position is clear, keeps window
       entries at the position out of the pick in that cycle, and owns the
       bit alone.
     - Murphi models ``ordering_messages`` and ``pick_pipeline``,
       ``test=tile``, ``test=random`` seeds 1 and 2
     - run; models hold, bench passes
   * - DR-5
     - Ring stop could not refuse a flit
     - A second flit during a pending access is lost or corrupts it, and a
       write taken during a core reset lands after the reset.
     - serious
     - Every request gets a response flit (done, data, busy, in reset), one
       request outstanding per stop.
     - ``test=ring``, ``test=reset``
     - run; bench passes
   * - DR-6
     - Core reset left the shader with old beats, credits and wave IDs
     - Old credits overrun the shader's buffer, and an old write-back for
       wave 0 writes the new wave 0's positions.
     - serious
     - ``core_rst_n`` also resets the neighbours' port sides, credits start
       at zero, and write-backs for a free wave ID are dropped and counted.
     - ``test=reset``
     - run; bench passes
   * - DR-7
     - Clock-gated groups never reset
     - A group whose gate stays closed during reset keeps its power-up
       value, so positions stay blocked and ``rd_valid`` is unknown.
     - serious
     - Every clock gate ORs its domain's synchronized reset into its
       enable, and the minimum reset length counts the gate's latch.
     - four-state simulation after reset
     - run; ``make four-state`` and ``make four-state-netlist`` pass, and a
       clock gate without its reset term fails them
   * - DR-8
     - Read port lacked what the shader needs
     - No shader state, lane position or primitive ID on the port. Only the
       packer knows which quad is in which lane, and synthesis removes the
       unused primitive IDs.
     - serious
     - ``rd_state``, ``rd_position`` and ``rd_primitive`` added, about 4,700
       east pins.
     - ``test=random`` seeds 1 and 2, first placement and global route
     - run; bench passes
   * - DR-9
     - Sizing rule allowed L of 5, 6 or 7
     - A wave of 16 lanes is not a whole number of beats, so the beat field
       and the wave table have no defined size.
     - serious
     - L is 8 or 4.
     - synthesis record
     - run; L = 4
   * - DR-10
     - Idle could read 1 with a quad still held
     - A quad in the west pin register is neither in the window nor in
       flight, so a store could read the old color.
     - serious
     - Idle is registered and covers every stage from the west pin register
       to the SRAM write and the tile port, sampled only after the tile's
       last quad.
     - ``test=reset``
     - run; bench passes
   * - DR-11
     - In-flight lookup could hang
     - A lookup that sees its position set on the edge of its clear stays
       blocked, and every later quad there waits behind it.
     - serious
     - Each entry matches its own bank's clears, a clear on its entry edge
       included.
     - Murphi model ``pick_pipeline``, ``test=ordering``
     - run; model holds, bench passes
   * - DR-12
     - Wave IDs limit the round trip
     - Beyond a 56-cycle round trip, 32 IDs no longer sustain full rate.
     - minor
     - The limit is stated in the specification, and the workload uses
       48 cycles.
     - ``test=workload``
     - run; 4,000 quads per kcycle at L = 4
   * - DR-13
     - An open wave blocked its own successors
     - With the window full of quads at the open wave's positions only the
       timeout closes the wave, and a timeout of 0 deadlocks.
     - minor
     - The wave closes when the window holds quads and none is eligible, and
       a timeout of 0 acts as 1.
     - ``test=ordering``
     - run; model holds, bench passes
   * - DR-14
     - Hold at the SRAM inputs
     - Registers beside the macro pins fall 20 to 60 ps short of hold, about
       5,000 to 13,000 delay cells.
     - minor
     - Both macro ports are driven from registers 50 um or more away.
     - hold at FF after routing
     - run; hold +11.65 ps at FF in sign-off after the ECO. Repair added
       11,088 hold buffers in all, 4,916 up to the tree, 3,752 at global
       route and 2,420 in the ECO's two rounds (commit 034a65d)
   * - DR-15
     - Cell estimate too low
     - The in-flight lookups and clear matching, about 8,000 to 11,000
       cells, were left out.
     - minor
     - Planned at about 92,000 cells at L = 8, to be corrected by the first
       synthesis.
     - synthesis record
     - run; 98,921 cells at the frozen RTL, over the estimate
   * - R2-1
     - Queued quad not blocked by an older quad's pick
     - A quad already in the window is never blocked when an older quad at
       its position is picked, so it can be picked before the write-back.
     - serious
     - Blocked is also set on every remaining entry whenever a pick or a tile
       request start takes its position.
     - Murphi model ``pick_pipeline``, ``test=ordering``
     - run; model holds, bench passes
   * - R2-2
     - Partly filled beats cut waves short
     - A wave was 16/L beats whatever their fill, so waves closed far short
       of 16 quads.
     - serious
     - Lanes are numbered and a wave has up to 16 beats. ``rd_lane`` and
       ``wb_lane`` replace ``rd_beat`` and ``wb_beat``.
     - ``test=workload``, ``test=close``
     - run; bench passes
   * - R2-3
     - Initial credits lost
     - The shader leaves reset before the packer and returns its credits
       while the credit counter is still in reset.
     - serious
     - The shader returns its initial credits only after seeing ``wb_ready``
       high, which rises only once the credit counter is out of reset.
     - ``test=reset``
     - run; bench passes
   * - R2-4
     - Ring stop in reset dropped flits
     - A flit reaches a stop still in reset and is dropped, and the master
       waits for a response for ever.
     - serious
     - ``ring_rst_n`` resets the master and every stop together, and the
       master waits 4 ring cycles after reset.
     - ``test=reset``
     - run; bench passes
   * - R2-5
     - No idle port for the load/store engine
     - The engine had no port on which to sample idle.
     - serious
     - Registered ``tls_idle`` on the north edge.
     - ``test=reset``, ``test=tile``
     - run; bench passes

Findings after sign-off
-----------------------

The signed-off layout was then examined for what its sign-off did not show.
These findings come from that work, not from a review of the plan, and each
has its test or run like the rows above. Rows C-10 to C-16 are faults of
release 1.0's hand-off and release run, read as an integrator would read
them, which release 1.1 repairs by a timing ECO (run record *Release 1.1: a
timing ECO on the release layout*). Rows C-17 to C-19 came after release
1.1 and are mended by an RTL change, a constraint change and the locked
limits, with a new layout, release 1.2 (run records *Free window allocation and shift-mode
hold on the ring crossing* and *Release 1.2: the new window signed off*). The RTL change alters the window's
organization, so it had its own review, row W-1. Rows C-20 and C-21 are
targets that release 1.2 missed; release 1.3 mends the first and not the
second (run record *Register files on the built clock tree, the starting
utilization, and release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 8 26 14 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or why none
     - Covering test or run
     - Run
   * - C-1
     - Outline not frozen
     - Die and core were sized from the synthesized area on every build, so
       a new netlist or ECO would move the frozen outline.
     - serious
     - The die and core are values of the layout settings, and the sizing
       script only reports the utilization they give.
     - floorplan check, ``check-floorplan-bad`` (a die one site wider)
     - run; 152.982 x 306.180 um, 55.5% at the floorplan (CI)
   * - C-2
     - Tile request edges checked only by rules in random traffic
     - A tile port that starts a request behind an in-flight quad one cycle
       late passed every random run.
     - serious
     - The bench follows each tile request through its stages in every run
       and checks the exclusion, start, access and response edges exactly.
     - ``test=random``, ``test=tile``, ``make bench-tile-late-broken``
     - run; the late start fails the random run
   * - C-3
     - A load's write edge unchecked at a free position
     - Interface left the order of a load at a free position and a quad
       behind it unstated, so a late write was not seen.
     - minor
     - Interface gives the edges of the reads behind the load, and the
       bench checks them.
     - ``test=tile``
     - run; bench passes. A load that no read follows stays unchecked.
   * - C-4
     - No pin register stage in the pipeline model
     - A held lookup made for the wrong request at a granting edge, or
       ready rising while a request waits, could not be shown.
     - serious
     - The pipeline model has the tile port's pin register and held
       lookups, with faults 8 and 9.
     - ``make model``, ``test=tile_pins``, ``make bench-tile-pins-broken``
     - run; both faults give counterexamples and fail the bench
   * - C-5
     - Mutant 105 argued on the project's own macro model
     - The kit's views do not make the register file hold its output
       without a read.
     - minor
     - A strict macro run drives the output to random data at every edge
       without a read; the mutant still survives, so it is equivalent at the
       ports under the kit's views too.
     - ``test=random,seed=2,macro_strict``, ``make bench-strict-broken``
     - run; mutant listed in ``signoff/pending``
   * - C-6
     - Not every port registered at its pins
     - 18 inputs reach logic before their first register, and
       ``tls_rsp_ready`` a clock gate's enable.
     - minor
     - Documents corrected; every such path holds with slack, so the RTL
       stands.
     - ``make margins``, sign-off slack
     - run; ``quad_valid`` +15.0 ps at SS in sign-off
   * - C-7
     - Hold repair pads ends that already meet the margin
     - The ECO added 2,420 hold buffers for 10 ends under the margin.
     - minor
     - The ECO repairs only ends under the margin.
     - run record *Margins of the signed-off layout*, whole sign-off
     - run; 8 hold buffers in the ECO
   * - C-8
     - Hand-off views not true at the ports
     - The Liberty views left the derates out of their delay and clock tree
       arcs, and the SDC sourced the sign-off command's helper.
     - serious
     - Derates scaled into the arcs, plain SDC per mode and corner, a
       comparison of each port with the flat block.
     - ``make check-handoff``, ``make handoff-compare``
     - run; every port within 2 ps or with a named cause; two
       ``tls_rsp_data`` bits missed setup by 3.72 and 0.47 ps at a top on
       the release 1.0 layout, and meet it after the timing ECO (C-12)
   * - C-9
     - Random runs rarely hold same-position quads of different states
     - A third mutant draw (``--seed 3``) at the release commit left three
       mutants of the window's pair bits and the packer's rank alive
       (16, 17, 102), none equivalent.
     - minor
     - Six crowded phases added to the random runs after their first eight,
       which catch 16 and 102.
     - ``test=random`` (seeds 1 and 2), mutants ``--seed 3``
     - run; 29 of 30 and 20 of 20 at d30edb7; mutant 17 caught since
       3488773 (C-15)
   * - C-10
     - Release run longer than its time-outs
     - On a machine 1.7 times slower the functional mode's audit at SS did
       not finish in 180 minutes (``patience = 3``), so four timing checks
       ended in error and the run failed.
     - serious
     - The ring handshake's bounds start at the crossing registers, not at a
       whole clock (a port's path search about a sixth shorter), and
       ``patience = 5`` gives each audit 300 minutes.
     - release run of 1.1, audit times
     - run; release 1.1's release run (a2f13e6) passed with the audits at
       178 and 186 minutes beside CI, 1.6 times under their time-out, not
       twice; ``patience = 7`` after the release, not yet run (open)
   * - C-11
     - No ECO stage with a frozen start
     - A fix to the signed-off layout had no stage of its own, and the
       ``frozen`` check was not applicable.
     - minor
     - ``make timing-eco`` starts from the release layout, and ``[frozen]``
       keeps ports, clock tree, pins, pin order, outline, logic and
       placement.
     - ``frozen`` check
     - run; passed, six cells resized in place, none moved
   * - C-12
     - Outputs short of their budget at a top
     - ``tls_rsp_data[227]`` and ``[185]`` missed setup by 3.72 and 0.47 ps
       at a top timed from the slow view: launch registers 240 um from their
       pins, and the flat block captured at the reference register's late
       clock arrival.
     - serious
     - The ECO sizes the drivers on every output path under 8 ps against the
       hand-off budgets (six cells).
     - ``make handoff-compare``, which now fails on a port short at the top
     - run; least output setup at the top 6.95 ps at SS
   * - C-13
     - Hand-off SDC kinder than the sign-off
     - Counted from the mean arrival, the hand-off SDC read up to 23.2 ps
       more input slack at the block than the sign-off at SS.
     - serious
     - Late reference arrival in maximum input and minimum output delays,
       early in the others.
     - ``make handoff-compare`` (hand-off SDC against the mode's own),
       ``make handoff-sdc-kinder-bad``
     - run; no check more than 0.01 ps kinder
   * - C-14
     - ``scan_en`` timed nowhere
     - The shift mode held ``scan_en`` at 1, so its path to 19,619 scan and
       test enables and the shift-to-capture change were untimed.
     - serious
     - The shift mode times ``scan_en`` with its budget; the specification
       states the scan protocol; the crossing bounds no longer catch its
       paths into the ring stop.
     - ``slack`` in the shift mode, ``make scan-enable-report``
     - run; setup 3.72 ns and hold 52.5 ps least
   * - C-15
     - Mutant 17 of the third draw survived
     - Entry 3 of column 0 filled while entry 5 waits in another bank with
       the same state was never run.
     - minor
     - Sixteen full-window rounds in ``test=close``, in which every younger
       quad of the wave's state has an older quad of another state waiting
       in a bank its rank must not count.
     - mutants, all three draws; ``test=close``
     - run; 30 of 30 and 20 of 20 in the default and third draws, 30 of 30
       and 19 of 20 in the second (105, equivalent), at 3488773 and 35dbaad
   * - C-16
     - Power not in the specification's terms
     - The power for chip planning included 7.15 mW a register file from
       its timing view's clock pins beside the specification's 1.5 mW,
       without saying so.
     - minor
     - Block power both ways from one run, and which figure to plan with.
     - ``power``, ``make power-figures``
     - run; 328.25 mW and 99.45 mW
   * - C-17
     - Window refuses quads with 28 entries empty
     - The quad of rank r always went to column (pointer + r) mod 8, so with
       eight quads a cycle slot 0 landed in one column every cycle. Four
       quads blocked behind held write-backs filled it, and ``quad_ready``,
       which needed room in every column, stayed low for the whole round
       trip with 4 quads held.
     - serious
     - Quads go into the lowest free entries, and ``quad_ready`` is high
       while at most 24 quads are held (*Interface*, "Quad input").
     - ``test=window_room`` at L = 4 and 8; the exact ``quad_ready`` check
       in every run
     - run; fails on the old RTL (0 quads taken in 150 cycles), passes now
       at both L, 13 of 13 runs at each L
   * - C-18
     - Shift mode did not time hold on the ring crossing
     - In the shift mode both clocks come from the tester's one clock, and
       a capture edge can change the ring stop's request, address and data
       while 145 core flops behind them capture. Hold there was
       false-pathed, and the flow's hold repair never saw it.
     - serious
     - The shift mode times hold on those paths, the flow repairs them,
       and the setup bound of one core cycle stays. The flow delays the
       ring clock at its root towards the core clock, since the hold delay
       that the clocks' gap needed at FF took the paths close to their
       setup bound at SS, and the sign-off read them 0.4 ps short.
     - ``slack`` in the shift mode at SS, TT and FF
     - run; passes in release 1.2's release run (26404cc: hold +4.2 ps
       over every path of both modes, shift setup +30.9 ps on the crossing
       at SS) and on the layout of 4449ca2 (``signoff run --only
       parasitics,slack``), crossing hold +44.6 ps at FF by the router's
       timer with that run's parasitics; -0.396 ps on the layout before the
       ring clock delay (whole sign-off of 8d10c1c)
   * - C-19
     - Planned size twice the estimate
     - The locked limits had 164,000 planned cells, so the size check
       passed up to 246,000.
     - minor
     - The locked limits plan 82,000 cells, a bar of 123,000.
     - ``size``
     - run; 112,452 cells, at most 123,000 (release 1.2's release run;
       112,450 in sign-off run P1)
   * - C-20
     - Clock tree over its limits at SS
     - The register files' clock pins were taken off the clock net before
       the tree and hung on inner tree nets afterwards. Eight macro buffers,
       50 to 109 um away, loaded the net above the window's pair bits
       (65.7 fF, 102 ps of slew at the next buffer), and core_clk measured
       403.2 ps of insertion and 65.2 ps of skew at SS in release 1.2.
     - serious
     - The clock pins stay on the clock net while the tree is built, and
       the tree builder balances them with the registers.
     - ``make check-clock-tree`` at SS, TT and FF; ``clocks``
     - run; 368.4 and 50.5 ps at SS, 290.9 and 46.7 at TT, 250.1 and 44.5
       at FF (release 1.3)
   * - C-21
     - Starting utilization over 56%
     - The window's free allocation added 16,500 synthesized cells in the
       outline frozen for the earlier netlist: 59.8% at the floorplan,
       where the check allows 58%.
     - serious
     - None found. Synthesis at high effort or with the area goal, the
       window's state compares taken apart, and registers left free to
       merge gave 59.0 to 59.9% by the sizing script; the miss is listed in
       ``signoff/pending``.
     - ``make check-floorplan``
     - run; fails at 59.8% (release 1.3)
   * - W-1
     - Review of the window's free allocation
     - Cases worked through the new window: overflow or two quads in one
       entry, age of quads written at one edge, same-position order with
       several quads at a position in one cycle, a quad arriving while the
       tail at its position is picked, a predecessor's entry reused, core
       reset in mid-traffic, the tail flag, the ``quad_ready`` count, and
       unknowns from the registers without reset.
     - none shown
     - No fault was shown. The registers without reset (tail and
       predecessor) reach nothing but through terms with ``waiting`` or
       the same-position flag, which reset.
     - bench at L = 4 and 8, ``random`` with seeds 3 to 5, and a stress
       run of 12 phases on one to three positions with tile requests and
       core resets, seeds 1 to 7, outside the repository
     - run; all pass
