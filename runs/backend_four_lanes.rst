Back-end runs after placement, four lanes
=========================================

The back end takes the placed database ``6_2_place.odb`` through the clock trees (``7_cts``), routing
(``8_route``), the scripted ECO (``9_eco``) and the final checks (``final/``), then streams the GDS and
writes the hand-off views (``views/``). Every stage reads the slow and fast libraries as two corners,
except the view sessions, which load one corner each. Every run used 4 threads. A whole run from the
placed database to the views takes about 5 minutes; detailed routing itself takes about 20 s.

.. csv-table::
   :delim: |
   :header-rows: 1

   run | placed input (md5) | scripts | stage reached | setup WNS clk (ps) | TNS | hold WNS (ps) | GR overflow | DRC | cells, no fill | cell area (um2) | tree skew clk (ps) | databases
   D1 | dev netlist | hold margin 10 ps at the tree | 7_cts | +251.1 (placed) | 0 | +5.5 | - | - | 87,673 | 14,667 | 20.2 | overwritten
   D2 | dev netlist | hold margin 0 at the tree, 5 on global routes | views | +317.4 | 0 | +3.3 | 0 | 0 | 86,961 | 14,591 | 20.2 | build/backend_dev/
   R1 | 062ece3d | as D2 | views, sign-off timing | +150.2 (sign-off +158.3) | 0 | +3.1 (sign-off +3.0) | 0 | 0 | 88,232 | 15,759 | 27.6 | replaced by R3 in build/pnr/
   R2 | 062ece3d | port buffers, hold margins 8 and 6 | views | +151.5 | 0 | +6.1 | 0 | 0 | 93,285 | 16,134 | 27.6 | build/backend/
   R3 | 1d28bd30 | as R2 | views, sign-off timing | +76.9 (sign-off +83.5) | 0 | +6.2 (sign-off +5.9) | 1 edge | 0 | 93,970 | 16,254 | 23.4 | build/pnr/
   R4 | 552f9659 | as R2, M3 reserve 0.30, overflow stops the stage | views, project checks | +101.2 | 0 | +6.1 | 0 | 0 | 93,317 | 16,174 | 23.9 | build/backend/r4/
   R5 | 552f9659 | committed scripts: the tool's own options in tools/backend.mk, plain extraction | views, project checks | +77.3 | 0 | +6.1 | 0 | 0 | 93,421 | 16,218 | 21.1 | build/backend/r5/


Timing in the table is the flow's own, both corners in one session, on the router's extraction
(``9_eco.rpt``), unless marked as sign-off. Sign-off figures come from ``signoff run --only
slack,clocks,electrical,parasitics`` (R1) and ``--only slack,electrical`` (R3) on build/pnr/final. Cell
area is that of the cells without fill and taps after repair on global routes. Each placed input is
the ``6_2_place.odb`` of that time, copied before the run. The placement was run again later (md5 4dcc9665),
so R3 is older than that placement.

D1 and D2: hold buffers at the tree
-----------------------------------

The first tree run repaired hold with a 10 ps margin and stopped at the repair's buffer cap:

::

    [INFO RSZ-0046] Found 13049 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14613 buffers

