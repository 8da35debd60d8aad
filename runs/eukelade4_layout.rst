Layout of the four-lane derivative, runs F4-1 to F4-3
=====================================================

The derivative ``eukelade4`` is the RTL of the freeze (db8016c) with
``LANES`` = 4 under the thin top ``rtl/eukelade4.sv``. Its layout uses the
three-lane flow with the derivative's own outline and one placement setting.
Every run used 8 threads for the layout stages and took about 6 minutes from
synthesis to the hand-off views.

Synthesis and outline
---------------------

The constraints named the synchronizers and the holding registers from the
top (``u_cfg_sync...``), and under the ``u_core`` instance nothing matched:

::

  Warning: [SDC-002] constraints/func.sdc:89: get_cells: nothing is named u_cfg_sync.u_request_sync.meta*
  Warning: [SDC-002] constraints/func.sdc:98: set_max_delay: -from names nothing, so the command is dropped

The first synthesis timed the configuration copy as a full path from ``hclk``
and missed by 125.9 ps. The patterns now start with ``*``, which finds the same
cells in the three-lane netlist (its synthesis is byte for byte that of
release 1.0) and the ``u_core.`` cells in the derivative. The derivative then
synthesized to 69,860 cells with 25,923 flip-flops, 15,307.1 um2 with the
eight SRAMs, and -51.9 ps against the 450 ps loop bound (three lanes: -49.3 ps).

The floorplan rule gave the core 223.344 x 146.880 um at 52.98% and the die
227.664 x 151.200 um (34,422.8 um2, within the limits' window of 33,400 to
35,400 um2). Both are frozen with run F4-1 in ``flow/settings.tcl`` and the
floorplan check, which passed on F4-3 at 52.97%.

Congestion at the merge
-----------------------

======  ===================================  ==================  ======================  ================  ================
run     placement                            placer's estimate   congested gcell edges   tightest gcell    wire (um)
======  ===================================  ==================  ======================  ================  ================
F4-1    timing-driven, density 0.62          0.813 (top 1%)      1 (M4, stopped)         96%               773,209
F4-2    and routability-driven, aim 1.0      0.813 (top 1%)      1 (M4, stopped)         96%               773,209
F4-2a   and routability-driven, aim 0.8      1.017, then 0.933   0                       93%               780,091
F4-2b   timing-driven, density 0.60          0.791 (top 1%)      0                       89%               793,687
======  ===================================  ==================  ======================  ================  ================

F4-1 stopped before detailed routing on one M4 edge over its adjusted capacity:

::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  violation type: Horizontal congestion
  comment: capacity:18 usage:18 congestion:1
  bbox = (158.4600, 82.0800) - (159.0300, 82.6500) on Layer -

The edge lies in the middle of the east side, beside the merge, where the four
lanes' beat FIFOs (2,144 cells each), their packers and the merge meet. Among
its 18 nets are three clock nets of the gated clocks there. At three lanes the
tightest gcell of that region was at 84% (run L4-1). Routability-driven
placement at the placer's usual aim (F4-2) changed nothing, since its own
estimate stayed below the aim and it made no room. Aimed at 0.8 of the
capacity (F4-2a) the placer widened the cells in the top 1% of its map and
global routing ended with no congested edge. A lower density everywhere
(F4-2b) also cleared it, with 14,000 um more wire. F4-2a and F4-2b were run to
the ECO stage in copies of the project, and both routed with 0 violations:

======  ==================  ==================  ===================  =============
run     setup after ECO     hold after ECO      hold after the       ECO endpoints
        (flow, SS)          (flow)              global-route repair
======  ==================  ==================  ===================  =============
F4-2a   +6.5 ps             +7.4 ps             +8.0 ps              1
F4-2b   +12.4 ps            +6.4 ps             -1.3 ps              2
======  ==================  ==================  ===================  =============

The flow's setup includes the 450 ps loop bound. The placement aimed at 0.8
was kept, since it makes room only where the routes crowd and leaves the rest
of the design as dense as the three-lane block. It is a setting of the
derivative alone (``place_route_aim`` in ``flow/settings.tcl``), and the
three-lane placement command is unchanged.

Run F4-3
--------

F4-3 ran the flow as committed in 2f9b4a5 and repeats
F4-2a exactly. From its reports:

=================================  =============================================
figure                             F4-3
=================================  =============================================
placed cells (6_2_place)           80,541, 15,108.5 um2
copies of the fan-out stage        344 copies of 201 registers, fanout 24
scan chains                        15 of 1,727 to 1,728 flops on clk, 1 of 359 on hclk
chain neighbours on one clock      24,222 of 26,249 after restitching (5,606 before)
port buffers                       339
cells after the global-route       84,201, 15,684.1 um2, 56.37%
repair
global route                       no congested edge, tightest 93%, 780,091 um
detailed route                     0 violations, 0 antenna violations
ECO                                1 endpoint, 1 cell, 2 nets routed again
flow's timing after ECO            setup +6.5 ps, hold +7.4 ps
=================================  =============================================

The project's checks on F4-3 all passed:

::

  check_floorplan: 24 passed, 0 failed
  PASS utilization: 52.97% at the start of global placement, band 52.5 to 53.5%
  check_routed: PASS
  loop_slack: PASS, worst 733.6 ps, spread 35.3 ps (limit 150 ps)
  reset_sim PASS: 0 unknown control output bits over 405 clk and 188 hclk cycles after reset
  scan_shift PASS: 16 of 16 chains shift, 26265 flops, 4599 bits checked at scan_out
  fanout PASS: at most 24 sinks on any of 26523 register outputs
  slvt_share PASS: 6.96% SLVT cells
  latency PASS: 10 cycles from the accepting edge to rec_valid for every sample of the workload run
  retimed PASS: the 200 registers of [[retimed]] in signoff/eukelade4.toml are those copied
  three proofs EQUIVALENT (synthesized and stitched netlists against the RTL, final against stitched)

The clock report passed at every corner. At SS the 25,916 ``clk`` sinks lie
within 62.2 ps (mean 261.8 ps), the 247 port registers within 14.0 ps of the
mean, and the SRAM clock pins 17 to 47 ps early. ``signoff run --only
slack,electrical`` on F4-3 (21 min at 4 threads) passed 42 of 42 slack and 19
of 19 electrical items, with setup +20.7 ps and hold +7.3 ps.

Broadcast nets at placement
---------------------------

``make pnr-broadcast-nets DESIGN=eukelade4`` (``scripts/broadcast_nets.tcl``)
reads the stitched placement before the copies (``4_2_stitch``) and the
placement after them (``5_clone``) of F4-3. It counts each register's sinks
through buffers and inverters, splits them by lane (a cell that synthesis named
takes the lane of the named cells it drives), and gives the box around them:

=====================  ========  ===============  =======================  ==========  ===============
net                    drivers   sinks each       lanes                    box (hp)    copies
=====================  ========  ===============  =======================  ==========  ===============
configuration bit      146       5 (4 in lanes)   one gate in each lane    22 to 38    0
                                                  (142 bits)
``g_slice[5]`` bits    4 of 146  12               3, 3, 3, 2               120 to 126  0
11 to 14
lane reset leaf        4         221 to 226       its own lane             102 to 193  9 each
other lane leaves      12        16 to 27         its own lane             4 to 72     1 for 26 or 27
shared leaves          8         11 to 25         none (merge, register    10 to 28    1 for 25
                                                  file, synchronizers)
reset branch           1         25               24 leaves                204         4 (two passes)
stall register         4         30 to 33         its own lane             102 to 147  1 each
``scan_en``            port      26,383           6,392 in each lane       369         none (a port)
=====================  ========  ===============  =======================  ==========  ===============

The configuration registers sit in the middle of the core (x 64 to 110 um, y 33
to 64 um), and each bit reaches the gate in front of one active configuration
register in each lane, five sinks with its scan input, so the copy stage
leaves them alone. Each lane's large reset leaf serves its stage registers and
is split into ten drivers of 23 or 24 sinks, most of them serving a box under
50 um. The branch then drives 75 sinks (24 leaves, 46 leaf copies and five
chain inputs) and is copied in two passes into five drivers. Each stall
register stays in its lane with 30 to 33 sinks over 100 to 150 um and is split
into two drivers of 15 to 17. ``scan_en`` is a port and is not copied. Global
placement has already buffered it (2,124 buffers), and the clock tree stage
buffers it as a tree of at most 24 loads a net (14 levels).

Against the three-lane layout of release 1.0 each configuration bit gains one
sink, the mean box of a bit grows from 22.8 to 33.3 um, the reset copies grow
from 39 to 50, and ``scan_en`` reaches 26,383 sinks through 2,124 buffers where
it reached 19,975 through 1,505. Both designs end with a largest register
fanout of 24.

Loop lane
---------

The loop table of the derivative is that of lane 2. ``scripts/sram_nets.py``
on the placed DEF of F4-3 gives each lane's nets on SRAM pins (nets of up to
six pins, from the SRAM pin to the farthest pin of the net):

====  ====  =========  ===========  ============
lane  nets  mean (um)  median (um)  longest (um)
====  ====  =========  ===========  ============
0     110   17.5       18.5         45.6
1     110   18.6       19.9         31.1
2     110   21.5       21.9         38.4
3     110   21.0       21.5         44.1
====  ====  =========  ===========  ============

Lane 2's SRAM pair stands in the west of the south row, in lane 3's band, and
its SRAM nets are the longest. Its routed table on F4-3 is 733.6 to 768.9 ps
(spread 35.3 ps). Lane 1, whose pair stands in lane 0's band, has the loop
farthest from its SRAMs (78.6 um between the centres, against 58.4 um for lane
2), and the table does not cover it.

Hold buffers
------------

``make pnr-hold-census DESIGN=eukelade4`` on the final layout of F4-3:

==========  ==============  ==================
class       F4-3 buffers    L4-3 (three lanes)
==========  ==============  ==================
port        170             148
SRAM        5               1
scan        268             178
functional  953             701
total       1,396           1,028
==========  ==============  ==================

The derivative has a third more registers, and its hold buffers grew by 36%,
in every class. Of the 26,249 chain neighbour pairs, 2,027 hang on different
clock drivers, and 251 of those needed 268 buffers.

Not run or not checked
----------------------

- F4-2a and F4-2b were not taken to the views or to sign-off. F4-2b's hold
  after the global-route repair (-1.3 ps, a scan input from ``scan_in[1]``) was
  not traced further.
- The loop table covers lane 2 only.
- The SRAM timing rests on its typical-only view and is an estimate.
