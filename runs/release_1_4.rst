Configuration numbers, end-burst throughput and stage 8, release 1.4
====================================================================

Release 1.4 mends three faults that every build of release 1.3 had, and lays
out ``eukelade``, ``eukelade4`` with its ECO ``eukelade4_eco``, and
``eukelade4_lp`` again. The frozen RTL is unchanged. Every build takes it
through the patches in ``patches/`` (``make patched-rtl``), and the ECO and the
revision apply their own patches after those.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - cause
     - fix
   * - a trailer's number named another configuration in firmware's table after an AHB reset in mid-traffic, or after 255 APPLYs while a sender paused
     - the register file counted the numbers, from 1 again after an AHB reset and from 255 to 1, while CTUs that carried them were still in flight
     - the core keeps the next free number, which passes over every number that the next configuration or a lane still holds (``configuration_numbers.patch``)
   * - a lane's number that firmware never learned
     - an AHB reset in the cycle after an APPLY takes the CONFIG read, while the transfer still reaches the core
     - CONFIG takes the core's next configuration number when PENDING first falls after an AHB reset (same patch)
   * - 6,145 to 6,148 cycles a CTU where three or four lanes end 17-beat bursts together with ``cmp_ready`` at 1
     - 16-entry beat FIFO with the stall at fewer than two free entries, against a 15-entry peak
     - 17 entries (``beat_fifo_depth.patch``)
   * - stage 8 of the loop table and bound left out the W registers
     - ``loop_pattern`` and ``loop_balance.sdc`` matched only ``stage8_*``
     - both take ``g_west[u].value`` as stage 8

The second fault was found by the testbench while its checks of the first were
written. The throughput check is the locked goal ``bench_max_cycles_per_ctu``:
the ``endburst`` run prints its longest CTU where every lane ends 17-beat
bursts together, with senders that never pause and ``cmp_ready`` at 1.

Testbench checks against release 1.3's RTL
-------------------------------------------

Each new check was run on the frozen RTL of release 1.3 (a work tree of commit
4b084d9 with the new testbench), where it fails, and on the patched RTL, where
all twelve runs pass at three and four lanes (bench 15.4 s and 18.6 s of
simulation). On release 1.3's RTL, three lanes:

.. code-block:: text

   ahb_reset: AHB reset at sample 700 of lane 0: configuration A took number 1 before it, configuration B number 1 after it
   ahb_reset: BENCH ERROR 7767.870 ns: AHB reset in a CTU: lane 0 trailer number 1 does not name the configuration that coded its CTU in firmware's table
   ahb_reset: BENCH ERROR 30640.680 ns: lane 2 CTU 3: trailer number 2 names weights -1024 5120 1024 8191 -4096 0 1000 2000 -3000 bounds 4 6 3 in firmware's table, the CTU was coded with weights 4096 4096 0 2048 2048 4096 6144 2048 0 bounds 0 0 0
   numbers:   wrap in a CTU: lane 0 stopped after 700 samples of CTU 0 with number 1, 255 APPLYs went on to number 1
   numbers:   BENCH ERROR 14567.870 ns: wrap in a CTU: lane 0 trailer number 1 does not name the configuration that coded its CTU in firmware's table
   endburst:  BENCH ERROR 84950.370 ns: lane 2 stalled 1 cycles at the end of CTU 1, which all 3 lanes ended together

At four lanes the ``endburst`` run of release 1.3 stalls the lanes 2, 3, 4 and
1 cycles and prints ``FIGURE cycles_per_ctu 6148``. On the patched RTL the same
checks print, among others:

.. code-block:: text

   AHB reset at sample 700 of lane 0: configuration A took number 1 before it, configuration B number 2 after it
   wrap in a CTU: lane 0 stopped after 700 samples of CTU 0 with number 1, 255 APPLYs went on to number 2
   AHB reset 1 took the CONFIG read of its APPLY: CONFIG reads 5 once PENDING is 0, not the 4 firmware had, so firmware enters the applied values under it
   FIGURE cycles_per_ctu 6144

The ``registers`` run measured PENDING on 205 APPLYs: it first reads 0 at the
sixth ``hclk`` edge after the edge that ends the APPLY's data phase in 50 and
at the seventh in 155, at three and four lanes, on both RTLs.

Layouts
-------

The 17-entry FIFOs add 396 flops at three lanes and 528 at four. Every layout
below uses 8 threads. From L5-3, F5-5 and LP-7 on, every configuration copies
its pins from its released abstract (``views/eukelade.lef``,
``views/eukelade4.lef``), since the flow's own pin placement moved 331 of 346
pins at three lanes and 304 of 374 at four, which would have changed the
macros' slots in chip integration.

