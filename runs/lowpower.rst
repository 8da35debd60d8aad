Low-power revision eukelade4_lp, release 1.3
=============================================

The revision ``eukelade4_lp`` is the four-lane block with the ECO's ready
register and a clock gate in front of each SRAM (specification, Low-power
revision). It takes release 1.2's
slot: its configuration holds ports, pins, pin order and outline to the
floorplan of the released ``eukelade4``, and its goal is ``power_mw`` at most
50.0 mW in the workload. This record gives the runs that made it, from the
breakdown of release 1.2 to the release run.

Release 1.2 as the baseline
---------------------------

The builds of release 1.2 read files that this revision changes, so they were
rebuilt from this revision's commits in a fresh clone with an empty build
folder, with ``make DESIGN=NAME pnr-final`` for ``eukelade4``,
``eukelade4_eco`` and ``eukelade``. Their final DEFs have the checksums of run
S16 (MD5):

==================  ====================================  ===========  ===========
design              final DEF                             4841f83      bee7796
==================  ====================================  ===========  ===========
``eukelade``        8aa16f159fc7dec8be50f1c6c7c808f3      equal        equal
``eukelade4``       ffb2276c9deca3894a998c5d2f2eab2a      equal        equal
``eukelade4_eco``   763cc9dec94d26c4f005fdac12f5da78      equal        equal
==================  ====================================  ===========  ===========

The files that those builds read and that differ from release 1.2 (``git diff
--stat 7b5ca1f bee7796`` over the makefiles, ``flow/``,
``constraints/``, ``rtl/``, ``eco/``, ``design.json``, ``designs/`` and the
scripts that the stages call):

.. code-block:: text

   Makefile                    | 70 ++++++++++++++++++++++----
   checks/ready_register.py    | 22 +++++++--
   flow/cts.tcl                | 70 +++++++++++++++++++++-----
   flow/floorplan.tcl          | 11 ++++-
   flow/pins_from_abstract.tcl | 98 +++++++++++++++++++++++++++++++++++++
   flow/settings.tcl           |  5 ++
   lowpower/lowpower.mk        | 31 ++++++++++++
   tools/backend.mk            | 10 ++--
   tools/pnr.mk                | 11 ++++-
   9 files changed, 292 insertions(+), 36 deletions(-)

The same comparison from bee7796 to 21dc74f, the commit of the release run
S20, is empty, and release 1.2's sign-off configurations and limits
(``signoff/eukelade.toml``, ``eukelade4.toml``, ``eukelade4_eco.toml`` and
their ``.limits.toml``) and its views (the LEF and Liberty files directly in
``views/``) are unchanged since 7b5ca1f. ``flow/cts.tcl`` changes only
where a clock gate drives an SRAM alone,
``flow/floorplan.tcl`` only where ``PNR_PIN_ABSTRACT`` is set, and
``flow/settings.tcl`` adds the clock gate's pin names; no released build has
either case, and the checksums show that none of their layouts changed. The
ready check (``checks/ready_register.py``), one of the ECO's project checks,
also changed (below).

Run B7 is sign-off's power check alone (``signoff run
signoff/eukelade4_eco.toml --only power``) on the rebuilt E4-1: 58.849 mW, the
figure of S16. ``make power-breakdown`` on it gave 58.849 mW, 0.00% from
sign-off (``doc/power_breakdown_e41.rst``). A first version of the script,
which read the project's SDC with its clocks and took its 5 fF port loads
for pF, gave 50.087 mW and failed its 2% bound; the script now reads the
libraries, parasitics, port constraints and activity of the power check's
run folder, and defines no clock.

The frozen slot
---------------

The configuration's ``[frozen]`` table compares the revision with
``build/pnr4/1_floorplan.def``, the floorplan of the released ``eukelade4``,
which ``make signoff-design DESIGN=eukelade4_lp`` builds. In the rebuilt clone
at 4841f83, that floorplan and the final DEF of release 1.2 (checksum
ffb2276c...) have the same ``DIEAREA ( 0 0 ) ( 227664 151200 )`` and the same
372 signal pins, with equal names, directions, layers, shapes and places, in
the same order.

The first build of the revision placed its pins with ``place_pins`` as the
base does: 320 of the 372 pins came out elsewhere (``clk`` at x = 103.548 um
against 105.468 um, ``cmp_data`` up to 15 um north), since the pin placer
follows the netlist. The floorplan stage now copies each pin's layer and
rectangle from the released abstract ``views/eukelade4.lef`` when
``PNR_PIN_ABSTRACT`` is set, which ``tools/pnr.mk`` does for this
configuration alone. It was seen to fail on two bad abstracts: one without
``smp_ready[2]`` (``port smp_ready[2] has no pin``) and one 0.1 um taller
(``gives the size '227.664 151.3', the die is 227664 151200 units``). The
revision's abstract is byte-identical to ``views/eukelade4.lef``.

