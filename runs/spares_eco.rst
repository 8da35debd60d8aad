Spare cells and the ECO of the ready outputs
============================================

Release 1.2 puts spare cells into the base layout of ``eukelade4`` (run F4-4)
and makes the first ECO on that base (run E4-1), which drives each lane's
``smp_ready`` from a spare register. The three-lane ``eukelade`` is untouched.
The figures of the whole sign-off of all three configurations are in the run
record *Sign-off of release 1.2*.

Spare cells, run F4-4
---------------------

``flow/spares.tcl`` runs between global placement and scan stitching. Its log:

.. code-block:: text

   spares: 41 clusters (5 x 7 grid, 4 beside lane fronts, 2 beside the merge)
   spares: 902 cells (820 spare, 82 holding ties, 82 flops), 96.2 um2, 1.21% of 74534 placed cells
   spares: every placed cell within 21.6 um of a cluster

The first try placed the clusters into the finished global placement and went
straight on. Detailed placement then pushed the cells around the fixed
clusters aside, and global routing stopped on two gcells over capacity at x =
158.5 um, y = 74 to 77 um, between the grid cluster at (145.7, 75.6) and the
merge, the region whose M4 edge already overflowed in run F4-1:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:16 usage:17 congestion:1
   bbox = (158.4600, 76.9500) - (159.0300, 77.5200) on Layer -

The placer had not seen the clusters. The stage now runs global placement
again, incrementally and with the same density and routing aim, once the
clusters are fixed. The flow then routed with no overflow and no DRC marker.

The spare gates and holding ties survived the repairs. The tie repair left
the 82 holding ties whole (``RSZ-9918: 82 constant output(s) ... were left
so``), as they are dont_touch.
Sign-off's checks of structure, placement, crossings, electrical rules, slack
and clocks on F4-4 passed (run B1), as did the gate-level simulation of the
testbench with its strengthened end-burst run on F4-4 and on L4-3 (runs B2
and B3). The copy stage copied the same 200 registers as in F4-3, so the
``[[retimed]]`` list stands (``make check-retimed``).

Sign-off's power check of run S12, at TT in the workload, puts the 902 spares
at 0.86 uW of leakage, 0.07% of the block's 1.234 mW, and 88.3 uW in all,
nearly all of it the 82 spare flops' clock pins (208 nW of their leakage).

=============================  ==========  ==========  ===============================
figure                         F4-3        F4-4        note
=============================  ==========  ==========  ===============================
spare cells                    0           902         41 clusters of 22
spare flops on the clk chains  0           82          chains of 1,732 to 1,733 flops
cells after global-route       84,201      85,158      the flow's own count
cell area after global-route   15,684.1    15,839.0    um2
flow setup, final              +6.5 ps     +0.4 ps     against the loop's 450 ps bound
flow hold, final               +7.4 ps     +6.7 ps
sign-off setup, SS             +20.7 ps    +15.2 ps    S10b and B1
sign-off hold                  +7.3 ps     +5.6 ps     S10b and B1
overflow, DRC                  0, 0        0, 0
placed cells (sign-off)        79,946      80,904      S10b and S12
power in the workload          58.67 mW    58.85 mW    S10b and S12, estimates
=============================  ==========  ==========  ===============================

The ECO of the ready outputs, run E4-1
--------------------------------------

Each lane's ``smp_ready`` was the NOR of the stall register and the front's
leaf reset. The ECO gives the port a register that loads the NOR of their
next states (``eco/smp_ready_register.patch``), built from a spare SDFHx1 and
a spare OR2 beside the lane front, since the flop has only QN.
``flow/eco_ready.tcl`` reads the base's final database, finds by query the
D nets of the stall register and of leaf ``rst[4i]`` (of their copies, the one
nearest the lane front) and the nearest unused spares, connects them, moves
the port buffer's input to the flop's QN net, which also feeds the next scan
input, and routes again only the nets whose pins changed. Its log:

.. code-block:: text

   eco: lane 0 takes spare_front_0_sdfhx1_0 and spare_front_0_or2x2_0, port buffer output13209 from net12998 to spare_front_0_sdfhx1_0_scan_q
   eco: lane 1 takes spare_front_1_sdfhx1_1 and spare_front_1_or2x2_0, port buffer output13210 from net12999 to spare_front_1_sdfhx1_1_scan_q
   eco: lane 2 takes spare_front_2_sdfhx1_0 and spare_front_2_or2x2_0, port buffer output13211 from net13000 to spare_front_2_sdfhx1_0_scan_q
   eco: lane 3 takes spare_front_3_sdfhx1_0 and spare_front_3_or2x2_0, port buffer output13212 from net13001 to spare_front_3_sdfhx1_0_scan_q
   eco: 28 nets routed again
   eco: 0 violations after detailed routing
   eco: cells taken 8 (...), moved or resized 0, added or removed 0

