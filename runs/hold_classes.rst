Hold buffers by class, layouts L3-4 and L4-1 and runs H1 to H4
===============================================================

Hold repair after the clock tree inserted 11,809 buffers into layout L3-4 and
10,894 into L4-1. Nineteen in twenty sat on the scan paths from one flop's QN to
the next flop's SI. The chains were stitched by location before the tree was
built, so most chain neighbours hung on different leaves of the tree, and the
skew between two leaves is larger than the few picoseconds that a direct QN to
SI path can absorb. The chains are now stitched again along the clock tree
between the tree and the repair, and the SRAMs' clock buffers are hung by the
hold slack at their inputs. Run H3, from the placement of L4-1, needs 1,028 hold
buffers, and sign-off's slack check passes on it.

Census
------

``scripts/hold_census.tcl`` reads a layout DEF with the LEFs and counts the
buffers of hold repair, which are named ``hold<N>``. Port buffers, clock buffers,
the SRAM clock buffers, the scan output buffers and the buffers of setup and
design repair have other names. Each hold buffer is followed forward, through
further buffers and through logic, to the pins it serves, and is counted once in
the first of these classes that it serves:

=========== ================================================================
Class       Pins served
=========== ================================================================
port        a top-level output, or a path whose every start point is an input port
sram        an input of a ``fakeram7_256x32``
scan        the SI pin of a scan flop
functional  any other input of a register or clock gate (D, SE, ENA)
other       anything else
=========== ================================================================

The script fails when it cannot read the layout, finds no hold buffer, finds a
hold buffer that is not a buffer, or finds one that reaches no pin. It was seen
to fail on a missing DEF, on a file that is not a DEF, and on the DEF of L3-4's
register copies (``5_clone.def``), which is written before any hold repair.
Given the fast libraries, the flow's constraints and a SPEF, it also times one
corner, as in the command below for run H3:

::

  HOLD_DEF=build/hold/final/eukelade.def HOLD_LEFS="$(PNR_LEFS)" \
    HOLD_LIBS="$(FAST_LIBS)" HOLD_SDC=constraints/flow.sdc HOLD_SPEF=build/hold/final/eukelade.spef \
    openroad -exit -no_splash -threads 4 scripts/hold_census.tcl

The SS figures below come from the same command with the slow libraries.

=========== ======== ======== ======== ========
Class       L3-4     L4-1     H2       H3
=========== ======== ======== ======== ========
port        162      150      151      148
sram        110      7        10       1
scan        11,146   10,381   177      178
functional  391      356      713      701
other       0        0        0        0
total       11,809   10,894   1,051    1,028
=========== ======== ======== ======== ========

A buffer on a net that feeds both an SI and a D pin counts as scan. Counted by
every class they serve, 501 buffers of L4-1 and 824 of H3 serve functional
pins. The rise was not traced further.

Cause
-----

A chain neighbour pair with no cell between QN and SI has about 31 ps of data
path at FF. A path of L3-4 at the end of global-route repair
(``8_1_global_hold.rpt``) shows the budget:

