Closure at the 53% outline, layout L4-3 and sign-off runs S6 to S8
==================================================================

The outline is now sized at 53% of the cells, taps and SRAMs with no allowance
for hold buffers (run L4-1, record *Outline at 53%*). Layout L4-3 adds three
changes to it, each found in a report of the run before:

* the M8 straps are even in number, so that VDD and VSS both reach the SRAM
  rows (run L4-2, same record);
* the scan chains are stitched again along the clock tree, and each SRAM's
  clock buffer climbs the tree while its inputs lack hold slack (runs H1 to H4,
  record *Hold buffers by class*);
* the placed chains and the final chains are listed in files of their own,
  since the floorplan check of the placement compared its chains with the
  final ones and failed on all 16.

The netlist is that of the RTL freeze (db8016c) and is unchanged.

Burn-down by class
------------------

Sign-off's figures, func mode unless noted. The L4-1 column is a run of every
check but the RTL ones on a copy of L4-1's final folder; S6 is a whole run on
L4-3 (``signoff run signoff/eukelade.toml -j 8 --record`` on the build of
58bef74).

============================= ============= ============= ============= ==================================================
Class                         S5 (L3-4)     L4-1          S6 (L4-3)     Cause and fix
============================= ============= ============= ============= ==================================================
setup, SS                     +21.7 ps      +27.2 ps      +32.2 ps      smaller die, then 10,000 fewer hold buffers
setup, shift mode, SS         not kept      +1,028.5 ps   +1,016.7 ps   none needed
hold, FF                      +1.2 ps       +5.3 ps       +8.3 ps       chains along the tree
hold, SS                      +8.9 ps       +12.5 ps      +20.9 ps      chains along the tree
port skew at the registers    12.0 ps       12.7 ps       14.9 ps       none needed (window 58.8 ps)
clock skew, clk               38.0 ps       31.3 ps       31.8 ps       none needed
slew, capacitance, fanout     pass          pass          pass          none needed
placement, routing, LVS       pass          pass          pass          none needed
DRC markers judged            0             0             0             none needed
static IR drop, worst rail    1.29%         2.98% (VDD)   2.40% (VSS)   even M8 straps (L4-2)
die area goal (25,850-26,350) 27,100.6 um2  26,126.4 um2  26,126.4 um2  outline at 53%
latency goal (at most 12)     10            not run       10            none needed
record                        renewed       not run       renewed       figures moved with the outline
============================= ============= ============= ============= ==================================================

