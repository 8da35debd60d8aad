Sign-off of release 1.2, runs S11 to S14
========================================

Release 1.2 signs off three configurations: ``eukelade`` as released in 1.0,
the base layout of ``eukelade4`` with its spare cells (F4-4), and the ECO
``eukelade4_eco`` (E4-1). All runs used one fresh clone beside the locked
limits' folder, so that the lock check compared the project with them, and one
build folder that started empty.

Run S11: make signoff from a clean checkout
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_RECORD="eukelade4
eukelade4_eco"`` at commit 133d7b1 built all three configurations from
synthesis to GDS and views in 101 minutes and printed:

.. code-block:: text

   SIGNOFF PASS eukelade: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``eukelade`` passed under the release bars, its 12 faults included, with every
figure equal to S7's and the record check passing against it. Its project
checks passed. The sign-off command refuses ``--record`` together with
``--release``, so the two four-lane configurations, whose figures were to be
recorded in the same run, were not judged. Their project checks ran on the
build and passed, except the ECO's utilization check, which stopped because
the ECO's layout folder lacked the base's chain list (``couldn't open
"build/pnr4_eco/chains.txt"``). The layout rules now copy it beside the ECO's
layout, and the check passed on S11's build.

The build reproduced the development layouts byte for byte: the final DEFs of
L4-3, F4-4 and E4-1 and the ECO's views have the same checksums, and the
committed views equal the built ones.

Runs S12 and S13: the records
-----------------------------

The figures of the base and of the ECO were then recorded on S11's build in
runs of their own, limited to the checks that give the recorded figures:

.. code-block:: text

   SIGNOFF PARTIAL eukelade4 (not signed off): 9 passed; not applicable: record; ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL eukelade4_eco (not signed off): 11 passed; not applicable: record; ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared

S12 ran bench, size, placement, routing, power, slack, constrained, exceptions
and sdc on the base, and S13 the same and frozen and goals on the ECO. All
passed. Against release 1.1 (S10b) the base's setup slack at SS fell from
+20.7 to +15.2 ps and its hold slack at FF from +7.3 to +5.6 ps, its cell area
rose by 1.0% and its power by 0.3%. The ECO's frozen figures are 0 cells
added, moved, resized or removed and 28 nets rerouted, and its four goals on
them passed. The records were committed at 9500422.

Run S14: release runs of the four-lane configurations
-----------------------------------------------------

At 9500422, which adds the records, the layout rule that copies the chain list
and documents to 133d7b1, the clone was brought to that commit and ``make
signoff DESIGNS="eukelade4 eukelade4_eco" THREADS=8 SIGNOFF_ARGS=--release``
found the build up to date and ran the two sign-offs and their project checks:

.. code-block:: text

   SIGNOFF PASS eukelade4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eukelade4_eco: 32 passed; not applicable: antenna, levels

The base passed every check under the release bars, 13 of 13 faults included,
and the record check passed 17 of 17 items against S12. Its mutants were 30 of
30 and 18 of 20, with the two control survivors of the run record *Mutants of
the four-lane build*. Its static IR drop is 1.89% (13.2 mV) on VDD and 2.26%
(15.8 mV) on VSS. The ECO passed every check as well, 10 of 10 faults included. Its frozen
check passed 7 of 7 items with 0 cells added, moved, resized or removed and 28
nets rerouted, its goals 8 of 8, its equiv check against the resynthesized
patched RTL 6 of 6, its rtl check 7 of 7 with 6,644 of 79,429 compare points
on random cycles, and its rebuilt check found the committed views equal to the
built ones. Its mutants on the patched RTL were 30 of 30 and 18 of 20, with
the same two control survivors, and its IR drop equals the base's.

==============================  ============  ============  ============
figure                          eukelade      eukelade4     eukelade4_eco
==============================  ============  ============  ============
run                             S11           S14           S14
setup at SS, func               +32.2 ps      +15.2 ps      +15.2 ps
hold at FF, func                +8.3 ps       +5.6 ps       +5.6 ps
scan shift setup at SS          +1,016.7 ps   +1,002.3 ps   +1,000.4 ps
placed cells                    59,599        80,904        80,904
power in the workload           43.99 mW      58.85 mW      58.85 mW
IR drop, VDD and VSS            2.13%, 2.40%  1.89%, 2.26%  1.89%, 2.26%
mutants, all and control        30/30, 20/20  30/30, 18/20  30/30, 18/20
faults                          12 of 12      13 of 13      10 of 10
==============================  ============  ============  ============

The project's checks that ``make signoff`` runs after each sign-off passed for
the base and the ECO: the floorplan and placement checks of the base, the
routed-layout check, the clock report at SS, TT and FF, the loop stage check of
every lane (726.5 ps worst, 27.0 ps widest spread, lane 1), four-state reset,
scan shift through all 16 chains, fanout 24, SLVT 7.22%, latency 10 cycles,
utilization 52.97%, the proofs, the copy list and, for the ECO, the ready
register check.
