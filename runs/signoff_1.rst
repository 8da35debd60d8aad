First whole sign-off run (S1)
=============================

``signoff run signoff/eukelade.toml`` ran on the routed three-lane layout of run
L3-1 (RTL at commit 5cdfd0f, loop constraint in synthesis and layout), in both
modes at every corner, with eight jobs. It took 44 minutes 53 seconds and ended:

::

  SIGNOFF FAIL eukelade (not signed off): 7 passed; failed: gatesim, equiv, structure,
  crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: rtl, drc, record

While S1 ran, a make call for the project's routed-layout checks found the
placement databases newer than the final layout (an equivalence job had written
them again) and rebuilt routing, the ECO stage and the final layout in the same
folder, at three threads instead of eight. Checks of S1 that read the layout late
in the run may therefore have read that rebuilt layout. S1 stands as a record of
what failed; the figures of the design are taken from the next whole run.

Every check listed as failed failed on one item only: the row of
``signoff/pending`` written before the first routed layout, under which nothing
failed any more (``fail pending/*: nothing fails under the pending row``). All
their other items passed. Three checks had real findings.

drc
---

::

  fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite
  sides : 11nm' at (27.60, 133.91) in eukelade, (23.38, 133.91) in eukelade
  note: the deck ran on 56 of the die's 280 windows; --seed draws others

The thin M7 straps are one cut wide and end at the core's top edge, where the
highest M8 strap also ended, so the top cut of each M7-to-M8 via had no M7
beyond it. ``flow/pdn.tcl`` now centres the M8 straps in the core height, so
that none reaches the top or bottom edge. Run L3-2 is the layout with that fix;
its flow results equal L3-1's up to the grid (same placement, 0 overflow, 0 DRC
markers from the router, +6.1 ps hold in the flow).

rtl
---

::

  fail outputs: 5 of 205 outputs differ from the RTL: cmp_lane[0], cmp_lane[1],
  smp_ready[0], smp_ready[1], smp_ready[2]
  fail registers: 17348 of 19595 registers' next states differ from the RTL
  note: 79 registers of the RTL have no partner
  note: 218 registers of the final netlist have no partner

The comparison of the final netlist with the RTL, register by register, did not
close. The same netlist passed equiv (against the synthesized netlist) and
gatesim (every bench run on the synthesized and final netlists from three
random starts and all ones), and the equivalence checker proved the synthesized netlist equal
to the RTL. The unmatched registers are being traced; the item stays in
``signoff/pending``.

record
------

``runs/signoff.csv`` had no row yet. The next whole run writes it with
``--record``.

Figures
-------

================================== ==============
Figure                             S1
================================== ==============
setup slack, func SS               +19.1 ps
hold slack, func FF                +5.2 ps
hclk setup slack, SS               +939.7 ps
bench_cycles_per_ctu               6,144
bench_latency_cycles               10
synth_cells                        52,215
die area                           27,101 um2 (199.152 x 136.080 um)
core area                          25,671 um2 (194.832 x 131.760 um)
cell area                          12,463 um2
wire length                        398,200 um
power, workload                    43.943 mW
static IR drop                     1.78% (12.5 mV)
clock skew, clk                    24.3 ps
port skew                          12.0 ps
placed cells, utilization          69,546, 57.1%
mutants                            pass (2 of 2 items)
coverage                           pass (3 of 3 items)
================================== ==============

The worst setup path runs in lane 2's look-ahead, from the component register
through the weight select into the 14 x 11 products
(``lookahead.stage3_comp[1]`` to ``lookahead.stage4_product_north[23]``). The
power and IR figures rest on the SRAM's typical-only Liberty view and the
2 mW per SRAM of the specification, so they are estimates.
