Release bars, the outline in the settings, and release 1.0
==========================================================

This record covers the first run of the sign-off command with ``--release``
and the release of the design. We call R1 the clean checkout of commit
faecf5d, which froze the outline into the layout settings and copied in the
locked limits with the new ``die_area_um2`` goal. Its ``make eco`` rebuilt the
layout of the earlier sign-off runs exactly: the flow's final report gave
setup +3.84 ps at SS, as in *Slew drivers in the ECO*, and its routed DEF
before the ECO was later rebuilt byte for byte by another checkout.

What the release bars add
-------------------------

``signoff run signoff/pixel_packer.toml --release -j 4`` on R1, with its own
``--out``, took 2 h 25 min and ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=46840 core_area_um2=45853 cell_area_um2=18794
            wire_length_um=1.734e+06 power_mw=328.02 period_ns=0.769
            setup_slack_ns=0.014965 hold_slack_ns=0.01165 ...
   SIGNOFF PASS pixel_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran the same checks as the plain whole runs of 034a65d and 2f1d8e4, with
the same items and figures. What it added:

* ``record`` applied. The run's 18 main figures were compared with
  ``runs/signoff.csv`` of the whole run of 034a65d and all lay within 2% (a
  slack within 2% of the period). In the plain runs it had been not
  applicable.
* An open item fails it. ``signoff/pending`` holds one row, under a key of
  the project's own (the equivalent mutant), which the command does not
  judge, so nothing was open.
* The ``die_area_um2`` goal of the new lock passed at 46,840 um².

It opened no class, so nothing was closed at a cause. It did not add DRC
windows: the deck again ran on 100 of the die's 496 windows. ``faults``,
``rebuilt``, ``levels``, ``frozen`` and ``antenna`` stayed not applicable,
since the configuration lists no planted fault, committed view, hardened
block or frozen start, and the kit has no antenna rules. The hand-off views
are not judged by the command. ``make own-checks`` on R1 passed after it.

The command refuses ``--record`` together with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your own").
``make signoff`` therefore records only in a plain run, and
``SIGNOFF_BARS=--release`` gives a release run that compares with the record.

ECO hold repair at ends under the margin
----------------------------------------

*Margins of the signed-off layout* found that the ECO's hold repair also
padded ends that already met the 10 ps margin, 2,420 buffers for 10 ends
under it. The ECO now passes the router's own option to repair only ends
under the margin (commit 9bc3a66). The layout up to the ECO is unchanged:
the routed DEF before the ECO of a build of 9bc3a66 was the same file as
R1's. On that build the ECO added 8 hold buffers, the flow's final report
gave setup +3.55 ps at SS and hold +12.6 ps at SS and +10.1 ps at FF, the
router's DRC stayed at 0, and ``signoff run --only slack,electrical`` passed,
with hold +8.3 ps at FF in both modes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1023 s
   PASS  slack        36 of 36 items passed, 1024 s

.. list-table::
   :header-rows: 1

   * - ECO
     - Hold buffers added
     - Flow setup SS
     - Flow hold FF
     - Sign-off hold
   * - padding ends that meet the margin (R1)
     - 2,420
     - +3.84 ps
     - +11.8 ps
     - +11.65 ps
   * - ends under the margin only
     - 8
     - +3.55 ps
     - +10.1 ps
     - +8.3 ps

The tree and global route steps still pad. Without padding there (trial A
of *Margins of the signed-off layout*) global route held 2,217 fewer hold
buffers, but that layout was not taken through sign-off. Trial B, which also
lowered the margin to 3 ps, missed sign-off hold by 0.47 ps, and without the
padding sign-off read short hold paths 1.8 to 3.7 ps lower than the flow. So
that change needs a whole sign-off of its own and was left for later.

Release runs
------------

``make signoff SIGNOFF_BARS=--release`` from a clean checkout of commit
0ef6bea rebuilt the layout, whose ECO added 8 hold buffers, and ran the
command with the release bars. Its ``gatesim`` failed, and the run was
stopped there:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3238 s
         fail synth/test=tile: fails from seed1, seed2, seed3: BENCH FAIL 1 errors, after:
         ERROR core cycle 595 ring cycle 91: quad picked while the load was in the pin
         register loaded rd_ at A+4, expected A+4 with the old row