With no margin only 3,860 endpoints missed hold, 3,438 of them scan inputs (SI) by 3.4 ps on average,
the rest the SRAM data and address pins (about -45 ps against the macro's 50 ps hold time) and the
sample inputs (-64 ps). The SI misses come from the 5% early and late derates on about 270 ps of clock
latency, which the common-path credit does not cover where chain neighbours hang on different leaf
buffers. The margin was set to 0 at the tree and kept for global routes, where the wires are known.

R1: first run on the real netlist
---------------------------------

Global routing ended with no overflow, at 21% use of M2, 28% of M3, 32% of M4, 17% of M5, 23% of M6
and 1.3% of M7, whose reserved tracks and straps leave little room. Detailed routing went from 8,108
violations in the first pass to 0 in the sixth. The ECO stage found one end within its 3 ps margin
(``fill[6]$_DFF_P_/SI hold 1.6``), added one buffer and rerouted two nets.

Sign-off passed every slack and clock item: setup +158.3 ps at SS, hold +9.1 ps at SS and +3.0 ps at
FF, clock skew 28.6 ps, port skew 11.9 ps, clock slew 30 ps. It failed one electrical item:

::

    fail port_buffers: 61 ports meet logic with no buffer or pad between: cmp_ready, haddr[10], ...

No placement stage buffers the ports. The tree stage now starts with ``buffer_ports -inputs -outputs``
(106 input and 223 output buffers on R4), and the repairs are kept off these buffers.

Hold at FF was 3.0 ps. Flat timing at the top reads hold inside a block 4 to 6 ps worse, so the ECO
margin went to 6 ps, and the margin on global routes to 8 ps, since routing and extraction took about
3 ps of hold slack between the two.

R2 and R3: port buffers and hold margins
----------------------------------------

R2 on R1's placement added 7,289 hold buffers on global routes (2,537 in R1) for the larger margin,
and ended at +6.1 ps. Sign-off of R3, on the next placement, passed every slack and electrical
item, port buffers included:

.. csv-table::
   :delim: |
   :header-rows: 1

   figure | R1 | R3
   setup, func SS (ps) | +158.3 | +83.5
   hold, func SS (ps) | +9.1 | +17.5
   hold, func TT (ps) | +5.3 | +10.6
   hold, func FF (ps) | +3.0 | +5.9
   electrical/port_buffers | fail, 61 ports | pass


The lower setup slack of R3 follows its placement (the placed WNS fell from +158 to +137 ps).

R3's global route kept one M2 gcell edge one track over its adjusted capacity:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The router passes such an edge without an error. The stage now counts the congestion report and stops
before detailed routing on any entry. Trials on R3's tree database, judged at global route:

.. csv-table::
   :delim: |
   :header-rows: 1

   M2, M3 reserve | congested gcells | first-route overflow (tracks) | tightest gcell
   0.45, 0.35 (R3) | 1 | 2,530 | 87%
   0.40, 0.35 | 1 | 2,160 | 87%
   0.45, 0.30 | 0 | 2,335 | 86%
   0.25, 0.25 (platform) | 0 | 1,293 | 88%


0.45 and 0.30 was kept, so M2 keeps its reserve for pin access. The congestion picture
(``congestion_r4.png``) was drawn from OpenROAD's own global route of R4's tree DEF with the same
reserves, which also ended with no overflow. It shows the SRAMs fully blocked and the busiest gcells
along the lanes' east-west runs. OpenROAD warned that its heat map was filled only while drawing
(GUI-0066), so the picture serves as a rough view, and the decisions above rest on the router's own
report.

R4: current scripts
-------------------

R4 ran the committed scripts from the placement of that time with no manual step. Global routing ended
clean, detailed routing reached 0 violations in the sixth pass, and the ECO stage buffered one end
(``code_index[4]$_DFF_P_/SI hold 3.7``). The final checks found no placement fault, no open, no wiring
fault, no antenna violation and no DRC marker. ``check_routed.py`` passed on the final DEF, GDS and
abstract LEF. The clock report passed at every corner:

.. csv-table::
   :delim: |
   :header-rows: 1

   corner | clk sinks | mean arrival (ps) | spread (ps) | port registers | farthest from mean (ps) | window (ps) | hclk farthest (ps)
   SS | 25,876 | 271.5 | 55.5 | 247 | 17.9 | 58.8 | 2.6
   TT | 25,876 | 203.3 | 40.1 | 247 | 13.8 | 58.8 | 2.9
   FF | 25,876 | 164.9 | 31.7 | 247 | 11.7 | 58.8 | 3.4


The scan_en net reaches every scan flop through a tree of 12 levels with at most 24 loads a net. The
SRAM clock pins, hung on their own buffers beside the nearest leaf buffer, are clocked between -11
and +37 ps from the registers' mean (R1, SS).

R5: tool options moved to the make include
------------------------------------------

The flow scripts keep to OpenROAD's commands and options, so R5 repeated R4 with what is the place-and-route tool's own
taken out of them: the tree's skew bound (``-max_skew 40``) and the ECO's repair options now come from
tools/backend.mk, the port buffers are kept by ``set_dont_touch``, the stages extract with
``extract_parasitics -ext_model_file`` and read the SPEF back, and ``check_wiring`` and the router's time
limit are gone. The first R5 ECO, run with plain ``repair_timing -hold``, padded far more than the
failing ends:

::

    eco: 26 endpoints within the margins
    [INFO RSZ-0032] Inserted 1551 hold buffers.
    eco: 3291 nets routed again

With the tool's own hold options given from tools/backend.mk the same 26 ends took
26 buffers and 52 rerouted nets, and hold ended at +6.1 ps. R5's setup slack (+77.3 ps, against
+101.2 ps in R4) comes from a different tree: the worst path is the look-ahead multiply of lane 0,
launched 48 ps later than it is captured. Detailed routing needed six passes (8,844 violations in the
first), the final checks were clean, ``check_routed.py`` passed and the clock report passed at every
corner (port registers within 14.4 ps of the mean at SS, window 58.8 ps). The SS, TT and FF Liberty
views give 432, 314 and 249 ps from clk to rec_data[0] at the smallest load.