::

                 165.08  165.08   clock network delay (propagated)
   1.61   15.94   31.21  196.29 v g_lane[2].u_lane.u_back.u_packer.g_unit_buffer[1].buffer[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          15.95    0.12  196.40 v g_lane[2].u_lane.u_back.u_packer.g_unit_buffer[0].buffer[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 192.74  192.74   clock network delay (propagated)
                   8.00  200.74   clock uncertainty
                 -19.10  181.64   clock reconvergence pessimism
                   6.76  188.40   library hold time
                           8.00   slack (MET)

Less the hold time, the 8 ps of uncertainty and the route stage's 8 ps margin,
such a pair takes about 8.5 ps of skew without a buffer. The census measures the
skew that hold sees on every pair, which is the capture clock's late arrival
less the launch clock's early arrival, less the pessimism of the common part of
the tree. Pairs on one leaf buffer or clock gate see almost none, and never had
a hold buffer. Pairs on different leaves mostly see more than the budget.

=========================================== ================ ==============
Chain neighbours, FF                        L4-1             H3
=========================================== ================ ==============
pairs on one leaf buffer or clock gate      4,185            18,557
pairs on different ones                     15,690           1,318
of those, pairs with hold buffers           9,547            173
hold buffers on them                        10,381           178
skew, one leaf: mean, 90%, max (ps)         0.3, 0.6, 2.6    0.3, 0.7, 4.2
skew, different leaves: mean, 90%, max (ps) 10.4, 17.1, 31.9 4.6, 9.5, 22.9
wire between neighbours (um)                44,725           50,836
=========================================== ================ ==============

L3-4 gave the same picture: 4,551 pairs on one leaf with no buffer, 15,324 on
different leaves with 11,146 buffers.

SRAM clocks
-----------

The SRAMs need 50 ps of hold. The clock tree builder leaves them out, and
``flow/cts.tcl`` hung each on a buffer of its own, driven from the net that feeds
the leaf buffer nearest its clock pin. In L3-4 that net was a leaf buffer's
output for the SRAM of lane 2, bank 1, which then ran 36 ps behind the register
that launches its write data (late SRAM clock against early launch, FF):

::

     1   11.97  149.85 ^ clkbuf_leaf_115_clk/Y (BUFx6f_ASAP7_75t_L)
     1   30.38  180.23 ^ g_lane_2__u_lane_u_front_g_memory_1__row_store_macro_clock9238/Y (BUFx4_ASAP7_75t_L)
          7.10  187.33 ^ g_lane[2].u_lane.u_front.g_memory[1].row_store.macro/clk (fakeram7_256x32)
         50.00  233.56   library hold time

against a launch flop clocked at 151.07 ps. Three hold buffers stood in write
data bit 0 of that lane, whose last gate drives both banks. The census counts
110 hold buffers that serve SRAM pins in L3-4, and every buffer straight in
front of an SRAM pin belongs to lane 2. Lanes 0 and 1 were clocked 5 to 12 ps
before the mean of their feeding registers and had none there. In L4-1 the
nearest leaf happened to clock every SRAM 7 to 18 ps before that mean, and only
7 buffers served SRAM pins.

The buffer now stands by the SRAM's clock pin. It starts on the net that feeds
the nearest leaf and climbs the tree a level at a time while an SRAM input has
less than 8 ps of hold slack, as long as the inputs keep positive setup slack
(estimated parasitics, both corners). In H3 the SRAMs of lane 1 climbed one
level, from 125.6 and 130.3 ps to 115.0 and 114.5 ps, against 132.4 ps for the
earliest register that feeds them, and the SRAM class fell from 10 buffers (H2)
to 1. The inputs keep 105 to 187 ps of setup slack before repair
(``logs/7_cts.log``).

Restitch
--------

``restitch_by_tree`` in ``flow/chains.tcl`` runs in ``flow/cts.tcl`` right after
the tree is built. It takes the chains apart, walks each clock's tree depth
first from its port and lists the scan flops in the order met. At each net the
flops it drives come first, each the nearest to the one before, then its
branches (buffers and clock gates), the nearest by their flops' centre first.
Within each run of flops on one driver, stretches are reversed while that
shortens the chain. The list is cut into the clock's chains (15 for clk, 1 for
hclk) with lengths within one flop, the rule that no chain ends on a
synchronizer's first stage is applied as before, and the chains are joined from
the scan_in port buffers to the scan_out buffers. Buffers left on the old scan
paths are removed (12 in H3), and the chains are listed again from the netlist
in ``chains_final.txt``. The placed chains stay in ``chains.txt`` for the
placement's own check.

The stitch of the placement stage is unchanged. On L4-1's global placement, the
stitch and register-copy stages gave the same chain list, DEF and netlist with
the old and the new ``flow/chains.tcl``.

Runs
----

All runs start from a copy of L4-1's placement (``6_2_place.odb``) and, but for
H4, ran through ``make PNR_DIR=... PNR_THREADS=4 -o .../6_2_place.odb
.../final/eukelade.odb``. L4-1 itself was built at 8 threads.

====== ================================================================
Run    Change
====== ================================================================
H1     none; its final DEF is identical to L4-1's
H2     chains stitched along the tree; SRAM clocks as before
H3     H2, and the SRAM clocks hung by hold slack
H4     H3 with sibling branches walked by clock arrival, latest first
====== ================================================================

======================================= ================== ============= =============
Figure                                  L4-1, H1           H2            H3
======================================= ================== ============= =============
hold buffers, tree / route / ECO stage  4,856 / 6,007 / 31 293 / 758 / 0 262 / 765 / 1
cells at global routing                 72,956             62,957        62,940
cell area at global routing (um2)       12,620.0           11,854.7      11,857.6
utilization at global routing           59.58%             56.48%        56.49%
global route wire (um)                  546,671            552,191       559,029
detailed route wire (um)                406,445            409,182       413,743
setup WNS clk, flow's final report (ps) 5.5                11.7          13.3
hold WNS, flow's final report (ps)      6.1                7.8           8.4
setup WNS, SS, one corner (ps)          7.6                11.7          13.4
hold WNS, SS, one corner (ps)           16.0               16.7          21.9
setup WNS, FF, one corner (ps)          93.4               95.0          94.1
hold WNS, FF, one corner (ps)           -0.8               1.2           7.5
======================================= ================== ============= =============

The committed scripts, which write the final chain list under its new name,
gave H3's DEF, netlist and chain list again, byte for byte.

The flow's reports time both corners in one session and read the SPEF once.
The one-corner figures are the census's, each corner in a session of its own,
with the flow's constraints. Routing ended with no overflow and no violation in
H2 and H3.

H4 saved nothing (256, 774 and 2 buffers) and added 17 mm of wire between chain
neighbours (67,741 um), so it was not kept. It ran the stages with the same
commands as make, from a copy of the scripts.

Four worst hold endpoints of H3, census, flow's constraints:

====== ========== ============================================================================ ========================================================================
Corner Slack (ps) Endpoint                                                                     Start point
====== ========== ============================================================================ ========================================================================
FF     7.5        ``g_lane[1].u_lane.u_front.loop.stage1_row[4][0]$_DFF_P_/SI``                ``scan_in[2]``
FF     7.6        ``g_lane[0].u_lane.u_back.u_fifo.g_entry[15].beat[15]$_DFF_P_/SI``           ``scan_in[11]``
FF     8.4        ``g_lane[0].u_lane.u_front.lookahead.g_window[3].word[28]$_DFF_P_/SI``       ``g_lane[0].u_lane.u_front.lookahead.captured[29]$_DFF_P_``
FF     8.5        ``g_lane[1].u_lane.u_back.u_packer.g_unit_buffer[2].buffer[109]$_DFF_P_/SI`` ``g_lane[1].u_lane.u_back.u_packer.g_unit_buffer[2].buffer[81]$_DFF_P_``
SS     21.9       ``g_lane[0].u_lane.u_back.u_packer.g_unit_buffer[3].buffer[97]$_DFF_P_/SI``  ``scan_in[5]``
SS     25.8       ``u_regfile.stage_weight[5][12]$_SDFFE_PP0P_/D``                             ``hwdata[12]``
SS     26.2       ``u_regfile.stage_weight[2][12]$_SDFFE_PP0P_/D``                             ``hwdata[12]``
SS     26.3       ``u_regfile.stage_weight[8][12]$_SDFFE_PP0P_/D``                             ``hwdata[12]``
====== ========== ============================================================================ ========================================================================

Checks on H3
------------

``make check-scan-shift CHECK_DIR=build/hold/checks PNR_DIR=build/hold
CHECK_NETLIST=build/hold/final/eukelade.v CHECK_DEF=build/hold/final/eukelade.def
CHECK_CHAINS=build/hold/chains_final.txt``:

::

  scan_shift: 16 chains (15 clk, 1 hclk), 19891 flops, 347 to 1303 a chain, 162 cell models, 1503 shift cycles
  scan_shift PASS: 16 of 16 chains shift, 19891 flops, 4173 bits checked at scan_out, netlist build/hold/final/eukelade.v

The clk chains hold 1,302 and 1,303 flops, as in L4-1. The equivalence proof
``make lec-final`` (in ``build/hold/lec``, with L4-1's stitched database) found
the final netlist of H3 equivalent to the stitched one.

``signoff run signoff/eukelade.toml -D pnr=build/hold --only slack,electrical,clocks``
passed all three checks on H3, and on L4-1 from a copy of its final DEF:

======================================== ======= =======
Sign-off figure                          L4-1    H3
======================================== ======= =======
setup slack, func, SS (ps)               28.8    32.2
hold slack, func and shift, FF (ps)      4.8     8.3
hold slack, func and shift, SS (ps)      12.8    20.9
clock skew (ps)                          30.0    31.8
======================================== ======= =======

Not checked
-----------

The whole sign-off, the hand-off views and the project's other checks were not
run on H3. The detailed-route wire is 1.8% above L4-1's, which moves the wire
length that the sign-off record compares. A trial of the restitch on L3-4's
placement stopped at global routing with one gcell of M2 at its capacity (near
x 121 um, y 61 um, among the nets of clock gates); the placement of L4-1 routed
without overflow. The port class and the functional class were left as they
are. Of the 148 port buffers of H3, 110 stand behind the sample data inputs and
25 behind scan_in, whose minimum input delay is 0 at the mean clock arrival.
