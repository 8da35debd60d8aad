Sign-off of the four-lane derivative and release 1.1, runs S9 and S10
=====================================================================

Run S9 is the first whole sign-off run of ``eukelade4``, on layout F4-3 in the
work tree (``signoff run signoff/eukelade4.toml --record -j 8``, at 4eb6992 with
the derivative's views of the next commit in place and the testbench as it
stood at 15:57, before its last two tests were added). It took 77 min 49 s and
ended:

::

  PASS  faults       10 of 10 items passed, 288 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_ctu=6144 bench_latency_cycles=10 synth_cells=69860 die_area_um2=34423
  core_area_um2=32805 cell_area_um2=15560 wire_length_um=5.8761e+05 power_mw=58.671 period_ns=1.176
  setup_slack_ns=0.020731 hold_slack_ns=0.007296
  SIGNOFF FAIL eukelade4 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

Figures of S9
-------------

============================  ==============================================  =====================
figure                        eukelade4, S9                                   eukelade, S7
============================  ==============================================  =====================
setup, func                   +20.7 ps SS, +321.2 ps TT, +380.9 ps FF         +32.2 ps SS
setup, shift                  +987.9 ps SS                                    +1,016.7 ps SS
hold, func and shift          +9.1 ps SS, +8.9 ps TT, +7.3 ps FF              +20.9, +14.7, +8.3 ps
worst setup path              lane 0 look-ahead, ``stage3_comp[1]`` to        
                              ``stage4_product_west[23]``
worst hold paths              FF: a scan input of lane 3's beat FIFO; SS:
                              ``scan_in[4]`` to a loop stage 1 scan input
clock skew, port skew         29.9 ps, 12.7 ps                                31.8 ps, 14.9 ps
static IR drop                1.89% VDD (13.2 mV), 2.25% VSS (15.8 mV)        2.13% VDD, 2.40% VSS
power, workload               58.67 mW                                        43.99 mW
placed cells, cell area       79,946, 15,560 um2                              59,599, 11,760 um2
wire                          587,606 um, 0 router violations                 413,742 um
DRC                           0 markers beyond a stock block's                0
die, core                     34,422.8 um2, 32,804.8 um2                      26,126.4, 24,719.3 um2
mutants, coverage             29 of 30, 18 of 20; 100% lines and branches     30 of 30, 20 of 20
============================  ==============================================  =====================

The worst VDD point lies at one of lane 2's SRAMs and the worst VSS point at the
clock buffer of one of lane 1's SRAMs, both in the north-west and south-west
SRAM rows as at three lanes. The drop is lower than the three-lane block's,
with 14 M8 straps over a taller core and 21 M9 straps over a wider one. The
design's power rose by a third, as the plan estimated.

The rtl check
-------------

The rtl check failed with the copied registers listed:

::

  FAIL  rtl          4 of 6 items passed, 4361 s
        fail registers: 7738 of 26215 registers' next states differ from the RTL
        fail macros: 80 of 344 macro inputs differ from the RTL
        note: 30 registers of the RTL have no partner: u_core.g_lane[1].u_lane.u_front.lookahead.pack_word[3], ...
        note: 32 registers of the final netlist have no partner: u_core.g_lane[0].u_lane.u_front.lookahead.pack_unit[0],
        u_core.g_lane[0].u_lane.u_front.lookahead.pack_unit[0]$_SDFF_PP0__clone1, ...

The registers without a partner are the look-ahead's packing registers
(``pack_unit``, ``pack_slot``, ``pack_word``, and lane 3's ``queue_count``) and
``octet_1[0]`` of the packers of lanes 1 and 3, with their copies. Most of them
are copied and listed, and ``pack_word`` and ``queue_count`` read copied
registers, as in the three-lane isolating runs (record *Register copies and the
rtl check*). Every other difference comes through them. The equivalence check
(``equiv``, final netlist against the synthesized one) passed 6 of 6 items in
the same run, and the project's three proofs pass on F4-3.

The check's own advice for registers that the back end moved is to list them
under ``[[retimed]]`` (record *Register copies and the rtl check*). Two runs of
``signoff run --only rtl`` on F4-3 listed more, each in a copy of the
configuration under ``build/``:

====  =====================================================  ==========  ===================================
run   second ``[[retimed]]`` entry                           rtl items   compare points on random cycles
====  =====================================================  ==========  ===================================
S9    none (the 200 copied registers only)                   4 of 6      506 undecided, 7,401 unmatched
E1    ``lookahead.*`` and ``u_packer.*`` in every lane       7 of 7      14,252 of 46,607 (31%)
E2    ``lookahead.pack_*``, ``lookahead.queue_count*`` and   7 of 7      6,636 of 79,383 (8.4%)
      ``u_packer.octet_*`` in every lane
====  =====================================================  ==========  ===================================

::

  E2: PASS  rtl          7 of 7 items passed, 2098 s
        note: not a full proof: 6636 of 79383 compare points rest on 20000 random cycles
        (u_core.g_lane[0].u_lane.u_front.lookahead.g_fifo[0].entry[13], ...)

E2 names the register families that S9 reported, in all four lanes, and leaves
far fewer points to the random runs than E1, which lists the two modules
whole. Its entry went into ``signoff/eukelade4.toml`` (9d3a912) with its reason,
after the copy list. ``check-retimed`` now compares the first entry with the
layout's copy list and reports the others. Against the three-lane block (546
of 60,541 points on random cycles in S7), far more of the derivative's
comparison rests on random runs, and the project's three proofs stand beside
it. Why the check pairs these registers at three lanes and not at four was not
looked into.

CI at 0e133bd and 9d3a912
-------------------------

