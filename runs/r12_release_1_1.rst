Release 1.1: a timing ECO on the release layout
================================================

Release 1.1 repairs what chip integration found in the hand-off of release
1.0 (commit 921637a), and the length of its release run, without a new
synthesis, floorplan or clock tree. ``make timing-eco`` starts from the
release layout, which make rebuilds from the same files as before, and
writes its own database, DEF and GDS in ``results/.../timing_eco``. Its
constraints are those of 1.0 with ``eco/constraints.patch`` applied to a copy
(``build/eco/constraints``), since the release layout is rebuilt from the
constraints it was signed off with.

A release run that ran out of time
----------------------------------

A clean checkout of 60d4165, which builds the release layout byte for byte,
gave SIGNOFF FAIL on a machine about 1.7 times slower than ours. The
functional mode's audit at SS, one OpenROAD thread, had written 2,953 of its
3,432 ``after-port`` rows when the 180 minutes (60 minutes times ``patience =
3``) ran out, so ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
ended in error and ``record`` missed their four figures. Every other check
passed with the figures of *Release bars, the outline in the settings, and
release 1.0*.

The audit's table has a row for each port, once before the exceptions are
applied and once after, and its log holds nothing but warnings. Each row is
one path search from an input port, or to an output port, in a timing graph
of about 130,000 cells with propagated clocks and the budgets' reference
register. We timed such searches in OpenROAD, one thread, on the release
layout with the sign-off's SS parasitics, for 40 ports spread over every
group:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Search from an input
     - Search to an output
     - 40 ports
   * - As released (crossing bounds from whole clocks)
     - 1.24 to 2.10 s, 1.39 s mean
     - 8 to 10 ms
     - 55.7 s
   * - Crossing bounds from the crossing registers
     - 0.98 to 1.95 s, 1.19 s mean
     - 7 to 10 ms
     - 47.7 s
   * - No exception at all (the audit's first pass)
     - 0.99 to 2.01 s, 1.12 s mean
     - 7 to 9 ms
     - 44.8 s

Nearly all the time goes into the 1,899 inputs, each search repeating the
arrival search of the whole graph. ``wb_data`` and ``wb_mask`` are 1,152 of
them (61%), ``quad_desc`` 384 and ``tls_req_data`` 256, and no group costs
much more a port than another. The search to an output costs a hundredth as
much. The design's part is its port count, which the specification fixes,
and its size. The constraints' part was the ring handshake's bounds: they
started at a whole clock, so every path that ``core_clk`` launches carried
their state, and each search after the exceptions took about a fifth longer
than before them. The bounds now start at the crossing registers by name
(``u_ring_node.ring_request``, ``ring_write*``, ``ring_address`` and
``u_config_regs.core_acknowledge``, ``core_read_data``). The same patch lets
``scan_en`` into the shift mode's timing (below), which adds about 19,600
timed ends.

In the record run of the release 1.1 layout (``--only
frozen,placement,routing,power,timing --record``, so beside the other timing
checks only) the audits at SS took 103 minutes in the functional mode and
105 in the shift mode, from their scripts to their last rows; in release
1.0's release run, beside every other check, they took 123 and 113 minutes.
The shift mode now times ``scan_en`` and the capture paths too, 64,557 timed
rows against 44,938 in the functional mode, so the time the narrower bounds
saved went to it.

In this release's release run (below) the audits took 178 minutes in the
functional mode and 186 in the shift mode, from their scripts (20:08) to
their last rows. That run was made on another machine of the same kind
(15 cores, 48 GB), whose ``drc`` took 94 minutes against 81 in release
1.0's run, and ``.ci/run`` of the same commit ran beside it for 65 of the
audits' minutes. ``patience = 5``, which the release commit has, gives each
audit 300 minutes, 1.6 times the longer one: less than twice. The commit
after the release sets ``patience = 7`` (420 minutes, 2.26 times the 186
minutes), for the next release run; no release run has been made with it.
The slower machine's run bounds the other checks' time-outs from below:
with ``patience = 3`` it passed ``drc`` after 8,190 s and ``gatesim`` after
6,833 s, so with 5 their time-outs are at least 13,650 s and 11,388 s,
against 5,640 s for ``drc`` (19:21 to 20:55) and at most 5,646 s for
``gatesim`` in this release run.

The timing ECO
--------------

Two outputs missed their budget at a top timed from the slow Liberty view,
though the flat block met them. Their paths show why:

.. code-block:: text

   u_tile_port.tls_rsp_data[227]$_DFF_P_/CLK   342.21  (mean of the registers 313.3, reference 335.6)
   .../QN  SDFHx1_SL                             47.06
   rebuffer38183  BUFx5_L      (122.9, 66.4)      37.05  drives 24.2 fF
   wire                                           57.09
   rebuffer22219  INVx4_L      (119.7, 166.3)     70.75  slew 145.6 ps
   wire                                           44.78
   output3843     BUFx2_SL     (119.6, 295.4)     42.59
   tls_rsp_data[227] pin       (116.2, 306.1)     644.05 arrival, sign-off slack 49.50 ps

The response registers of the depth half of ``tls_rsp_data`` stand by the
south shelf, whose banks they capture, about 240 um from their pins on the
north edge, and the response clock gate puts them 29 ps after the registers'
mean arrival. The sign-off captures an output at the reference register's
late clock arrival; a top sees only the view's clock-to-output arc against
the early one, about 46 ps sooner at SS. So the flat block read 49.5 ps on
``tls_rsp_data[227]`` and the top -3.72 ps.

The ECO reads the release 1.1 constraints and then the hand-off SDC's
maximum port delays at SS, which count outputs from the early arrival as a
top does. Ten ends were under its 8 ps margin, six of them outputs. The
router's own setup repair took back every step on them as not worth its area,
so the script sizes the drivers on each such path itself: for each driver it
tries every stronger size of its family in LVT and SLVT, keeps a change only
where it gains slack at the port and leaves every other load of the driver's
input at its slack or above the margin, and of the sizes that reach the
margin takes the smallest that fits where the cell stands. Hold is not
repaired; a first version did, with the flow's 10 ps margin, and the router's
legalization after it moved 481 cells around four resized input buffers on
the west edge, though no end missed hold.

.. code-block:: text

   ECO: tls_rsp_data[227] -3.22 to 10.14 ps, rebuffer22219 INVx4_ASAP7_75t_L to INVx4_ASAP7_75t_SL.
   ECO: tls_rsp_data[185] -0.37 to 8.21 ps, _101845_ INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL.
   ECO: tls_rsp_data[184] 0.93 to 17.49 ps, rebuffer70494 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL.
   ECO: tls_rsp_data[230] 0.95 to 23.28 ps, output3847 HB1xp67_ASAP7_75t_SL to BUFx2_ASAP7_75t_SL.
   ECO: tls_rsp_data[138] 4.17 to 16.26 ps, _110173_ INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL.
   ECO: tls_rsp_data[189] 4.21 to 8.78 ps, output3800 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL.
   ECO: 6 new or resized cells, 223 fillers taken out around them.
   ECO: 6 resized cells keep their place.
   ECO: 12 nets to route again.

Five of the six are threshold swaps in the same footprint and one a buffer of
the next size, so every cell keeps its place. The script took the wires off
the 12 nets on the resized cells, and the router, which also rewires
neighbours where it needs room, changed 48 nets in all (the ``frozen``
check's count), with no DRC and no antenna violation. The fillers were
placed again (222). The flow's final report of the variant gives setup +3.5
ps and hold +12.6 ps at SS, as the release layout did.

The sign-off command's ``frozen`` check, with the release layout's DEF as
its start and ``keep = ["ports", "clock_tree", "pins", "pin_order",
"outline", "logic", "placement"]``, passed (``signoff run ... --only
frozen,placement,routing,power,timing --record``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 408 s
   ports, clock_tree, pins, pin_order, outline, logic, placement: 0 changes each
   cells_added 0, cells_removed 0, cells_resized 6, cells_moved 0, nets_rerouted 48

Ports at a top
--------------

``make handoff-compare`` times a top around each corner's view, with the
budgets counted from the flat block's reference register. The ten least
setup slacks in ``func`` before (release layout, 921637a) and after (release
1.1 layout):

.. list-table::
   :header-rows: 1

   * - Outputs at SS, before
     - after
     - Inputs at SS, before
     - after
   * - ``tls_rsp_data[227]`` -3.72
     - ``tls_rsp_data[185]`` 6.95
     - ``tls_req_data[221]`` 30.68
     - ``tls_req_data[221]`` 32.02
   * - ``tls_rsp_data[185]`` -0.47
     - ``tls_rsp_data[165]`` 11.29
     - ``tls_req_data[185]`` 31.07
     - ``tls_req_data[185]`` 34.35
   * - ``tls_rsp_data[184]`` 0.41
     - ``tls_rsp_data[175]`` 12.80
     - ``tls_req_data[187]`` 32.82
     - ``tls_req_data[167]`` 36.63
   * - ``tls_rsp_data[230]`` 0.86
     - ``tls_rsp_data[247]`` 12.96
     - ``tls_req_data[167]`` 35.29
     - ``quad_valid[3]`` 37.52
   * - ``tls_rsp_data[189]`` 3.66
     - ``tls_rsp_data[176]`` 14.76
     - ``quad_valid[3]`` 36.19
     - ``tls_req_data[220]`` 38.22
   * - ``tls_rsp_data[138]`` 4.08
     - ``tls_rsp_data[191]`` 14.97
     - ``tls_req_data[220]`` 36.87
     - ``tls_req_data[187]`` 38.93
   * - ``tls_rsp_data[165]`` 9.90
     - ``tls_rsp_data[187]`` 16.41
     - ``tls_req_data[232]`` 38.10
     - ``tls_req_data[232]`` 39.44
   * - ``tls_rsp_data[175]`` 11.42
     - ``tls_rsp_data[137]`` 17.06
     - ``tls_req_data[182]`` 38.34
     - ``tls_req_data[197]`` 39.83
   * - ``tls_rsp_data[247]`` 11.58
     - ``tls_rsp_data[200]`` 17.39
     - ``tls_req_data[197]`` 38.48
     - ``tls_req_data[228]`` 40.00
   * - ``tls_rsp_data[176]`` 13.33
     - ``tls_rsp_data[243]`` 17.41
     - ``tls_req_data[228]`` 38.65
     - ``tls_req_data[182]`` 41.05

At FF the least output setup slack went from 112.38 to 115.95 ps and the
least input setup slack from 164.15 to 164.93 ps; the least hold slack at
the top is 24.45 ps on an output and 9.97 ps on an input (FF). In ``shift``
every setup slack is over 3.7 ns, ``scan_en`` now among them, and the hold
slacks are those of ``func``. The inputs moved by 0.8 to 3.3 ps without a
change on their paths: the register nearest the mean is now another one of
the write port's, whose late arrival at SS is 1.3 ps earlier. ``make
handoff-compare`` now also fails where a port's slack at the top is negative
(seen to fail on the release 1.0 tables at ``tls_rsp_data[227]`` and
``[185]``, and in ``make handoff-compare-bad`` on a table with
``tls_rsp_data[185]`` moved 20 ps).

Hand-off SDC
------------

The hand-off SDC now counts an input's maximum delay from the reference
register's late arrival and its minimum from the early one, and an output's
maximum from the early arrival and its minimum from the late one. ``make
handoff-compare`` times the flat block under each hand-off SDC too, and
fails where a port reads more than 2 ps more slack than under the mode's own
constraints (``make handoff-sdc-kinder-bad``: an input given 5 ps more). On
the release layout the old files read up to 23.16 ps more at SS and 14.49 ps
at FF, at 5,770 of 6,870 checks. On the release 1.1 layout no check in either
mode or corner reads more than 0.01 ps more. Outputs read up to 29.3 ps less
at SS (``quad_ready``) and 23.2 ps less at FF, the shared clock path that
plain SDC cannot credit, and the least slack under the hand-off SDC at the
block is 7.06 ps (``tls_rsp_data[185]``, SS, ``func``).

Scan enable
-----------

The shift mode held ``scan_en`` at 1, so it was timed nowhere. It is now an
input with the shift budget, and the specification states the protocol that
the mode stands for. Timed so on the release layout, ``scan_en``'s paths into
the ring stop's scan flops met the ring handshake's bound of 769 ps, which
started at the whole ``core_clk``, and missed by 5.19 ns; with the bounds
from the crossing registers they are timed over the shift period like the
others. ``make scan-enable-report`` on the release 1.1 layout:

.. code-block:: text

   corner      pins     buffers  worst slew  latest arrival  earliest  setup slack  hold slack
   slow (SS)   19,619   1,061    174.70 ps   6,481.78 ps     508.12    3,721.67 ps  124.24 ps
   fast (FF)   19,619   1,061     97.32 ps   5,259.81 ps     292.33    4,868.73 ps   52.69 ps

   pins: 18,579 SDFHx1, 153 SDFHx2, 5 SDFHx3 and 277 SDFHx4 scan enables, 605 ICGx1 test enables
   buffers: 664 BUFx3, 231 BUFx2, 78 BUFx8, 50 BUFx4, 26 BUFx6f, 4 BUFx5, 3 BUFx10, 1 BUFx4f, 4 inverters (all RVT)
   arrivals count from the clock edge and include the port's 4 ns input delay

Nothing misses, so the ECO does not change the network. It is a chain of
small buffers, up to 15 deep, with over 2 ns of delay at SS, which the shift
period allows but an at-speed capture would not.

Power
-----

The same power run gives 328.25 mW as the sign-off computes it (Liberty
power of each register file, 7.15 mW, plus the specification's 1.5 mW) and
99.45 mW with each register file at 1.5 mW alone; *Integration notes* has
the table and which figure to plan with.

Release run
-----------

``make signoff SIGNOFF_BARS=--release`` from a clean checkout of a2f13e6,
with ``build/`` empty, on a replacement machine of the same kind (15 cores,
48 GB, a Xeon at 2.0 GHz), began at 18:46:44 and ended at 23:20:06, 4 h 33
min: synthesis, the layout and the timing ECO rebuilt in 19 minutes, the
sign-off command (``-j 4``) took 14,910 s (19:05:39 to 23:14:09) and the own
checks 6 minutes. ``.ci/run`` of the same commit ran beside it from 21:20 to
22:26. The longest checks were the audits at SS (178 and 186 minutes, above),
on which ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` wait; then
``mutants``, ``drc`` (94 minutes) and ``gatesim``. The report lines that
decide it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 973 s
   PASS  crossings    8 of 8 items passed, 691 s
   PASS  slack        36 of 36 items passed, 3784 s
   PASS  drc          3 of 3 items passed, 6594 s
   PASS  exceptions   3 of 3 items passed, 14895 s
   PASS  sdc          21 of 21 items passed, 14910 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=18685 wire_length_um=1.7325e+06 power_mw=328.25 period_ns=0.769
            setup_slack_ns=0.016119 hold_slack_ns=0.008415 timed_endpoints=1.0918e+05 exceptions=13
            excepted_endpoints=660 max_delays_ns=1.269
   SIGNOFF PASS pixel_packer: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` (report.json): ports, clock tree, pins, pin order, outline, logic
and placement 0 changes each; cells added 0, removed 0, resized 6, moved 0;
48 nets rerouted. ``record`` compared every figure with ``runs/signoff.csv``
(the record run of 5910c40) and found each equal. The first release run of
release 1.1, of an earlier commit on the machine before, failed
``crossings``: with ``scan_en`` timed in the shift mode, the reset ports'
paths into their synchronizers are live there too, and the reset's
``[[crossing]]`` listed only ``func``. a2f13e6 lists it in ``shift`` too,
and this run passed ``crossings``. Its figures were lost with that machine,
so they are not given here.

After the sign-off command the own checks all passed: four-state on the RTL
and the synthesized netlist, the floorplan check, scan shift (33 chains,
4,647 bits, 718 cycles, 0 mismatches on the timing ECO's final netlist), the
clock tree, the SLVT share (21.2%), the routed check (router DRC 0; setup 3.5
and 48.8 ps, hold 12.6 and 9.4 ps at SS and FF) and the final netlist's
equivalence (EQUIVALENT).

``.ci/run`` with an empty HOME, on its own clean checkout of a2f13e6: 22
passed, 0 failed, 3,902 s. Its hand-off steps (``make handoff-views
check-handoff check-handoff-bad handoff-compare handoff-compare-bad
handoff-sdc-kinder-bad``) all passed with the figures above: at a top every
port meets its budget, least setup 6.95 ps (``tls_rsp_data[185]``, SS,
``func``) and 32.02 ps on an input, least hold 24.45 ps on an output and
9.97 ps on an input (FF); under the hand-off SDC no check in either mode or
corner reads more than 0.01 ps kinder than under the mode's own constraints.

In the release run's checkout, after it, ``make handoff`` (23:20 to 23:27)
and then ``make check-handoff-bad handoff-compare handoff-compare-bad
handoff-sdc-kinder-bad`` (to 23:34) all passed, with the same figures as
CI's: ``PASS slow func: 3659 of 6870 checks within 2 ps``, least output
setup at the top ``tls_rsp_data[185] 6.95``, and ``PASS slow func: 0 of 6870
checks kinder than sign-off by more than 2 ps`` in each mode and corner.

The release runs, as the README gave them
-----------------------------------------

Release 1.1 is commit a2f13e6. It is release 1.0's layout with a timing ECO,
and nothing before the ECO changed: no new synthesis, floorplan or clock
tree, and the RTL is the frozen one. ``make timing-eco`` rebuilds release 1.0's
layout from the same files and then sizes six cells on six output paths of
``tls_rsp_data``, in place. The sign-off command's ``frozen`` check, with
release 1.0's routed DEF as its start, holds ports, clock tree, pins, pin
order, outline, logic and placement. The changes against 1.0:

- The timing ECO, so that every port meets its budget at a top timed from
  the views, at both corners and in both modes (least output setup slack at
  the top 6.95 ps at SS, where 1.0 had -3.72 ps).
- Constraints in ``eco/constraints.patch``: the ring handshake's bounds start
  at the crossing registers instead of a whole clock, and the shift mode
  times ``scan_en`` with its budget in place of holding it at 1
  (*Specification*, "Test", gives the scan protocol).
- The hand-off SDC counts each budget from the reference register's late or
  early arrival, and reads no port more slack than the mode's own
  constraints; ``make handoff-compare`` checks that, and that every port meets
  its budget at the top.
- ``patience = 5`` in the sign-off configuration, for the audits at SS (7 after the release).
- *Integration notes* give the block's power both ways, with the register
  files as the sign-off counts them (328.3 mW) and at the specification's
  1.5 mW alone (99.4 mW).
- Sixteen full-window rounds in the bench's ``test=close``, which catch mutant
  17 of the third mutant draw; the bench keeps its 12 runs.

The release run was made from a clean checkout with ``build/`` empty; the
record and hand-off runs before it in a working checkout at the commit named:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make timing-eco`` and ``signoff run --only frozen,placement,routing,power,timing --record`` on its layout
     - 5910c40
     - 12 passed; ``frozen`` 7 of 7 (6 cells resized, none added, removed or moved, 48 nets rerouted); setup +16.12 ps, hold +8.42 ps; ``runs/signoff.csv`` is its record
   * - ``make handoff-views check-handoff handoff-compare handoff-compare-bad handoff-sdc-kinder-bad`` on that layout
     - b4a1f9c
     - all pass; every port meets its budget at a top at both corners in both modes (least 6.95 ps); no port of the hand-off SDC more than 0.01 ps kinder than the mode's own constraints
   * - ``.ci/run`` with an empty HOME
     - fcd94b2
     - 22 passed, 0 failed, 44 min
   * - ``make signoff SIGNOFF_BARS=--release``
     - a2f13e6
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults; ``frozen`` 7 of 7 (6 cells resized, none added, removed or moved, 48 nets rerouted); ``record`` 18 of 18, every figure equal to ``runs/signoff.csv`` (setup +16.119 ps, hold +8.415 ps, 328.25 mW); own checks pass; 4 h 33 min
   * - ``.ci/run`` with an empty HOME, beside that run
     - a2f13e6
     - 22 passed, 0 failed, 65 min; among them ``make handoff-views check-handoff check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad``, with every port meeting its budget at the top (least 6.95 ps) and none more than 0.01 ps kinder
   * - ``make handoff``, then ``make check-handoff-bad handoff-compare handoff-compare-bad handoff-sdc-kinder-bad`` (the release run's checkout, after it)
     - a2f13e6
     - all pass, 14 min; at the top every port meets its budget at both corners in both modes (least 6.95 ps, ``tls_rsp_data[185]``, SS); no check of the hand-off SDC more than 0.01 ps kinder than the mode's own constraints; every bad input fails its check
   * - ``.ci/run`` with an empty HOME, nothing else running
     - 469d827 (a2f13e6 with its records and ``patience = 7``)
     - 22 passed, 0 failed, 65 min

The whole release run took 4 h 33 min on a machine of 15 cores and 48 GB (a
Xeon at 2.0 GHz), with the sign-off command at ``-j 4``: 19 minutes to rebuild
synthesis, layout and the timing ECO, 4 h 9 min for the sign-off command and
6 minutes for the own checks, with CI of the same commit beside it for 65
minutes. Its longest checks are the two audits at SS, one OpenROAD thread
each, on which ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` wait: 178
minutes for the functional mode and 186 for the shift mode (103 and 105
minutes in the record run, on the machine before this one, with only the
timing checks beside them).
Release 1.1 has ``patience = 5``, which gives each audit 300 minutes, 1.6
times the longer one of its release run, so it leaves less room than a
machine twice as slow needs. The commit after it sets ``patience = 7`` (420
minutes), which release 1.2's run used: 2.36 times its audits' 178 minutes
(this record, and *Release 1.2: the new window signed off*).

Open at release 1.1: mutant 105 of the second mutant draw, equivalent at
the ports and listed in ``signoff/pending``; and the audits' time-out, which in
release 1.1's own run was 1.6 times the audit's time, not twice (2.36 times
in release 1.2's run, with ``patience = 7``). The README's *What is not checked* lists
the gaps, among them the DRC windows that no draw has checked, the register
files' estimates, and the pair bits of the packer's rank that ``test=close``
does not reach.

To rebuild a release, check out its commit with an empty ``build/`` and run
``make handoff`` for the views and ``make signoff SIGNOFF_BARS=--release`` for
its release run: 921637a for release 1.0, whose layout is the ECO's in
``results/asap7/pixel_packer/eco``, and a2f13e6 for release 1.1, whose layout is
in ``results/asap7/pixel_packer/timing_eco``.