The quad was picked at the right edge. The case compared its data with the
bench's copy of a row that nothing had written, which is empty, while a
gate-level run starts the register files from random contents (it passed
from all ones and on the RTL, whose model starts at zero). Every round of the
case now loads a known old row first (commit 9d18c2e); ``test=tile`` then
passed from five random starts in Verilator with random register and memory
contents. The checks that had ended before ``gatesim`` all passed, among
them:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1712 s
   PASS  slack        36 of 36 items passed, 1719 s
   PASS  power        4 of 4 items passed, 2045 s
   PASS  routing      6 of 6 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2405 s

A second clean checkout of 0ef6bea ran ``make handoff`` (11 min with the
layout and the ECO), ``make check-handoff-bad`` and ``make handoff-compare
handoff-compare-bad``, all passing, and then ``signoff run --only
placement,routing,power,slack --record``, which gave setup +16.12 ps, hold
+8.30 ps, a cell area of 18,685 um² and 328.25 mW, and wrote
``runs/signoff.csv``. Its routed DEF was the same file as the first
checkout's. ``.ci/run`` on a third clean checkout of 0ef6bea passed 20 steps
and failed none in 41 min, beside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (faecf5d)
     - Release layout
   * - Setup, sign-off
     - +14.97 ps
     - +16.12 ps
   * - Hold, sign-off
     - +11.65 ps
     - +8.30 ps
   * - Setup, flow, SS
     - +3.84 ps
     - +3.55 ps
   * - Hold buffers
     - 11,076
     - 8,664
   * - Cell area, sign-off
     - 18,794 um²
     - 18,685 um²
   * - Power, TT, ``test=workload``
     - 328.02 mW
     - 328.25 mW
   * - SLVT share
     - 20.9%
     - 21.2%
   * - Clock insertion and skew, SS
     - 368.6 and 55.4 ps
     - 368.6 and 55.4 ps

The whole release run of commit 921637a, which holds the corrected case,
was first made from one clean checkout and stopped after 23 checks had
passed and none had failed, while ``clocks`` (8,694 s on R1, most of it the
timing of port skew at SS) was still running, so it gave no verdict. A second clean checkout of 921637a, with ``build/``
empty, ran ``make signoff SIGNOFF_BARS=--release`` to its end in 2 h 42 min.
Its routed DEF was the same file as those of both 0ef6bea checkouts. The
lines that decide it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1504 s
   PASS  gatesim      24 of 24 items passed, 4079 s
   PASS  drc          3 of 3 items passed, 4844 s
   PASS  mutants      2 of 2 items passed, 5110 s
   PASS  clocks       16 of 16 items passed, 8870 s
   PASS  sdc          21 of 21 items passed, 8874 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=18685 wire_length_um=1.7325e+06 power_mw=328.25
            setup_slack_ns=0.016118 hold_slack_ns=0.008303 ...
   SIGNOFF PASS pixel_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv`` of
that commit, which still held R1's figures (hold 11.65 ps, cell area 18,794
um²); every figure lay within 2% (a slack within 2% of the period). The own
checks that ``make signoff`` runs after the command then passed:

.. code-block:: text

   PASS SLVT share 21.2% is within the cap of 25%
   PASS router DRC: 0 violations
   PASS setup slack: slow 3.5 ps, fast 122.8 ps
   PASS hold slack: slow 12.6 ps, fast 10.1 ps
   core_clk   SS       18921         368.6     55.4  ok
   checked 4647 bits on 33 chains, 718 cycles, 0 mismatches
   FOUR STATE PASS: 414 core cycles checked after reset
   Verdict: EQUIVALENT (exit 0)

In the same checkout ``make handoff`` (4 min, with the layout already built),
``make check-handoff-bad`` and ``make handoff-compare handoff-compare-bad``
passed. Every view was the same file as that of the 0ef6bea checkout, and
the comparison gave the same counts and the same two ``tls_rsp_data`` misses
at a top (3.72 and 0.47 ps).

Beside these runs, ``signoff run --only drc`` with ``--seed 2`` to ``--seed
9`` on the release layout each passed on another draw of 100 windows (16 to
21 min each), and ``--only lock,design,bench,mutants --seed 2`` at 921637a
caught 30 of 30 and 19 of 20 mutants, mutant 105 again the survivor.

A third draw, ``--only lock,design,bench,mutants --seed 3`` at 921637a,
caught 28 of 30 and 19 of 20 (above the bars) and left mutants 16, 17 and
102 alive, none equivalent (``signoff/pending``). All three need
same-position quads of different states, or a nearly full window, in one
particular entry or column. After the release the random runs gained six
crowded phases behind their first eight (commit d30edb7). The third draw
then caught 29 of 30 and 20 of 20, the default draw 30 of 30 and 20 of 20
and the second 30 of 30 and 19 of 20; mutant 17 still survives. A first
trial that replaced three of the original phases caught 17 but lost mutant
29 of two draws, so the original phases were kept unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area
   * - Flow, after the ECO, SS
     - +3.5
     - 0
     - +12.6 (SS), +10.1 (FF)
     - 15 gcell edges at global route, all with free tracks
     - 0 (router)
     - n/a
   * - Sign-off, worst of SS, TT and FF in both modes
     - +16.12
     - 0
     - +8.30
     - n/a
     - no judged marker (100 windows)
     - 18,685 um²

