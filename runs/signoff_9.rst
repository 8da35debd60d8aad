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

@RTL@