A comparison of the NETS sections of the two final DEFs found wiring changed
on exactly the 24 existing nets in ``reports/eco_ready_nets.txt`` and on the
four new nets ``eco_ready_next_*``, and on no other net of the 83,438. The
router moved no neighbour. Sign-off's frozen check passed 7 of 7 items (run
B4) and counted 0 cells added, moved, resized or removed and 28 nets rerouted
(run S13), and ``make check-ready`` finds every ``smp_ready`` bit driven by a spare
flop's QN through its port buffer alone. On the base netlist it fails, since
there the buffers are driven by the old gates.

The first patch let the lane accept samples by the new register as well.
Sign-off's equiv check then failed, because the ECO leaves the lane's accept
logic on the two old registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 714 s
         fail registers: 776 of 26709 registers' next states differ from the synthesised netlist:
         u_core.g_lane[0].u_lane.u_front.input_stage.active, ...

The two netlists are the same machine, since the register always equals the
NOR, but the check compares next states register by register and cannot use
that invariant. The patch now leaves the lane's accept on the two registers
and gives the port alone the new register, which is what the layout does. The
equiv check then passed 6 of 6 items, and the rtl check 7 of 7, with 6,644 of
79,429 compare points on random cycles (run B5).

The equivalence checker's own proof of the ECO's final netlist against the
resynthesized patched RTL had not ended after six minutes, since the two come
from different synthesis runs. A proof against the base's final netlist with
``smp_ready`` taken off both sides stopped on the taken spare flops, which
differ in their D inputs though nothing observes them (``INCONCLUSIVE ...
spare_front_0_sdfhx1_0@1 differs under a pairing that names do not give``).
Two later attempts with an hour's budget and four threads, on run E4-1's
final netlist as the golden and the resynthesized patched netlist as the
candidate, ended ``INCONCLUSIVE`` as well: the first (run Q1) after its search
share of 797 s, the second (run Q2, with ``rst_n`` and ``hresetn`` named as
resets and held for 8 cycles) after 555 s. They left 421 and 429 registers
without a partner; the first names printed were the layout's register copies
(``*_clone1``) in Q1 and the taken spare flops (``spare_front_*_sdfhx1_*``,
names the patched RTL does not have) in Q2. The job files were written by hand from the
ECO's own ``lec-synth`` job, with the inputs, the budget and the reset changed
and the RTL hints left out, and are not part of the make rules.
The ECO's final netlist therefore rests on sign-off's equiv check, a full proof
against the resynthesized netlist, which the checker proves equal to the
patched RTL (``make lec-final DESIGN=eukelade4_eco``).

Setup and hold into ``smp_ready`` before and after, from ``make ready-slack``
on the final layouts with the functional constraints and each corner's
extracted parasitics (worst of the four lanes, ps):

=========  ==============  ==============  ==============  ==============
corner     setup before    setup after     hold before     hold after
=========  ==============  ==============  ==============  ==============
SS         +339.2          +428.7          +125.8          +126.3
FF         +470.5          +513.7          +64.2           +60.5
=========  ==============  ==============  ==============  ==============

The path to the port now starts at a register beside the lane front instead of
the old gate, so setup gains 44 to 89 ps. Hold at the port changes little,
since the flop's clock-to-output replaces the gate's. The new register's own
data input, one OR2 behind the stall and leaf next states, has +335.1 ps of
setup at SS and +37.3 ps of hold at FF in the flow's timing
(``reports/eco_ready_flops.rpt``), so the ECO needed no hold cell.

Runs
----

=====  ======================================================================  ===============================================
run    what                                                                    result
=====  ======================================================================  ===============================================
F4-4   base layout with spares                                                 0 overflow, 0 DRC, flow setup +0.4 ps
B1     sign-off on F4-4: structure to clocks                                   6 of 6 groups pass, setup +15.2 ps, hold +5.6 ps
B2     gate-level testbench on F4-4                                            24 of 24 items pass
B3     gate-level testbench on L4-3                                            24 of 24 items pass
E4-1   the ECO stage on F4-4                                                   8 cells taken, 28 nets routed, 0 DRC
B4     sign-off on E4-1: frozen and, on the first patch, equiv                 frozen 7 of 7; equiv failed, 776 registers
P1     lock, design and bench on the patched RTL                               16 of 16 items pass
P4     synthesis and proof of the patched RTL                                  70,059 cells, equivalent
B5     sign-off on E4-1 with the patch as committed: equiv, rtl                6 of 6 and 7 of 7 items pass
B6     sign-off faults of the ECO configuration                                8 of 8 pass (2 release-only not planted)
=====  ======================================================================  ===============================================