=======  =========  ===================================================  ==============================  ================
run      design     change                                               global route                    slack, SS / FF
=======  =========  ===================================================  ==============================  ================
L5-1     eukelade   first patched RTL                                    0 gcells over                   see below (a)
L5-2     eukelade   CONFIG after an AHB reset                            0                               flow +17.8 / +7.3
L5-3     eukelade   pins from the abstract                               0                               S21
F5-1     eukelade4  first patched RTL, density 0.62, aim 0.8             0                               flow +2.6 / +6.7
F5-2     eukelade4  aim 0.75                                             setup -114.9 ps, stopped        n/a
F5-3     eukelade4  CONFIG after an AHB reset, density 0.62              6 gcells, stopped               n/a
F5-4     eukelade4  density 0.60                                         0                               +28.7 / +7.0 (b)
F5-5     eukelade4  pins from the abstract                               16 gcells, stopped              n/a
F5-6     eukelade4  density 0.58                                         6, stopped                      n/a
F5-7     eukelade4  0.60, each FIFO cell padded by a site a side         1, stopped                      n/a
F5-8     eukelade4  0.62, padded                                         2, stopped                      n/a
F5-9     eukelade4  0.58, padded                                         1, stopped                      n/a
F5-10    eukelade4  0.60, padded by two sites                            2, stopped                      n/a
F5-11    eukelade4  0.60, padded, density cap 0.70 in placement          1, stopped                      n/a
F5-12    eukelade4  0.60, density cap 0.70 alone                         18, stopped                     n/a
F5-13    eukelade4  0.60, FIFO and packer cells padded                   11, stopped                     n/a
F5-14    eukelade4  0.60, FIFO padded, reserve 0.15 on M4 and M6         0                               +28.7 / +3.6 (b)
LP-5     lp         first patched RTL, density 0.62                      5, stopped                      n/a
LP-5a    lp         aim 0.75                                             1, stopped                      n/a
LP-5b    lp         reserve 0.15 on M4 to M7                             5, stopped                      n/a
LP-6     lp         density 0.60                                         0                               +7.7 / +6.2 (b)
LP-6b    lp         and the ECO stage repairs setup to 20 ps             0                               +11.9 / +6.4 (b)
LP-6c    lp         and the global-route repair to 20 ps                 0                               +13.4 / +2.3 (b)
LP-6d    lp         density 0.62, merge cells padded                     1, stopped                      n/a
LP-7     lp         CONFIG after an AHB reset, density 0.60              18, stopped                     n/a
LP-8     lp         density 0.58, ECO stage to 20 ps                     0                               +19.4 / +7.2 (b)
LP-9     lp         setup repair after the fan-out stage without remap   0                               +21.2 / +7.3 (b)
=======  =========  ===================================================  ==============================  ================

(a) sign-off's checks but the function group, bench, goals and faults passed
on L5-1 (19 of 19, the rtl check in 1,802 s); it was replaced by L5-2 for the
CONFIG fix. (b) sign-off's slack check alone, on the layout in a copy of the
project. "gcells" counts the gcell edges over their adjusted capacity, on
which the route stage stops before detailed routing.

The crossings sit over the four beat FIFOs beside the merge, whose cells come
from all four lanes there. Small netlist changes move them: the same settings
that routed F5-1 and LP-6 crossed 6 and 18 gcells after the CONFIG fix. Each
four-lane configuration therefore keeps the settings that routed it:
``eukelade4`` places at 0.60 with each FIFO cell padded by one site on both
sides and routes with 0.15 of reserve on the horizontal M4 and M6 (F5-14), and
``eukelade4_lp`` places at 0.58 with its ECO stage repairing setup to 20 ps
(LP-8), so that the revision keeps release 1.2's +15.2 ps of setup slack that
its configuration holds it to, and its setup repair after the fan-out stage
rebuilds no cones of logic (LP-9, below). ``eukelade`` is unchanged at 0.62.

The outlines stay as frozen with the RTL. Utilization at the start of global
placement is 54.11% (L5-3), 54.02% (F5-14) and 54.00% (LP-9), above the band of
52.5% to 53.5%. At three lanes 53% would need a die of about 26,730 um2, and
the specification's die area of at most 26,350 um2 allows none that reaches
53.5%. Each configuration's figure stands in ``signoff/pending``.

Sign-off runs
-------------

Each configuration had one whole run, ``make signoff-design DESIGN=NAME
THREADS=8 SIGNOFF_RECORD=NAME`` in the working tree at the commit given, which
records its figures in ``runs/signoff.csv``. The sign-off command refuses
``--release`` together with ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"), so these are not runs under
the release bars, and the faults planted only at a release were not planted.

