Runs
====

Every run below is at full size, 769 ps, slow corner (SS) with 5% OCV and 21 ps
of setup uncertainty, ideal clocks before the tree and propagated after it.
Routed figures are from the flow's own extraction and report; the sign-off
command's own are in its records. The record of each run
that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, L = 8
     - 7b2479c
     - synthesis
     - -975 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,751
     - *Trial synthesis*
   * - First placement, L = 8
     - 7b2479c
     - placement, global route
     - -372.6
     - -980.8
     - not run
     - 25,076
     - not run
     - 17,945 at synthesis
     - *First placement at L = 8*
   * - Synthesis, L = 4
     - d004e69
     - synthesis
     - -800 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,860
     - *Trial synthesis*
   * - Placement, L = 4
     - 5da9eaf
     - placement, global route
     - -384.5
     - -1,076.6
     - not run
     - 3,027
     - not run
     - 27,268 (cells and macros, 59.0%)
     - *Placement at L = 4*
   * - Pick loop out of the lane count, L = 4
     - 2445abe
     - placement, global route
     - -92.3
     - -21.1
     - not run
     - 3,626
     - not run
     - cells and macros at 59.2%
     - *Pick loop out of the lane count*
   * - Tile request registered at the pins
     - f4d9ab5
     - placement
     - +15.5
     - 0
     - not run
     - not run
     - not run
     - 58.1% placed
     - *Tile request registered at the pins*
   * - First full pass, shelf rows touching
     - f4d9ab5 (flow before 1222777)
     - detailed route, stopped at extraction
     - -2.0 (global route)
     - n/a
     - not reached
     - 120 (no repair)
     - 697
     - 57.9% placed
     - *First full pass*
   * - Shelf lanes
     - f4d9ab5 (flow before 1222777)
     - final report, GDS
     - -2.8 (routed, flow's extraction)
     - -0.003
     - +16.3 SS, +8.6 FF
     - 25 (no repair)
     - 0
     - 27,870 (61%)
     - *First full pass*
   * - Timing ECO of the shelf lanes layout
     - f4d9ab5 (flow before 1222777)
     - ECO, final report, GDS
     - +9.5
     - 0
     - +33.1 SS, +12.8 FF
     - n/a
     - 0
     - 61%
     - *First full pass*
   * - Macro clock pins two levels up, with its ECO
     - f4d9ab5 (flow 1222777)
     - ECO, final report, GDS
     - +0.8
     - 0
     - +30.8 SS, +11.9 FF
     - n/a
     - 0
     - 27,848 (61%)
     - *First full pass*
   * - Channel stacks, M8 at 10.8 um (new machine)
     - f4d9ab5 (flow 75a7b66)
     - ECO, final report, GDS
     - +1.8 (flow); sign-off -0.4
     - 0 (flow)
     - +31.3 SS, +12.3 FF
     - n/a
     - 0
     - not kept
     - *Channel supply*
   * - Macros a level down, ECO against the routed mean
     - f4d9ab5 (flow 23b732b)
     - ECO, final report, GDS
     - -1.5 (flow); sign-off +0.014
     - n/a
     - +31.5 SS, +12.5 FF
     - n/a
     - 0
     - not kept
     - *Channel supply*
   * - Response gate change, two M5 pairs over each macro
     - 77395e7 (taken back)
     - detailed route, stopped
     - not reached
     - n/a
     - not reached
     - n/a
     - 813
     - 97,758 cells at synthesis
     - *Channel supply*
   * - Response gate change, one wide M5 pair
     - 77395e7 (taken back)
     - detailed route, stopped
     - not reached
     - n/a
     - not reached
     - n/a
     - 456
     - 97,758 cells at synthesis
     - *Channel supply*
   * - Frozen RTL, one wide M5 pair
     - f4d9ab5 (flow 93e2ca1)
     - ECO, final report, GDS
     - +5.5 (flow); sign-off +17.0
     - 0 (flow)
     - +30.4 SS, +12.1 FF
     - n/a
     - 0
     - 26,579 placed (58%)
     - *Channel supply*
   * - Macro clock buffers and a level up
     - f4d9ab5 (flow 7fa790e)
     - detailed route, stopped
     - not reached
     - n/a
     - not reached
     - n/a
     - 346
     - 26,579 placed (58%)
     - *Channel supply*
   * - Further router call
     - f4d9ab5 (flow 90fe4dd)
     - ECO, final report, GDS
     - +4.2 (flow)
     - 0 (flow)
     - +29.9 SS, +11.8 FF
     - n/a
     - 0
     - 27,015 (59%)
     - *Channel supply*
   * - Slew drivers sized in the ECO
     - f4d9ab5 (flow 034a65d)
     - ECO, GDS, whole sign-off
     - +3.8 (flow); sign-off +15.0
     - 0 (flow)
     - +29.9 SS, +11.8 FF
     - n/a
     - 0
     - 18,794 (sign-off)
     - *Slew drivers in the ECO*
   * - Margins of the signed-off layout, rebuilt from a clean checkout
     - f4d9ab5 (flow faecf5d)
     - ECO, GDS; hold repair trials to global route and on the ECO
     - +3.8 (flow); sign-off +15.0
     - 0 (flow)
     - +29.9 SS, +11.8 FF
     - 15 layer gcells over capacity (no repair)
     - 0
     - 11,076 hold buffers of 134,351 cells
     - *Margins of the signed-off layout*
   * - Release bars on R1
     - f4d9ab5 (flow faecf5d)
     - ECO, GDS, whole sign-off with ``--release``
     - +3.84 (flow); sign-off +15.0
     - 0 (flow)
     - sign-off +11.65
     - n/a
     - 0
     - 18,794 (sign-off)
     - *Release bars*
   * - ECO hold repair at ends under the margin only
     - f4d9ab5 (flow 9bc3a66, 0ef6bea)
     - ECO, GDS; sign-off slack, electrical, placement, routing, power
     - +3.55 (flow); sign-off +16.1
     - 0 (flow)
     - +12.6 SS, +10.1 FF (flow); sign-off +8.30
     - n/a
     - 0
     - 18,685 (sign-off)
     - *Release bars*
   * - Release 1.0, clean checkout
     - f4d9ab5 (flow 921637a)
     - ECO, GDS, whole sign-off with ``--release``: SIGNOFF PASS, 29 passed; own checks pass
     - +3.55 (flow); sign-off +16.1
     - 0 (flow)
     - +12.6 SS, +10.1 FF (flow); sign-off +8.30
     - 15 gcell edges over capacity at global route, all with free tracks
     - 0
     - 18,685 (sign-off)
     - *Release bars*
   * - Timing ECO of release 1.1 on the release layout
     - f4d9ab5 (flow 3e4ecd3)
     - timing ECO, GDS; sign-off frozen, placement, routing, power, timing with ``--record``: 12 passed
     - +3.5 (flow); sign-off +16.1; least output at a top +6.95
     - 0 (flow)
     - +12.6 SS, +9.4 FF (flow); sign-off +8.42
     - n/a (12 nets torn up, 48 rerouted)
     - 0
     - 18,685 (sign-off); 6 cells resized, none moved
     - *Release 1.1*
   * - Release 1.1, clean checkout
     - f4d9ab5 (flow a2f13e6)
     - ECO, timing ECO, GDS, whole sign-off with ``--release``: SIGNOFF PASS, 30 passed, ``frozen`` 7 of 7; own checks pass; 4 h 33 min
     - +3.5 (flow); sign-off +16.1
     - 0 (flow)
     - +12.6 SS, +9.4 FF (flow); sign-off +8.42
     - release 1.0's global route, rebuilt; the timing ECO reroutes 48 nets
     - 0
     - 18,685 (sign-off); 6 cells resized, none added, removed or moved, 48 nets rerouted
     - *Release 1.1*
   * - Window with free allocation, first layout
     - 79a346c (flow 97b5da6)
     - placement, clock tree (stopped)
     - -146.2 (flow, placed; the crossing bounds dropped)
     - -39.1 (flow, placed)
     - not run
     - not run
     - not run
     - 25,677 at synthesis
     - *Free window allocation*
   * - Window with free allocation
     - 79a346c (flow 277b028)
     - ECO, GDS; sign-off P1 (22 checks, no audits, no DRC deck): 22 passed, ``design`` failed on the bench
     - +6.3 placed; +8.5 routed (flow); sign-off +4.56
     - 0 (flow)
     - +24.5 SS, +10.2 FF (flow); sign-off +0.015 (shift, FF)
     - 213 tracks over on 206 gcell edges at the first global route
     - 0
     - 20,737 (sign-off)
     - *Free window allocation*
   * - Whole sign-off W, clean checkout
     - 79a346c (flow 8d10c1c, the layout of c8529b9)
     - ECO, timing ECO, GDS, whole sign-off with ``--record``: SIGNOFF FAIL, 26 passed; ``clocks`` failed (core_clk's port skew 41.6 ps at SS, limit 38.45), ``slack`` open (the listed shift-mode hold); own checks pass; 3 h 46 min
     - +8.0 (flow); sign-off +5.46
     - 0 (flow)
     - +24.5 SS, +10.2 FF (flow); sign-off -0.396 (shift, FF, listed)
     - as above
     - 0
     - 20,738 (sign-off)
     - *The whole sign-off on the new window*
   * - Ring clock delayed, timing ECO in two rounds
     - 79a346c (flow 4449ca2)
     - ECO, timing ECO, GDS; sign-off run S (15 checks, no function checks, audits or record): 15 passed
     - +7.7 (flow, against a top's budgets); sign-off +1.6
     - 0 (flow)
     - +12.3 SS, +9.5 FF (flow); sign-off +4.2; crossing +44.6 at FF
     - not read
     - 0
     - 20,495 (sign-off S)
     - *The whole sign-off on the new window*
   * - Scan chain 1's end moved to a leaf near the median
     - 79a346c (flow a7835ab)
     - timing ECO, GDS; sign-off run S2 (parasitics, slack, electrical): 3 passed
     - +7.7 (flow); sign-off +4.3
     - 0 (flow)
     - +11.9 SS, +8.2 FF (flow); sign-off +4.2
     - not read
     - 0
     - as S's, one clock pin moved
     - *The whole sign-off on the new window*
   * - Release 1.2: release run R2 from a clean checkout
     - 79a346c (release commit 26404cc)
     - synthesis to timing ECO and GDS; whole sign-off with the release bars: SIGNOFF PASS, 28 passed
     - +7.7 (flow); sign-off +4.284
     - 0 (flow)
     - +11.9 SS, +8.2 FF (flow); sign-off +4.218
     - not read
     - 0
     - 20,495 (sign-off R2)
     - *Release 1.2: the new window signed off*
   * - Window's size in synthesis: high effort, area goal, state compares taken apart, registers free
     - 79a346c, copies of its synthesis script and window
     - synthesis only
     - estimate: high effort -113, the others met
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,206 to 25,617 at synthesis (59.0% to 59.9% of the frozen core, against 60.0%)
     - *Register files on the built clock tree*
   * - Register files on the built clock tree
     - 79a346c (flow ae6ad03)
     - ECO, timing ECO, GDS; sign-off slack, electrical and power: pass
     - +2.2 (flow); sign-off +3.6
     - 0 (flow)
     - +23.6 SS, +8.8 FF (flow); sign-off +4.6
     - 185 tracks over on 173 gcell edges at global route
     - 0
     - 20,698 (sign-off R3)
     - *Register files on the built clock tree*
   * - Release 1.3: release run R3 from a clean checkout
     - 79a346c (release commit 92bcd7f)
     - synthesis to timing ECO and GDS; whole sign-off with the release bars: SIGNOFF PASS, 28 passed; own checks pass; ``make check-floorplan`` fails at 59.8% (listed)
     - +2.2 (flow); sign-off +3.611
     - 0 (flow)
     - +23.6 SS, +8.8 FF (flow); sign-off +4.622
     - as above
     - 0
     - 20,698 (sign-off R3)
     - *Register files on the built clock tree*

``signoff.csv`` is written by ``make signoff`` (``--record``) when a plain
whole run ends, or for some checks by ``signoff run --only ... --record``. The
file in this folder comes from run W, the whole sign-off of commit 8d10c1c
on the layout before the ring clock delay (*The whole sign-off on the new
window, mutant 21 and the ring clock*).
