Second whole sign-off run (S2)
==============================

``signoff run signoff/eukelade.toml --record`` ran on the layout of run L3-2
(the L3-1 netlist and placement, with the M8 straps moved off the core's top
edge), from a clean work tree at commit ffc3797, in 46 minutes 32 seconds. The
pending list held only the rtl row. It ended:

::

  SIGNOFF FAIL eukelade (not signed off): 26 passed; failed: drc; open: rtl;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (42 of 42 items), clocks, electrical,
crossings, equiv, gatesim (22 of 22), mutants, coverage, power, ir, routing and
lvs. ``runs/signoff.csv`` was written by this run.

drc
---

::

  fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite
  sides : 11nm' at (27.60, 132.82) in eukelade, (23.38, 132.82) in eukelade

The same rule as in S1, on the same two M7 straps, now at the top M8 strap's
new place. The DEF shows the cause, which the first fix missed: the grid
generator trims every M7 strap to its outermost via, and all 47 VSS straps run
from y = 2.151 to 132.840 um, exactly the outer edges of the bottom and top VSS
M8 straps' via arrays. The end cuts of those arrays have no M7 beyond them
wherever the outermost via of an M7 strap is a V7. The VDD straps end on M6
connections and are clean. The deck judged 56 of 280 windows, so the two markers
stand for about 94 such ends. ``flow/pdn.tcl`` now keeps the outermost M8 straps
at least one M6 pitch (5.4 um) inside the core, so that every M7 strap ends on
an M6 connection; run L3-3 is that layout.

rtl
---

Unchanged from S1: 13,757 unmatched registers, 79 RTL registers and 218 netlist
registers without a partner, 5 outputs and 240 SRAM inputs not matched. equiv,
gatesim and the project's equivalence proofs pass on the same netlist.

Figures
-------

================================== ==============
Figure                             S2
================================== ==============
setup slack, func SS               +26.8 ps
hold slack, func FF                +5.4 ps
bench_cycles_per_ctu               6,144
bench_latency_cycles               10
synth_cells                        52,215
die area                           27,101 um2
core area                          25,671 um2
cell area                          12,462 um2
placed cells, utilization          69,517, 57.1%
clock skew, clk                    24.5 ps
port skew                          11.9 ps
clock latency, clk, SS             227.7 ps
wire length                        398,388 um
power, workload                    43.964 mW
static IR drop                     1.29% (9.1 mV)
================================== ==============

Power and IR drop rest on the SRAM's typical-only Liberty view and the 2 mW per
SRAM of the specification, so they are estimates.
