Loop stage balance
==================

The specification needs every stage of one lane's loop positive in setup slack
at SS and within 150 ps of the others. The first placed run of the three-lane
netlist (placement run P7) met the period with room to spare but failed the spread:

::

  stage  registers   slack_ps  worst endpoint
  2             74      713.3  g_lane[0].u_lane.u_front.loop.stage2_row[0][15]$_DFF_P_
  3             30      130.5  g_lane[0].u_lane.u_front.loop.stage3_prediction[1]$_DFF_P_
  6             32      161.6  g_lane[0].u_lane.u_front.loop.stage6_quotient[10]$_DFF_P_
  loop_slack: FAIL, worst 130.5 ps, spread 582.8 ps (limit 150 ps)

The split of the loop's logic is balanced: synthesized alone against 300 ps, the
eight stages arrive within 42 ps of each other. Against the full 1,176 ps period,
synthesis uses the spare time to save area and builds the carry-propagate adders
of stages 3, 4, 6 and 8 as ripple chains, while the carry-save stages 2, 5 and 7
cannot slow down. The spread therefore comes from the synthesis target and not
from the RTL.

Fix: ``constraints/loop_balance.sdc`` holds every path into a loop stage register
to 450 ps. Synthesis and the layout flow read it; sign-off does not, since it only
tightens the functional constraints. In a trial synthesis of the same RTL the constraint cost 976 cells
(51,320 to 52,296), and the synthesis of run L3-1 has 8.2% SLVT cells against
0.9% before.

=============================== ============ ============ ===================
Run                             worst (ps)   spread (ps)  source
=============================== ============ ============ ===================
synthesis, no loop constraint   203.6        559.6        OpenSTA, ideal clock
synthesis, loop constraint      764.5        44.4         OpenSTA, ideal clock
placed, no loop constraint      130.5        582.8        placement run P7
routed, loop constraint         733.4        32.8         layout run L3-1
routed, loop constraint         728.1        21.4         layout run L3-3
=============================== ============ ============ ===================

The routed table, from ``make pnr-loop-slack-routed`` on the extracted layout of
run L3-1 with the functional constraints:

::

  stage  registers   slack_ps  worst endpoint
  1            236      748.2  g_lane[0].u_lane.u_front.loop.stage1_row[4][12]$_DFF_P_
  2             74      734.7  g_lane[0].u_lane.u_front.loop.stage2_row[0][25]$_DFF_P_
  3             30      739.9  g_lane[0].u_lane.u_front.loop.stage3_prediction[1]$_DFF_P_
  4             49      733.4  g_lane[0].u_lane.u_front.loop.stage4_magnitude[6]$_DFF_P_
  5            129      735.1  g_lane[0].u_lane.u_front.loop.stage5_row[0][12]$_DFF_P_
  6             32      738.7  g_lane[0].u_lane.u_front.loop.stage6_quotient[10]$_DFF_P_
  7             42      744.1  g_lane[0].u_lane.u_front.loop.stage7_row[0][4]$_DFF_P_
  8             27      766.2  g_lane[0].u_lane.u_front.loop.stage8_recon[6]$_DFF_P_
  loop_slack: PASS, worst 733.4 ps, spread 32.8 ps (limit 150 ps)

The layout flow's own slack now reads about 2 ps at the end of routing, because
the loop's 450 ps bound is the tightest constraint it times. The functional
period has far more slack, which sign-off reports.

Not checked: lanes 1 and 2, whose loops are the same RTL but placed elsewhere.