The release runs, as the README gave them
-----------------------------------------

Release 1.0 is commit 921637a. Its design and layout scripts are those of
commit 0ef6bea. The one later change is a testbench case, which failed the
gate-level runs of 0ef6bea's release run from random start states, so the
layout of both commits is one file. We call it the release layout. It differs
from R1, the layout of commit faecf5d, only in the timing ECO, whose hold
repair now adds 8 buffers where R1's added 2,420 (*Release bars, the outline
in the settings, and release 1.0*).

These runs were made from clean checkouts, with ``build/`` empty:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run --release`` on R1 (after ``make eco``), then ``make own-checks``
     - faecf5d
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks pass; 2 h 25 min
   * - ``make signoff SIGNOFF_BARS=--release``
     - 0ef6bea
     - ``gatesim`` failed (``test=tile`` on both netlists from random starts, a testbench fault, fixed in 9d18c2e), and the run was stopped there; every check that had ended before it, ``slack``, ``electrical``, ``ir``, ``routing`` and ``power`` among them, passed
   * - ``make signoff SIGNOFF_BARS=--release``
     - 921637a
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; ``record`` within 2% of ``runs/signoff.csv``; own checks pass; 2 h 42 min (the layout rebuilt in 10 min)
   * - ``make handoff``, ``make check-handoff-bad handoff-compare handoff-compare-bad`` (same checkout)
     - 921637a
     - all pass; every hand-off view is the same file as 0ef6bea's, and the comparison gave the same figures
   * - ``make handoff``, ``make check-handoff-bad handoff-compare handoff-compare-bad``
     - 0ef6bea
     - every view passes its check and every bad input fails it; every port of the timing views within 2 ps of the flat block or with a named cause
   * - ``make signoff SIGNOFF_BARS=--release`` on another machine, about 1.7 times slower, with nothing else running
     - 60d4165 (the release layout, byte for byte)
     - SIGNOFF FAIL by time-out: the functional mode's audit at SS had written 2,953 of 3,432 port rows when its 180 minutes (``patience = 3``) ran out, so ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` ended in error and ``record`` missed their four figures. Every other check passed with the figures of the run of 921637a (setup +16.118 ps, hold +8.303 ps, 328.25 mW, goals 4 of 4), and every own check passed
   * - ``signoff run --only placement,routing,power,slack --record`` on that layout
     - 0ef6bea
     - 4 passed; ``runs/signoff.csv`` was its record until release 1.1
   * - ``.ci/run`` with an empty HOME
     - 0ef6bea
     - 20 passed, 0 failed, 41 min beside the sign-off runs
   * - CI (``.ci/run``) on landing
     - 00a4177 (921637a with later records and documents)
     - passed, 37 min

The hand-off is what ``make handoff`` writes into ``build/handoff/`` from the
release layout: the GDS (the register files are empty cells, to be merged
from their own layout), the netlist, the abstract LEF, a Liberty view and a
SPEF per corner, a plain SDC per mode and corner, and the pin and macro
tables. With the floorplan scripts in ``flow/``, the east-edge order in
``flow/pin_order.txt`` and the SRAM power assumption in *Integration notes*,
that is the delivery to the shader-core owner. To rebuild it, check out the
release commit with an empty ``build/`` and run ``make handoff``; `make signoff
SIGNOFF_BARS=--release` repeats the release run. The flow is deterministic at
its pinned thread counts: three checkouts (two of 0ef6bea, one of 921637a)
built the same routed DEF, byte for byte, and GDS files that differ only in
the time stamps of their records.

Open at the release, and listed in ``signoff/pending``: mutant 105 of the
second mutant draw, equivalent at the ports, and two bits of ``tls_rsp_data``
that miss their setup budget by 3.72 and 0.47 ps at a top timed from the
slow Liberty view, though the flat block meets them. A third mutant draw
run after the release (``--seed 3`` at 921637a, 28 of 30 and 19 of 20) left
mutants 16, 17 and 102 alive; a later bench (d30edb7) catches 16 and 102,
and 17 is listed. The README's *What is not checked* lists the rest.