Abstract LEF
------------

The abstract with the default bloat merged M7 shapes across the reserved tracks, and the project
check caught it on its first run:

::

    check_routed: 2224 pin or obstruction shapes on reserved M7 tracks in the abstract

An abstract of every shape (``-bloat_factor 0``) was 126 MB. The views stage now blocks every used layer
over the die and cuts the M7 obstruction into columns that leave each reserved track and its spacing
(0.032 um on each side) open. The check also confirms that the columns cover every M7 shape of the
layout.

Checks seen to fail
-------------------

``check_routed.py`` on a copy of the dev DEF with an M8 segment on a signal net and an M7 segment on the
reserved track at x = 9.616 um, and a copy of the GDS with a box on 70/0 on that track and one on 80/0
between the straps (exit status 1):

::

    check_routed: FAIL signals on M8 or M9: bm_10196
    check_routed: FAIL DEF shapes on reserved M7 tracks: (9.600 19.984) (9.632 30.016)
    check_routed: FAIL GDS shapes on reserved M7 tracks: (9.600 20.000) (9.632 30.000)
    check_routed: FAIL GDS M8 shapes outside the supply straps: (20.000 13.000) (30.000 13.040)
    check_routed: FAIL M7 shapes outside the abstract: (9.600 19.984) (9.632 30.016)

``gds_merge.py`` with a technology LEF whose vias were removed streamed a GDS without the router's vias,
as a misplaced LEF path would, and failed (exit status 1):

::

    gds_merge: 6 via kinds have no layout in the stream: VIA12, VIA23, VIA34, VIA45, VIA56

The route stage stopped on R3's congested gcell, as above. The inputs of these runs are in
build/backend_dev/bad/ and build/backend/gr_trial/.

Not run or not checked
----------------------

- The DRC and LVS decks of sign-off were not run on any GDS, nor its power and IR checks.
- Sign-off timing was not run on R4 or R5, whose files are outside build/pnr/.
- The three SPEF files come from the kit's one set of extraction rules, so they carry the same
  parasitics. The Liberty views differ by corner.
- SRAM timing rests on the macro's typical-only Liberty view and is an estimate.
- The SRAM has no layout in the kit and stays an empty cell named fakeram7_256x32 in the GDS.
- The ECO stage takes its failing ends from its own extraction. It reads no list from sign-off.