Cell area fell from 12,587 to 11,760 um2 and placed cells from 70,593 to
59,599 (sign-off's counts, with port, clock and hold buffers), the wire length
from 416,203 to 413,742 um, and power from 44.41 to 43.99 mW.

The IR drop of L4-1 came from the M8 rule, which at the 127.44 um core left 11
straps, five of them VDD, and no VDD strap over the top 21 um of the core where
the north SRAM row stands. S6 gives:

::

  drop/VDD: 2.1257 % (at most 3), 14.9 mV at g_lane[1].u_lane.u_front.g_memory[0].row_store.macro (6.34, 108.768)
  drop/VSS: 2.4044 % (at most 3), 16.8 mV at g_lane_1__u_lane_u_front_g_memory_1__row_store_macro_clock9503 (21.789, 129.06)

Both are estimates, on the SRAM's typical-only view at 2 mW each. The drop is
still above the 1.29% of L3-4, and the rest of the rise was not traced.

Hold buffers by class
---------------------

From ``make pnr-hold-census`` on each final layout (each buffer counted once,
in the first class it serves, in the order of the table):

=========== ======== ======== ========
Class       L3-4     L4-1     L4-3
=========== ======== ======== ========
port        162      150      148
SRAM inputs 110      7        1
scan        11,146   10,381   178
functional  391      356      701
total       11,809   10,894   1,028
=========== ======== ======== ========

In L4-3, 18,557 of the 19,875 chain neighbour pairs share a leaf buffer or
clock gate, and none of those has a hold buffer. The routed layout still had
two hold endpoints inside the 8 ps margin, both scan inputs of a beat FIFO
entry (+2.1 and +5.4 ps). The scripted ECO stage on the routed database
resized or added two cells and routed four nets again, with no violation after
detailed routing.

Worst hold endpoints
--------------------

Four worst of S6 at FF and at SS, func mode (``timing/func/*/hold.rpt``):

====== ========== ================================================================= ===================================================
Corner Slack      Endpoint                                                          Start point
====== ========== ================================================================= ===================================================
FF     +8.3 ps    ``g_lane[0]...lookahead.g_window[3].word[28]``                    ``g_lane[0]...lookahead.captured[29]``
FF     +8.3 ps    ``g_lane[1]...u_packer.g_unit_buffer[2].buffer[109]``             ``g_lane[1]...u_packer.g_unit_buffer[2].buffer[81]``
FF     +8.4 ps    ``g_lane[2]...u_fifo.g_entry[4].beat[51]``                        ``g_lane[2]...u_fifo.g_entry[4].beat[37]``
FF     +8.5 ps    ``g_lane[1]...loop.stage3_unit[2]``                               ``g_lane[1]...lookahead.g_fifo[6].weight[11]``
SS     +20.9 ps   ``g_lane[0]...u_packer.g_unit_buffer[3].buffer[97]``              ``scan_in[5]``
SS     +22.6 ps   ``g_lane[0]...u_fifo.g_entry[15].beat[15]``                       ``scan_in[11]``
SS     +27.9 ps   ``g_lane[2]...lookahead.g_queue[4].data[21]``                     ``g_lane[2]...lookahead.g_queue[5].data[21]``
SS     +27.9 ps   ``g_lane[2]...loop.stage5_row[3][11]``                            ``g_lane[2]...loop.stage5_row[2][8]``
====== ========== ================================================================= ===================================================

In S5 the four worst at FF were chain heads from ``scan_in`` at +1.2 to +5.0
ps. The heads from ``scan_in`` now lie at +20.9 and +22.6 ps at SS and are no
longer among the four worst at FF. All four at FF end on the scan input (SI)
of a chain neighbour, where hold repair stopped near its 8 ps margin.

The rtl check
-------------

Runs I0 to I19 (record *Register copies and the rtl check*) showed that the rtl
check pairs every kind of copy alone, but not all 265 copies at once. A longer
time-out changed nothing (P1). Listed under ``[[retimed]]``, as the check's own
note advises, the 151 copied registers of L4-3 let it pass 7 of 7 items on the
final layout (R1), with 546 of 60,541 compare points on random cycles. The
configuration now carries that list and the pending row is removed.

Project checks on L4-3
----------------------

``make`` with the targets that ``make signoff`` runs after the sign-off
command, on the build of L4-3 in the work tree (the placed chains restored as
the committed scripts write them):

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
floorplan (pnr-check)                    15 items pass: outline 1.505, frozen die, 52.96%, SRAMs,
                                         halos, 346 pins, layers, 1,033 reserved tracks, 16 chains
placed loop table (flow's own bound)     worst +17.8 ps, spread 14.1 ps
four-state reset simulation              0 unknown control output bits
scan shift                               16 of 16 chains, 19,891 flops
register fanout                          at most 24 sinks on 20,085 register outputs
SLVT share                               6.14%
latency                                  10 cycles on every sample
utilization                              52.96%
equivalence (lec-final)                  three proofs equivalent
routed layout (pnr-check-routed)         pass: no shape on a reserved track in DEF, GDS or LEF
clock report                             skew 56.8 / 44.1 / 36.6 ps at SS / TT / FF, window 58.8 ps
routed loop table, lane 0, SS            worst +743.7 ps, spread 15.5 ps
======================================== ==========================================================

Sign-off run S6
---------------

S6 ended:

::

  SIGNOFF FAIL eukelade (not signed off): 28 passed; failed: faults; open: rtl;
  not applicable: frozen, antenna, levels, record

Its configuration was read before the final chain list got a file of its own,
and the scan chain fault's copy of the project then lacked that file:

::

  error scan_chain_bypassed: the command fails without the fault: ...
  scan_shift FAIL: no input build/pnr/chains_final.txt

``signoff run --only faults`` on the committed configuration passed 9 of 9
items (three faults are planted only at a release). S6 wrote its figures to
``runs/signoff.csv`` (commit dfb7a54).

Sign-off run S7, build of a fresh clone of 58bef74
--------------------------------------------------

A fresh clone of 58bef74 with an empty build folder built the design with
``make synth lec-synth pnr-final pnr-views THREADS=8`` (5 min 25 s). The clone
was then fast-forwarded to 017a93c, whose changes since 58bef74 are the
recorded figures of S6, the ``[[retimed]]`` list, the emptied pending list and
documents, so nothing was rebuilt, and ``make signoff THREADS=8`` ran the
sign-off command and the project's checks on that build. Its final DEF, the
LEF and the Liberty files are byte for byte those of L4-3 in the work tree.
The sign-off command took 55 min and ended:

::

  PASS  rtl          7 of 7 items passed, 3127 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 245 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_ctu=6144 bench_latency_cycles=10 synth_cells=52470 die_area_um2=26126
  core_area_um2=24719 cell_area_um2=11760 wire_length_um=4.1374e+05 power_mw=43.986 period_ns=1.176
  setup_slack_ns=0.032177 hold_slack_ns=0.008283 timed_endpoints=80466 exceptions=20 excepted_endpoints=648
  max_delays_ns=1.176
  SIGNOFF PASS eukelade: 31 passed; not applicable: frozen, antenna, levels

Every figure equals that of S6. The project's checks that ``make signoff``
runs afterwards all passed, with the figures of the table under *Project checks
on L4-3*; the equivalence checker proved the stitched and the final netlists
(the synthesized one in the build step), three proofs equivalent.

An earlier sign-off run on the same build, at dfb7a54 without the
``[[retimed]]`` list, was started by mistake by ``make -n signoff`` (whose
recipe calls make, so make runs it even with ``-n``). It was stopped after 30
minutes, before its rtl check ended, and none of its results is used.

Release run S8
--------------

``signoff run signoff/eukelade.toml -j 8 --release --out build/signoff_release``
ran on the build of S7 in the same clone (017a93c) and took 48 min 53 s. The
release bars add the three faults planted only at a release (a 13-cycle
latency, a floorplan before the scan swap, a slow loop stage on the routed
layout) and allow nothing open. It ended:

::

  PASS  rtl          7 of 7 items passed, 2503 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       12 of 12 items passed, 417 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS eukelade: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of S7.

Not checked
-----------

The SRAM has no layout in the kit and a typical-only Liberty view, so DRC and
LVS see it as an empty cell, and power, IR drop and the timing of paths
through it are estimates. The rtl check compares what the copied registers
feed over its random runs, not by proof (see *The rtl check* above). The rise
of the IR drop over L3-4 was only partly traced.
