Outline at 53%
==============

Runs L3-1 to L3-4 sized the core for the cells, the SRAMs and an allowance of
about 6,150 hold buffers (five on every SRAM input and one for every four
flops). The allowance is placed only after the clock tree, so global placement
started at 51.00% in L3-4 and the die was 27,100.6 um2, 3.8% larger than 53%
of the cells gives. The floorplan check accepted anything from 50% to 55%.

Change
------

The floorplan rule drops the allowance. It counts every flop as its scan flop,
adds the SRAMs and the taps at the density that tapcell gave L3-4 (3,430 taps
on 488 rows of 194.832 um), and picks, of the cores with rows in steps of
eight and a width on the 0.432 um SRAM grid whose die lies within 0.01 of 3:2,
the one nearest 53%. The netlist of the RTL freeze (db8016c) gives:

::

  floorplan: cells 10886.1 um2 (19628 flops as scan flops), SRAMs 2106.7 um2, taps about 96.3 um2
  floorplan: derived core 193.968 x 127.440 um at 52.95%, frozen core kept
  floorplan: core 193.968 x 127.440 um, die 198.288 x 131.760 um, planned utilization 52.95%

The new die is frozen in ``flow/settings.tcl`` and in the floorplan check, and
the check's utilization band is 52.5% to 53.5%. On the L3-4 floorplan the
check now fails:

::

  FAIL frozen: die 199.152 x 136.080 um, frozen 198.288 x 131.760 um
  FAIL utilization: 51.00% at the start of global placement, band 52.5 to 53.5%

Run L4-1
--------

The whole layout flow ran on the new outline from the same netlist, with eight
threads. The L3-4 column comes from a rebuild of L3-4 at f0eecc1 in the same
session, whose stage reports equal the recorded ones. The SRAM rows, their channels, the pin ranges and the reserved M7
tracks fit unchanged. The floorplan check passed every item:

::

  PASS outline: die 198.288 x 131.760 um, aspect 1.505
  PASS frozen: die 198.288 x 131.760 um, frozen 198.288 x 131.760 um
  PASS utilization: 52.96% at the start of global placement, band 52.5 to 53.5%
  PASS sram lane 0: lane 0: 2 SRAMs, MY R0, channel 14.10 um, north row, east edge 64.09 um (west third to 66.82 um)
  PASS reserved tracks: 0 shapes on reserved M7 tracks

The placement density picture (``reports/placed.png``) shows no hot spot
beyond single bins beside the SRAM halos. Global routing ended with no
overflow after three passes, and its tightest area reached 84% of what
detailed routing can fill (89% in L3-4). Detailed routing and the ECO stage
left no DRC marker and no antenna violation.

======================================== ============ ============
Stage report (flow's own timing, SS/FF)  L3-4         L4-1
======================================== ============ ============
die (um)                                 199.152 x    198.288 x
                                         136.080      131.760
utilization at global placement          51.00%       52.96%
setup WNS, detailed placement            +29.5 ps     +6.8 ps
cells after the clock tree and repair    69,642       66,947
cell area after the tree (um2)           12,341.8     12,158.8
utilization after the tree               56.28%       57.71%
global route total demand                22.0%        22.3%
global route wire length                 559,527 um   546,629 um
setup WNS, routed                        +5.0 ps      +6.7 ps
hold WNS, after the ECO stage            +6.1 ps      +6.1 ps
router DRC markers                       0            0
======================================== ============ ============

The flow's own setup slack includes the 450 ps bound on the loop's stage paths,
so it reads far below sign-off's. Sign-off was not run on L4-1.

Sign-off on L4-1, and the M8 straps (run L4-2)
----------------------------------------------

``signoff run`` with every layout, timing and logic check but the RTL ones
(``--only``, ``-D pnr`` on a copy of L4-1's final folder) passed all of them,
with setup +27.2 ps at SS and hold +5.3 ps at FF. The static IR drop on VDD,
however, rose from 1.29% in S4 to 2.98%, close to the 3% limit:

::

  drop/VDD: 2.9771 % (at most 3), 20.8 mV at g_lane[1].u_lane.u_front.g_memory[0].row_store.macro (6.34, 108.768)
  drop/VSS: 2.2351 % (at most 3), 15.6 mV at g_lane_1__u_lane_u_front_g_memory_1__row_store_macro_clock9503 (22.275, 109.08)

The M8 rule kept one M6 pitch clear at the top and bottom of the core. At the
127.44 um core that left 11 straps, five of them VDD, and the top 21 um of the
core, where the north SRAM row stands, had no VDD strap (the last at y =
108.28 um). The rule now keeps an even number of straps, centred, with the
outermost ones inside the outermost M6 straps so that every M7 strap still ends
on an M6 connection. L4-2 has 12 straps from 3.52 to 123.92 um of the core
height, and sign-off's ir check alone gave:

====================== ============ ============ ============
Static drop            S4 (L3-4)    L4-1         L4-2
====================== ============ ============ ============
VDD                    1.29%        2.98%        2.16%
VSS                    not kept     2.24%        2.25%
====================== ============ ============ ============

The remaining rise over L3-4 was not traced. The worst points of L4-2 lie in
the channel between the two SRAMs of lane 1, which holds more cells at 53%.