Layouts and sign-off runs
-------------------------

Each layout ran from synthesis to the hand-off views with the committed
scripts at eight threads.

``LP-1`` (commit 5eeb040): the SRAM clock gates, pins from the abstract. The
tree stage hung each gate 2 to 4 levels above the leaf nearest its SRAM.

``S17``: ``make signoff-design DESIGN=eukelade4_lp THREADS=8
SIGNOFF_RECORD=eukelade4_lp`` in a fresh clone of 426b182 beside the locked
limits, with an empty build folder. It printed::

   SIGNOFF FAIL eukelade4_lp (not signed off): 29 passed; failed: electrical, faults; not applicable: antenna, levels, record

``electrical`` failed on one pin, the output of lane 1's SRAM 0 gate (ICGx1),
0.3201 ns of slew at SS against 0.32 ns. ``faults`` could not run, because
the ready check failed on the clean layout: each ``smp_ready`` register drives
its port buffer through an inverter, since synthesis keeps the register's own
polarity and the scan flop has only QN. Every other check passed, among them
power at 45.97 mW, setup +31.4 ps at SS and hold +7.8 ps at FF, and the
floorplan check (52.98%). Its ``[frozen]`` start, though, named the
revision's own floorplan (below).

``LP-2``: LP-1 with the FIFO isolation, which the breakdown of E4-1 had
suggested. Its power check was stopped, since the gate size below changed
the layout again.