.. code-block:: text

   S21 (b23aeae):  SIGNOFF PASS eukelade: 30 passed; not applicable: frozen, antenna, levels, record
   S22 (46d3354):  SIGNOFF PASS eukelade4_eco: 31 passed; not applicable: antenna, levels, record
   S23 (46d3354):  SIGNOFF FAIL eukelade4_lp (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
   S24 (00fcfbe):  SIGNOFF PASS eukelade4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   S25 (08ad7d5):  SIGNOFF PASS eukelade4_lp: 31 passed; not applicable: antenna, levels, record

===========================  ===================  ===================
figure                       S21 ``eukelade``     S22 ``eukelade4_eco``
===========================  ===================  ===================
setup, SS                    +30.8 ps             +28.7 ps
hold, FF / SS                +5.7 / +18.4 ps      +3.9 / +9.9 ps
scan shift setup, SS         +882.9 ps            +872.0 ps
placed cells                 61,664               83,340
power in the workload        44.08 mW             59.34 mW
static IR drop, VDD / VSS    2.14% / 2.42%        1.90% / 2.26%
bench_max_cycles_per_ctu     6,144                6,144
mutants, control mutants     30 of 30, 20 of 20   30 of 30, 18 of 20
lines, branches              555, 224 of 224      557, 224 of 224
rtl check                    1,808 s              2,261 s
faults                       9 of 9               8 of 8
===========================  ===================  ===================

Against release 1.2 (run S16) setup rose from +32.2 to +30.8 ps at three lanes
and from +15.2 to +28.7 ps in the ECO, and hold at FF fell from +8.3 to +5.7
ps and from +5.6 to +3.9 ps. The scan shift figure is now the path from the
core's next free number into the register file, bounded at one core period in
every mode. S22's frozen check found 0 cells added, moved, resized or removed
and 28 nets rerouted against the base F5-14.

The project's checks passed in both, apart from the latency check, whose build
of the testbench was stopped after 40 minutes at the compiler's default
optimization (commit c91e9d2 builds it split and unoptimized); run again after
that commit on the same layouts, it passed for both (10 cycles, limit 12). In
S21 a first call with ``--release --record`` ended at once with the refusal
above, but went on into the project's checks beside the second call, and was
stopped. The routed loop tables hold 107 stage-8 registers a lane: worst 737.9
ps and widest spread 46.4 ps (``eukelade``), worst 743.6 ps and spread 16.9 ps
(``eukelade4_eco``).

S23, the record run of LP-8, failed one check. The planted fault
``fanout_unclone`` needs the fan-out check to pass on a clean copy, and on
LP-8's final layout it did not::

   fanout:   25  u_core.g_lane[0].u_lane.u_back.u_fifo.write_pointer[2]$_SDFF_PP0_/QN
   fanout FAIL: 1 register outputs drive more than 24 sinks, the worst 25, in build/pnr4_lp/final/eukelade4.def

The 25th sink (``remap13816``, an OR3 behind an inverter) is not in the
placed netlist after the fan-out stage (24 sinks in ``5_clone.def``) and is in
the one after the setup repair that follows it (``6_1_repair.def``): the
repair rebuilt a cone of logic. Without gate cloning the repair still added it
(a trial); without rebuilding cones (``-skip_remap``, the revision alone) it
did not, and LP-9 passed the fan-out check at every stage after it, with
sign-off's slack check at +21.2 ps of setup and +7.3 ps of hold. The other
configurations' final layouts passed the fan-out check in their runs (24 sinks
at most). S23's other figures were those of LP-8: setup +19.4 ps, hold +7.2
ps, frozen 4 of 4 against ``eukelade4``'s floorplan.

S25 judged LP-9: setup +21.2 ps at SS, hold +7.3 ps at FF and +6.0 ps at SS
(the revision's goals +15.2 and +5.6 ps), 46.37 mW in the workload against the
goal of 50.0 mW and 22% under S22's 59.34 mW, IR drop 1.25% and 1.39%, 83,240
placed cells, frozen 4 of 4 against ``eukelade4``'s floorplan, mutants 30 of
30 and 18 of 20, faults 11 of 11, and the project's checks all passed (fan-out
24 sinks at most, SLVT 5.24%, routed loop table worst 731.7 ps and spread 24.2
ps).

S24 judged ``eukelade4``, the ECO's base F5-14: setup +28.7 ps at SS, hold
+3.6 ps at FF and +7.6 ps at SS, 83,340 placed cells, 59.33 mW, IR drop 1.90%
and 2.26%, mutants 30 of 30 and 18 of 20, faults 10 of 10.

Rebuild and CI
--------------

A fresh clone of commit bb2f005 with an empty build folder ran ``make synth
pnr-final DESIGN=NAME THREADS=4`` for the four configurations in turn. Their
final DEFs have the checksums of the layouts that the sign-off runs judged
(MD5):

==================  ====================================  =====
design              final DEF                             run
==================  ====================================  =====
``eukelade``        680da09b0c9f39c6545711ddb420234d      S21
``eukelade4``       460ef42ff535743b1155f50c61ef15af      S24
``eukelade4_eco``   cbc88a628d922cdbbeef39a848fcd885      S22
``eukelade4_lp``    9635796ef076974779586a9036e565ba      S25
==================  ====================================  =====

``.ci/run`` in a fresh clone of commit 00fcfbe, with an empty HOME, ended
``27 passed, 0 failed`` with exit status 0 after 15.8 minutes, beside run S23,
and in a fresh clone of commit b53f513, with nothing else running, after 13.1
minutes. Each floorplan check there printed its configuration's utilization
as OPEN, a miss that ``signoff/pending`` lists.
