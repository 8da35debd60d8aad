One-call sign-off of release 1.2, runs S15 and S16
==================================================

Runs S11 to S14 (record *Sign-off of release 1.2*) signed off the three
configurations of release 1.2, but in two calls. Runs S15 and S16 are single
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` calls, each from a fresh
clone beside the locked limits' folder, so that the lock check compared the
project with them, and each with a build folder that started empty. Neither
names a design to record, so every configuration is judged under the release
bars, every fault planted only at a release included, and its figures are
compared with the record of runs S7, S12 and S13.

Run S15: stopped at the ECO's layout folder
-------------------------------------------

S15 ran at commit 0ee5b23 and printed, after 146 minutes:

.. code-block:: text

   SIGNOFF PASS eukelade: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS eukelade4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   cp build/pnr4/chains.txt build/pnr4_eco/chains.txt
   cp: cannot create regular file 'build/pnr4_eco/chains.txt': No such file or directory
   make: *** [Makefile:126: signoff] Error 1

The two sign-offs passed with their project checks: 12 of 12 and 13 of 13
faults, record 17 of 17 each. The ECO was not built: the rule that copies the
base's chain list beside the ECO's layout, added after run S11, ran before any
stage had made the ECO's layout folder. S14 had not shown it, since S11 had
made that folder. Commit 7b5ca1f makes the folder first. In S15's clone at
7b5ca1f, ``make DESIGN=eukelade4_eco synth lec-synth pnr-final`` and the ECO's
seven project checks then ran and passed (the ready check: ``each of the 4
bits of smp_ready comes from a register through its port buffer alone``),
without the sign-off command.

Run S16: one call, all three configurations
-------------------------------------------

S16 ran at commit 7b5ca1f, started at 05:43 and built and judged the three
configurations one after another. It printed:

.. code-block:: text

   SIGNOFF PASS eukelade: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS eukelade4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eukelade4_eco: 32 passed; not applicable: antenna, levels

The ECO was made afresh on the base's final database (run E4-1's stage) and
passed every check, 10 of 10 faults included: lock 2 of 2, rebuilt 4 of 4
(the committed views of ``eukelade4`` equal the built ones), frozen 7 of 7
with 0 cells added, moved, resized or removed and 28 nets rerouted, goals 8 of
8, equiv 6 of 6 against the resynthesized patched RTL, rtl 7 of 7 (6,644 of
79,429 compare points on random cycles) and record 17 of 17: setup +15.2 ps at
SS, hold +5.6 ps at FF. The whole call took 259 minutes and ended with exit status 0.

Every figure of the three sign-off reports equals that of the same
configuration in S11 (``eukelade``) and S14 (the four-lane configurations),
apart from run times, and the final DEFs of ``eukelade`` and ``eukelade4``
have the same checksums as S11's. ``eukelade`` passed 12 of 12 faults and
``eukelade4`` 13 of 13, and both record checks 17 of 17: setup +32.2 and
+15.2 ps at SS, hold +8.3 and +5.6 ps at FF, 59,599 and 80,904 placed cells,
43.99 and 58.85 mW. The rtl check rests 546 of 60,541 compare points of
``eukelade`` and 538 of 79,421 of ``eukelade4`` on random cycles. The
four-lane mutant runs kept their two control survivors (run record *Mutants of
the four-lane build*).

The project's checks passed for each configuration: for ``eukelade`` and
``eukelade4`` the floorplan and placement checks, and for all three the
routed-layout check, the clock report at SS, TT and FF, the loop stage check of
every lane (``eukelade4``: 726.5 ps worst, 27.0 ps widest spread, lane 1),
four-state reset, scan shift through all 16 chains, fanout 24, SLVT share
(6.14% and 7.22%), latency 10 cycles, utilization (52.96% and 52.97%), the
proofs, the copy list and, for the ECO, the ready register check.