``LP-3`` (commit b701a55): LP-2 with each SRAM gate an ICGx3. ``B8`` is
sign-off's slack, electrical, clocks and power checks on LP-3: all passed,
the worst slew is 0.190 ns on a repair buffer, setup +31.9 ps at SS, hold
+6.3 ps at FF and power 42.353 mW, whose breakdown by the same script matched
sign-off's to 0.01%. A record run of LP-3 at 414c766 was stopped after 27
minutes, when the configuration's ``[frozen]`` start was found to name the
revision's own floorplan, against which the pins check compares nothing;
commit bee7796 names release 1.2's floorplan and adds the timing goals.
``S18``, the record run of LP-3 at bee7796, passed frozen (4 of 4 against
release 1.2's floorplan) and was stopped after 31 minutes, when the CI run of
the same commit failed the revision's floorplan check: 52.39% at the start of
global placement against the band of 52.5% to 53.5%. Synthesis had folded
the isolation into smaller entry logic (15,115.3 against 15,309.9 um2), and
the frozen outline cannot follow it. The isolation moved to
``lowpower/left/`` (specification, FIFO input isolation).

``LP-4`` (commit 7d16c78): LP-1 with the ICGx3 gates, the layout of release
1.3. The gates sit 0 to 3 levels above their leaf, and the floorplan check
gives 52.98%.

``S19``: the record run of LP-4, as S17, in a fresh clone of 7d16c78. Its
final DEF has the checksum of LP-4 built in the working tree
(dac0d009750c9a5d37e83b787381803c). It printed:

.. code-block:: text

   SIGNOFF PASS eukelade4_lp: 31 passed; not applicable: antenna, levels, record

S19 took 101 minutes and exited 0: besides the verdict, every project check
passed (floorplan and placement, 52.98% at the start of global placement; the
loop stages, worst 728.0 ps in lane 0 and widest spread 35.5 ps in lane 1;
the routed-layout check; the clock report at SS, TT and FF; four-state reset;
scan shift through all 16 chains; fanout 24; SLVT share 7.94%; latency 10;
the equivalence proofs of the synthesized, stitched and final netlists,
EQUIVALENT; the copy list; and the ready check). The faults check passed 11
of 11 (3 more are planted only at a release), goals 7 of 7 (45.694 mW,
setup +17.2 ps, hold +7.3 ps), frozen 4 of 4 against release 1.2's floorplan
with 0 changes, rebuilt 4 of 4, and the rtl check 7 of 7, with 3,611 of
79,431 compare points on 20,000 random cycles.

``S20``: ``make signoff-design DESIGN=eukelade4_lp THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of 21dc74f, the commit that adds
S19's record, with an empty build folder, which compares its figures with
that record. The sign-off command printed:

.. code-block:: text

   SIGNOFF PASS eukelade4_lp: 32 passed; not applicable: antenna, levels

The faults check passed 14 of 14, the three planted only at a release
included, frozen 4 of 4, goals 7 of 7 and the record check 17 of 17 against
S19's row: setup +17.2 ps at SS, hold +7.3 ps at FF, 45.694 mW. When this
record was written, the project's checks that ``make signoff-design`` runs
after the verdict had passed the floorplan and placement checks, and the
rest of that call was still running.

Power before and after
----------------------

The breakdowns of E4-1 (run B7) and LP-4 (run S19) by the same script, each
within 0.01% of its sign-off figure, are tabled by group in the
specification's Results. The savings against their estimates:

=====================  ==========  ==========  ======================================================
saving                 estimate    measured    where
=====================  ==========  ==========  ======================================================
SRAM clock gates       13.05 mW    13.27 mW    SRAM clock pins 18.299 to 5.027 mW (LP-4, S19)
gates and new tree     0           -0.12 mW    clock gates +0.03, clock buffers +0.05, register clock
                                               pins +0.04 mW
whole revision         13.05 mW    13.16 mW    58.849 to 45.694 mW, 22.4% less (B7, S19)
FIFO input isolation   3.3 mW      3.59 mW     left: FIFO logic -3.05, register data -1.10, the AND
                                               gates +0.55 mW (LP-3, B8)
=====================  ==========  ==========  ======================================================

The S17 figure of LP-1, 45.97 mW, is that of the same RTL with the smallest
SRAM gates and another tree.

Timing, cells and the clock tree
--------------------------------

==================================  ================  ================
figure                              E4-1 (S16)        LP-4 (S19)
==================================  ================  ================
setup, SS                           +15.2 ps          +17.2 ps
hold, FF                            +5.6 ps           +7.3 ps
hold, SS                            +12.1 ps          +7.6 ps
scan shift setup, SS                +1,000.4 ps       +1,001.8 ps
placed cells (sign-off)             80,904            80,883
cell area (sign-off)                15,715 um2        15,717 um2
clock buffers of ``clk``, leaves    2,396, 2,140      2,511, 2,153
clock buffers of ``hclk``, leaves   32, 25            32, 28
clock gates                         462               470
hold buffers                        1,598             1,440
repair buffers                      6,194             6,234
IR drop, VDD / VSS                  1.89% / 2.26%     1.25% / 1.39%
==================================  ================  ================

Clock and hold buffers are counted by name in the final DEFs. The SRAM slack
of ``make sram-slack`` on both final layouts is tabled in the
specification's Results: the gate's enable has 142.4 ps of setup slack or
more at SS, the SRAM inputs 14.4 ps of hold slack or more at FF.

Checks of the project
---------------------

The ready check now walks back from the port buffer through buffers and
inverters to a register and fails on any other cell; the polarity of the
port is the equivalence proofs' to judge. It passes on the final netlists of
E4-1 and LP-3, fails on release 1.2's base, whose port buffers an AND2 drives,
and fails on the planted fault ``ready_port_inverted``.

The bench, mutant and coverage checks of the revision's patched RTL, in
S17 and S19 and with the FIFO isolation by ``make DESIGN=eukelade4_lp bench
mutants coverage``: 16 of 16 bench items, 6,144 cycles a CTU and latency 10;
mutants 30 of 30 and control 18 of 20, whose two survivors (96 and 100) are
release 1.2's, analysed in the record *Mutants of the four-lane build*;
coverage 543 of 543 lines and 214 of 214 branches.

Weaknesses
----------

The SRAM gates change no value at any port. A gate whose enable is stuck at
1 gives the function of release 1.2, so the locked testbench and the mutant
runs cannot show it; only the power goal would (a gate held open adds about
1.6 mW, all eight about 13 mW).

CI
--

``.ci/run`` in a fresh clone of 7d16c78 with an empty build folder and an
empty HOME ended ``27 passed, 0 failed`` with exit status 0 after 1,383 s
(23.1 minutes), with the four streams side by side and run S19 (eight jobs)
on the same 15 cores for the whole of it. The revision's stream
(``lowpower-rtl``, bench, synthesis, its proof, placement, the proofs of the
stitched netlist and copies, the early sign-off run and the floorplan check)
passed 8 of 8. The same call at bee7796, beside run S18, took 1,410 s and
failed the revision's floorplan check (26 passed, 1 failed), which led to
LP-4. A second call at 7d16c78, started when S19 had reached its rtl check,
which runs on one core, and then its project checks, ended ``27 passed, 0
failed`` with exit status 0 after 1,142 s (19.0 minutes). No run on an
otherwise idle machine was made; the second figure is the closer to one,
and within the 20-minute aim.