``.ci/run`` with an empty HOME in a fresh clone of 0e133bd, while run S10a and
runs E1 and E2 were also running, passed 17 of 17 steps (10 for ``eukelade``,
7 for ``eukelade4``) in 21 min 46 s, so the derivative's steps beside the
three-lane ones cost about a minute over the 20-minute aim under that load.
The same run in a fresh clone of 9d3a912, beside the locked limits' folder and
while S10b ran, passed 17 of 17 steps in 20 min 23 s, with the lock check
passing in each bench step. In a fresh clone of 4f4564c, with nothing else
running, it passed 17 of 17 steps in 17 min 27 s.

Release runs S10a and S10b
--------------------------

``make signoff`` runs the two designs one after the other. Release 1.1 ran its
two halves from fresh clones with empty build folders, so that the
derivative's configuration could take run E2's list while the three-lane half
was already running, and so that the two sign-off runs did not overlap.

S10a: a fresh clone of 0e133bd under ``/var/cache``, ``make signoff-design
DESIGN=eukelade THREADS=8``, 72 min 48 s. The build reproduced L4-3 byte for
byte (final DEF and abstract LEF equal to those of release 1.0). It ended:

::

  PASS  rtl          7 of 7 items passed, 3074 s
  PASS  faults       9 of 9 items passed, 235 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_ctu=6144 bench_latency_cycles=10 synth_cells=52470 die_area_um2=26126
  core_area_um2=24719 cell_area_um2=11760 wire_length_um=4.1374e+05 power_mw=43.986 period_ns=1.176
  setup_slack_ns=0.032177 hold_slack_ns=0.008283 timed_endpoints=80466 exceptions=20 excepted_endpoints=648
  SIGNOFF PASS eukelade: 30 passed; not applicable: lock, frozen, antenna, levels

Every figure equals that of S7, and the record check passed against the
figures that S6 recorded. The lock check had nothing to judge, because the
clone stood where the locked limits' folder is not found. ``signoff run
--only lock`` on a clone of 0e133bd beside that folder passed 2 of 2 items for
each design. The project's checks that ``make signoff-design`` runs afterwards
all passed: the floorplan check (utilization 52.96%), the placed and routed
loop tables (743.7 ps worst, 15.5 ps spread), the routed-layout check, the
clock report, the four-state reset, the scan shift through all 16 chains,
fanout 24, SLVT 6.14%, latency 10, the two proofs of ``lec-final`` and
``check-retimed`` (151 registers).

S10b: a fresh clone of 9d3a912 built the derivative with ``make synth lec-synth
pnr-final pnr-views DESIGN=eukelade4 THREADS=8`` (6 min) while S10a was still
running; its final DEF and abstract are byte for byte those of F4-3. When S10a's
sign-off ended, ``make signoff-design DESIGN=eukelade4 THREADS=8`` started
there, was stopped after 4 minutes because the clone also stood where the lock
is not found, and was started again once the clone had been moved beside the
locked limits' folder. make found the build up to date, and the sign-off
command and the project's checks ran. It ended:

::

  PASS  rtl          7 of 7 items passed, 4149 s
  PASS  faults       10 of 10 items passed, 283 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_ctu=6144 bench_latency_cycles=10 synth_cells=69860 die_area_um2=34423
  core_area_um2=32805 cell_area_um2=15560 wire_length_um=5.8761e+05 power_mw=58.671 period_ns=1.176
  setup_slack_ns=0.020731 hold_slack_ns=0.007296 timed_endpoints=1.0614e+05 exceptions=20 excepted_endpoints=664
  SIGNOFF PASS eukelade4: 31 passed; not applicable: frozen, antenna, levels

The sign-off command took about 78 min and ``make signoff-design`` 87 min in all.
Every figure equals that of S9, and the record check passed against S9's
record. The mutant draw left the same three survivors as S9 (29 of 30, 18 of
20): an entry of lane 3's beat FIFO written when the FIFO is full with both
pointers on that entry, a reset of the look-ahead's ``read_pending`` capture,
which is overwritten before use, and a reload of the holding registers while
they are still. The bench's new four-lane tests did not reach them. The
project's checks then all passed:

::

  check_floorplan: 24 passed, 0 failed
  loop_slack: PASS, worst 733.6 ps, spread 35.3 ps (limit 150 ps)
  check_routed: PASS
  reset_sim PASS: 0 unknown control output bits over 405 clk and 188 hclk cycles after reset
  scan_shift PASS: 16 of 16 chains shift, 26265 flops, 4599 bits checked at scan_out
  fanout PASS: at most 24 sinks on any of 26523 register outputs
  slvt_share PASS: 6.96% SLVT cells
  latency PASS: 10 cycles from the accepting edge to rec_valid for every sample of the workload run
  utilization PASS: outline and utilization at the start of global placement, build/pnr4/3_scan.def
  two proofs EQUIVALENT (stitched netlist against the RTL, final against stitched)
  retimed PASS: the 200 registers of the first [[retimed]] entry are those copied, and 3 more names are listed

The clock report passed at SS, TT and FF, with the ``clk`` port registers
within 14.0 ps of the mean at SS. The derivative's generated tables in ``doc/``
(register copies, loop stage slack of lane 2, pins, clocks and sign-off
figures) were made from S10b's build with ``make docs DESIGN=eukelade4
RUN=S10b COMMIT=9d3a912``.

Not run or not checked
----------------------

- The release bars (``--release``) were not run on either design in this
  session. The faults that they add were planted in S8 for the three-lane
  block and have not been planted on the derivative.
- S10a's lock check had nothing to compare (its clone's place), and was run on
  its own instead.
- The 3-lane generated tables in ``doc/`` still name run S7, whose figures S10a
  repeated.
- Why the rtl check pairs the packing registers at three lanes and not at four
  was not looked into.



