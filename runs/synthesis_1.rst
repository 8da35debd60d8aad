First synthesis of the complete RTL
===================================

The complete RTL was synthesized at SS with the functional constraints and the
850 MHz clock, LVT as the base library and SLVT allowed on any logic cell. Every
flip-flop came out as DFFHQNx1 or DFFHQNx2, apart from the two DFFASRHQNx1 of the
reset synchronizer, and the 457 clock gates are the ICGx1 cells that the RTL places.

========================= ========= ========= =========
Figure                    LANES 3   LANES 4   LANES 5
========================= ========= ========= =========
Cells (SRAMs aside)       51,383    68,172    86,225
Flip-flops                19,553    25,832    32,115
SRAMs                     6         8         10
Area with SRAMs (um2)     11,392.8  15,106.6  18,968.8
SLVT share of cells       0.9%      1.1%      1.3%
clk slack, ideal (ps)     -66.1     -66.6     -79.5
clk slack, estimate (ps)  +11       +3        +2
========================= ========= ========= =========

Three lanes come nearest the planned 50,000 cells. Four lanes need 68,172 cells,
36% above the plan's 47,000, and the flip-flop count (25,832) is also well above
the plan's 19,000. The outline derived in the plan from 19,000 flip-flops is
therefore too small for four lanes, and the first floorplan must be sized from
these counts with every flip-flop taken as SDFHx1.

The worst paths at the ideal clock all lie in the look-ahead, from the component
register (``stage3_comp``) through the weight selection into the products of stage
4 (``stage4_product_west``, ``stage4_product_north_west``), and from those products
into the look-ahead FIFO entries. None of the 200 worst endpoints is in the loop.
The hclk paths have 1,013 ps of slack.

::

  Endpoint g_lane[1].u_lane.u_front.lookahead.stage4_product_west[23]$_DFF_P_/D, slack -66.5602
  Endpoint g_lane[2].u_lane.u_front.lookahead.g_fifo[0].entry[25]$_DFF_P_/D, slack -52.3271

Equivalence
-----------

The first proof of the synthesized netlist against the RTL ended without an
answer. With every x of the reference treated as a value that the netlist must
match, the checker found no relation between the registers after 6.5 minutes, and
with the resets named it ran out of its 1,800 s budget. The reference holds x
where the RTL reads past the end of an array (``merge.sv`` line 37,
``lane_lookahead.sv`` lines 300, 493, 516 and 519). With those x accepted as any
value, the same netlist was proved equal in about one minute. The lane front alone
showed the same behaviour (no answer after 175 s, proved in 8 s).

=================================== ===================== ==========
Job                                 Verdict               Time
=================================== ===================== ==========
x must match                        no answer, exit 2     6.5 min
x must match, resets named          budget spent, exit 2  26 min
x accepted as any value             equivalent, exit 0    1 min
=================================== ===================== ==========

The equivalence rule now reads the reference findings and accepts x only when the
reference has any. Fixing the five reads in the RTL would let the stricter job run.

Three lanes were then made the default. The run with that default (synth-2)
gave 51,314 cells, 19,556 flip-flops, 345 clock gates and six SRAMs, 11,391.5 um2
with the SRAMs, 0.9% SLVT, -64.1 ps at the ideal clock and 4 ps of slack by the
estimate, and +986 ps on hclk.

Not checked
-----------

Hold was not timed, and no slack here includes placement or a clock tree.
