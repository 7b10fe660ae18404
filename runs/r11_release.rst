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
