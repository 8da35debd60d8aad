Configuration numbers, layout L3-4 and sign-off runs S4 and S5
===============================================================

A second review of the plan found that nothing told the decoder which
configuration coded a CTU when APPLY meets the lanes' CTU starts (DR11 in the
design review), and that the outcome of an APPLY in progress at a core reset
was stated wrongly (DR12). The RTL now numbers every configuration and puts the
number into each trailer and into STATUS (commit db8016c), and the testbench
gained a twelfth run, ``numbers``. Both cases are described in the
specification under Configuration numbers and Core reset.

Synthesis and layout
--------------------

The number adds 72 registers. The first synthesis of the new RTL missed the
clock by 122 ps on the path from the holding number into the core's next
configuration, because the constraints named only the weights and bounds in
the one-period bound of the holding registers. With the number added there,
synthesis gave the figures below.

The floorplan derived the core from the netlist's area, so the first layout of
the new netlist came out 0.432 um wider (die 199.584 x 136.080 um). The outline
is frozen with the RTL, so the floorplan now keeps the frozen core and only
reports the one it would derive, and the floorplan check fails on any other die
(seen to fail on a copy of the placed DEF with the wider die). Run L3-4 is the
layout of the committed scripts with the frozen outline.

===================================== ============= =============
figure                                L3-3          L3-4
===================================== ============= =============
synthesized cells                     52,215        52,470
registers                             19,556        19,628
synthesis slack, clk, ideal clocks    -50.3 ps      -49.3 ps
utilization at the start of placement 50.88%        51.00%
register copies of the fan-out stage  263           265
placed loop table, spread             21.4 ps       20.2 ps
routed loop table                     728.1-749.5   735.2-761.0
routed loop table, spread             21.4 ps       25.8 ps
scan flops in 16 chains               19,817        19,891
SLVT share                            4.22%         6.61%
===================================== ============= =============

Sign-off run S4
---------------

``make signoff THREADS=8`` ran in a fresh clone of commit 369d6bb with an empty
build folder and took 63 minutes 49 seconds. The sign-off command ended:

::

  SIGNOFF FAIL eukelade (not signed off): 27 passed; failed: record;
  open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  record       15 of 17 items passed
        fail excepted_endpoints: 648, recorded as 616 (within 0.02)
        fail wire_length_um: 4.162e+05, recorded as 3.9839e+05 (within 7.97e+03)

Both figures moved with the design change. The excepted endpoints grew by 32
when the holding registers' one-period bound was extended to the eight
registers of the next configuration's number, and the wire length grew by 4.5%
with the new layout. The record
is renewed by run S5. All project checks that ``make signoff`` runs after the
sign-off command passed, with the figures in the table above and below.

rtl
---

The rtl check was tried again on the new layout and fails as in S1 to S3:

::

  OPEN  rtl          3 of 6 items passed
        fail outputs: 5 of 205 outputs differ from the RTL: cmp_lane[0],
        cmp_lane[1], smp_ready[0], smp_ready[1], smp_ready[2]
        fail registers: 17072 of 19668 registers' next states differ from the RTL
        note: 82 registers of the RTL have no partner
        note: 222 registers of the final netlist have no partner:
        g_lane[0].u_lane.u_back.u_coder.halve_3$_DFF_P__clone1, ...

The registers without a partner are the copies and the registers written in
the same RTL process as a copied one (for example the beat FIFO's count and
pointers beside its copied stall register). equiv and gatesim pass on the same
netlist, and the equivalence checker proves the final netlist equal to the
stitched one and the stitched and synthesized netlists equal to the RTL (make
lec-final, three proofs passed in S4). The item stays in ``signoff/pending`` as
a fault of the command.

Sign-off run S5
---------------

``signoff run signoff/eukelade.toml -j 8 --record`` ran on the build of S4 in
the same clone, with nothing rebuilt, and took 42 minutes. It wrote the figures
of the table below to ``runs/signoff.csv`` and ended:

::

  SIGNOFF OPEN eukelade (not signed off): 27 passed; open: rtl;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equalled that of S4. The rtl check failed again in the same way,
with 240 macro inputs and 3,584 registers differing, 13,488 registers
unmatched, 98 undecided and 304 registers of the final netlist without a
partner in ``points.txt``.

Figures
-------

================================== ============== ==============
Figure                             S3 (L3-3)      S4 (L3-4)
================================== ============== ==============
setup slack, func SS               +15.4 ps       +21.7 ps
hold slack, func FF                +5.4 ps        +1.2 ps
hold slack, func SS                +17.7 ps       +8.9 ps
bench_cycles_per_ctu               6,144          6,144
bench_latency_cycles               10             10
die area                           27,101 um2     27,101 um2
cell area                          12,457 um2     12,587 um2
placed cells                       69,580         70,593
clock skew, clk                    23.0 ps        38.0 ps
port skew                          11.5 ps        12.0 ps
clock latency, clk, SS             227.7 ps       268.1 ps
wire length                        398,100 um     416,203 um
power, workload                    43.870 mW      44.407 mW
static IR drop                     1.31%          1.29% (9.0 mV)
DRC markers judged                 0              0
timed endpoints                    80,104         80,466
================================== ============== ==============

The clock tree of L3-4 is longer and less even than that of L3-3 (the
project's clock report gives 48.4 ps of skew at SS against a 58.8 ps window,
port registers within 13.4 ps of the mean). The four worst hold endpoints at
FF (+1.2 to +5.0 ps) are the first flops of chains 12, 5, 8 and 13, reached
from ``scan_in`` under the project's own functional budget for the scan ports.
The worst path between registers (a beat FIFO entry of lane 2) keeps +5.4 ps
and the worst AHB input +8.3 ps (``hold.rpt`` of S5 at FF). No ECO was made
for these.

Power and IR drop rest on the SRAM's typical-only Liberty view and the 2 mW per
SRAM of the specification, so they are estimates.
