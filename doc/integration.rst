Eukelade-RFC integration
========================

Eukelade-RFC is a flat hard macro in the ASAP7 PDK, and the chip places it as
a black box from its abstract and timing views. It comes as two macros from
the same RTL: ``eukelade``, the three-lane block of release 1.0, which most of
this document describes, and ``eukelade4``, the four-lane derivative, whose
views, pins, power and clocks are given in Four-lane derivative. Since release
1.2 the released views of ``eukelade4`` are those of its ECO build
``eukelade4_eco``, a change in the metal layers alone (see ECO build and spare
cells). The core logic runs on ``clk`` at 850 MHz and the AHB-Lite register
file on ``hclk`` at 400 MHz, and the two clocks are asynchronous. The block has
344 signal pins on its west, east and south edges and takes its supply on M9
straps. It routes its own signals on M2 to M7 and leaves every third M7 track
free for the reference-fetch bus of the top, which crosses the block from north
to south.

The figures below come from layout run L4-3 unless another run is named. L4-3
has a die of 198.288 x 131.760 um and a core of 193.968 x 127.440 um, with the
core 2.16 um inside the die on every side. The tables that ``make docs``
generates from a run's own outputs (with ``RUN`` and ``COMMIT`` set) say so and
name their run and commit. A figure that only a whole sign-off run gives is
taken from S6, the whole sign-off run on L4-3, and says so. Every check of S6
that gives such a figure passed. S6 did not sign the block off, for two reasons
that do not touch these figures. Its faults check failed because its
configuration did not yet name the final chain list among the files that a
planted fault needs, and its rtl check ran before the copied registers were
listed for it. Release 1.0 lists them, and run S7 (``make signoff`` at
017a93c, on a build of the same design, scripts and layout that a fresh clone
of 58bef74 had made) and run S8 (the release bars on the same build) passed
every check, the rtl check and the faults check included.


Views
-----

=================  ===============================================  ==================
view               file                                             made by
=================  ===============================================  ==================
layout             ``build/pnr/final/eukelade.gds``                 ``make pnr-final``
abstract           ``build/pnr/views/eukelade.lef``                 ``make pnr-views``
timing, SS TT FF   ``build/pnr/views/eukelade_{ss,tt,ff}.lib``      ``make pnr-views``
parasitics         ``build/pnr/views/eukelade_{ss,tt,ff}.spef``     ``make pnr-views``
constraints        ``build/pnr/views/eukelade.sdc``                 ``make pnr-views``
netlist            ``build/pnr/views/eukelade.v``                   ``make pnr-views``
=================  ===============================================  ==================

``make views`` builds all of them from a clean checkout and copies the
abstract and the three timing views into ``views/``, where they are committed
as the released views. The layout, netlist, parasitics and constraints stay in
``build/``.

The timing views are timing models of the block at one corner each (SS at 0.63
V and 100 C, TT and FF), written on the final layout's extracted parasitics.
Each corner is made in a session of its own, because with several corners
loaded the fast view took the slow corner's clock-to-output and hid hold misses
at the top. They are made from the functional constraints without the driving
cell, so that no input driver is counted into the arcs of the model. The kit
has one set of extraction rules, so the three SPEF files carry the same
parasitics and only the cells differ between corners.

The abstract blocks every layer that the block uses over the whole die, M8 and
M9 included. On M7 the blockage is cut into columns that leave each reserved
track and its spacing open. The top can therefore route over the block only on
the reserved M7 tracks. The netlist leaves out the fill and tap cells, and the
constraints are the functional ones as the timer wrote them back on the final
layout.


Pins
----

The sample inputs of each lane lie on the west edge within the lane's band (a
third of the core height, lane 0 to the north), and the ``rec_*`` outputs of
each lane on the east edge within the same band. The ``cmp_*`` stream takes the
middle third of the east edge. The AHB, clock, reset and test pins lie in the
middle 40% of the south edge, and the scan pins on the south edge east of the
SRAMs. West and east pins alternate between M4 and M6, and south pins are on
M5. Pins stand at least four tracks apart.

.. include:: pin_table.rst


Reserved M7 tracks
------------------

M7 runs north-south on a 0.064 um pitch with its first track 0.016 um from the
die's west edge. Every third track is reserved for the reference-fetch bus:

==============================  ==================
figure                          value
==============================  ==================
first reserved track (centre)   x = 0.016 um
pitch                           0.192 um
width                           0.032 um
extent                          full die height
tracks on the L4-3 die          1,033
==============================  ==================

The block has no shape on any reserved track in its DEF, its GDS or its
abstract (routed-layout check on L4-3), and its own M7 power straps stand on
the two free tracks between reserved ones. The offsets hold for the block as
placed (R0, or MX, which keeps x). The die width is not a whole number of M7
pitches, so an instance mirrored about its vertical axis (MY or R180) puts the
reserved tracks at 0.128 + 0.192k um from its west edge and its own M7 tracks
at multiples of 0.064 um. The top must place each instance so that the
reserved tracks fall on its own M7 tracks.


Power
-----

The block has one supply, VDD, and one ground, VSS. Its pins are the M9 straps,
1.6 um wide and running north-south over the core height, VDD and VSS
alternating every 10.8 um. M9 is the highest supply layer of the block, and the
top connects its grid to these straps. Below them the grid has twelve M8
straps (east-west, six on each rail, their centres 5.68 to 124.48 um from the
die's south edge), thin M7 straps on free tracks only, M6 and M5 straps, and M1
and M2 rails in the rows. The SRAMs' M4 supply pins are joined by M5 straps
over each SRAM. The M9 straps of run L4-3 are listed in the pin table above.

=========  ===============  ============  ===========
layer      direction        width (um)    pitch (um)
=========  ===============  ============  ===========
M9         north-south      1.6           21.6
M8         east-west        1.6           21.6
M7         north-south      0.032         4.224
M6         east-west        0.288         5.4
M5         north-south      0.12          5.4
M1, M2     rails            0.018         row
=========  ===============  ============  ===========

The static IR drop must stay within 3% on each rail, with every SRAM counted at
2 mW. Sign-off gives the block's own drop with ideal supplies at its M9 pins:

.. include:: signoff_figures.rst

In sign-off run S6 the drop is 2.13% (14.9 mV) on VDD and 2.40% (16.8 mV) on
VSS. Both worst points lie at the SRAMs of lane 1, on VDD at one SRAM and on
VSS at the clock buffer of the other. The table above names the run it was
generated from. The drop that the top's grid adds on its way to the M9 pins
comes on top of the block's own. The SRAM power is only what its typical-only
Liberty view and the 2 mW for each SRAM state, so the power and the drop are
estimates (see SRAMs).


Clocks
------

=========  ======  ==========  ===========  ==========================
clock      port    ``func``    ``shift``    domain
=========  ======  ==========  ===========  ==========================
``clk``    clk     1.176 ns    10 ns        core, lanes, merge
``hclk``   hclk    2.5 ns      10 ns        AHB-Lite register file
=========  ======  ==========  ===========  ==========================

The clocks are asynchronous in both modes and need no phase relation, but the
``clk`` period must not exceed the ``hclk`` period, so that the guard after an
AHB reset outlasts a transfer from before it. The setup uncertainty is 35 ps and the hold uncertainty 8 ps, with
5% on-chip variation (10% on the SRAM). Each clock has its own tree inside the
block, from its pin to the clock gates and from the gates to the registers.

The port budgets below are measured from the mean clock arrival at the block's
registers, not from the clock pin. The top must therefore balance its own
registers on a port path to the arrival at the block's clock pin plus the mean
latency of the block's tree at each corner. The latencies and skews of run
L4-3, from the project's clock report on the extracted final layout:

.. include:: clock_table.rst

The clock report requires every register on a port path to be clocked within a
window of the mean (5% of the period, at least 30 ps), and the result column
gives its verdict.


Port budgets
------------

The external delay is the part of the period that the top uses, measured from
the mean clock arrival at the block's registers. An input must arrive within it
after the edge, and an output must reach its capturing register within it. The
minimum external delay is 0 on every port. An input may change from the edge
on, and an output of the block may too, so a capturing register at the top
takes its hold time from its own path. The functional meaning of
each port is in *Eukelade-RFC interface*, Ports and Port budgets.

================================================  ==========  ========  ============  =============
ports                                             direction   clock     ``func`` max  ``shift`` max
================================================  ==========  ========  ============  =============
``smp_*``                                         in and out  ``clk``   530 ps        2.0 ns
``rec_*``                                         out         ``clk``   590 ps        2.0 ns
``cmp_*``                                         in and out  ``clk``   470 ps        2.0 ns
AHB-Lite (``h*``)                                 in and out  ``hclk``  1.0 ns        2.0 ns
scan chains 0 to 14, ``scan_en``, ``test_mode``   in and out  ``clk``   235 ps        2.0 ns
scan chain 15                                     in and out  ``hclk``  235 ps        2.0 ns
================================================  ==========  ========  ============  =============

Every input is timed with a BUFx2_ASAP7_75t_L as its driver, and every output
with a load of 5 fF, in both modes. A weaker driver or a larger load at the top
is outside what the block was timed for. Every output comes from registers,
so no input reaches an output through logic alone. In ``eukelade`` and in the
base layout of ``eukelade4``, ``smp_ready`` is the NOR of two registers, the
lane's stall register and its leaf of the core reset. In the released views of
``eukelade4`` it is driven from a register of its own (see ECO build and spare
cells). ``hrdata`` is a multiplexer of registers.

``rst_n`` is asynchronous. It reaches only the two flops of the core reset
synchronizer, and it is bounded to one ``clk`` period (1,176 ps) instead of a
recovery and removal check. ``scan_en`` reaches registers of both clocks, and
the layout flow times it on the assumption that it changes only while both
clocks are stopped, so the tester must change it only then.

Hold margin at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

With a minimum external delay of 0, the hold slack of the port paths is the
margin that the block leaves to the top. Sign-off run S6 gives the following
worst hold slack for each group of ports, in ``func`` mode (``shift`` gives
the same figures), with the worst port in parentheses:

================================================  =============================  =============================
paths                                             FF                             SS
================================================  =============================  =============================
from ``smp_*`` inputs                             +13.3 ps (``smp_data[0]``)     +33.4 ps (``smp_data[24]``)
from ``cmp_ready``                                +16.1 ps                       +39.2 ps
from AHB inputs (``h*``)                          +11.4 ps (``hwdata[12]``)      +26.7 ps (``hwdata[12]``)
from ``scan_in``                                  +9.6 ps (``scan_in[2]``)       +20.9 ps (``scan_in[5]``)
into ``smp_ready``                                +69.1 ps (``smp_ready[1]``)    +133.7 ps (``smp_ready[1]``)
into ``rec_*``                                    +65.4 ps (``rec_data[0]``)     +131.5 ps (``rec_data[9]``)
into ``cmp_*``                                    +37.5 ps (``cmp_data[3]``)     +77.3 ps (``cmp_data[3]``)
into ``hrdata``                                   +43.9 ps (``hrdata[16]``)      +90.3 ps (``hrdata[16]``)
into ``scan_out``                                 +53.2 ps (``scan_out[14]``)    +106.1 ps (``scan_out[7]``)
worst path between registers, for comparison      +8.3 ps                        +27.9 ps
================================================  =============================  =============================

``rst_n`` has no hold check, only its bound of one period. ``scan_en`` and
``test_mode`` are held constant in each mode, and ``hreadyout`` and ``hresp``
are driven by constants, so none of them has a timed hold path.

The scan inputs are timed in ``func`` against the 235 ps budget of the scan
ports, and they have the least margin. The run record *Back-end runs after
placement, four lanes* notes that flat timing at a top reads hold inside a
block 4 to 6 ps worse than the block's own timing. The +9.6 ps at the scan
inputs covers that difference with little to spare, and the top's hold timing
of its paths to them must include it.


Resets and configuration
------------------------

Each clock domain has its own reset, and either can be asserted while the other
domain runs (*Eukelade-RFC interface*, Resets).

* ``rst_n`` resets the core. It is asserted asynchronously and must stay low
  for at least 8 ``clk`` cycles with ``clk`` running. It is released through a
  two-flop synchronizer and a registered tree, and the lanes take samples again
  from the fifth ``clk`` edge after it rises (the sixth when it rises inside the
  first flop's recovery and removal window).
* ``hresetn`` resets the register file. It is sampled at every rising edge of
  ``hclk`` and acts synchronously.

At power-on both resets must be asserted, with both clocks running, and they
can be released in either order. PENDING, ACTIVE and TAGERR are defined only
after the core reset has acted and two ``hclk`` cycles have passed it through
the synchronizers. TAGERR can read 1 after power-on. Firmware clears it, by
writing 1 to its bits, before it relies on it.

Firmware then brings up each instance as follows (*Eukelade-RFC interface*,
Configuration transfer and Configuration numbers).

1. Wait until STATUS shows PENDING = 0. PENDING reads 1 for the first seven
   ``hclk`` cycles after ``hresetn`` rises.
2. Write the nine weights and the three error bounds.
3. Write 1 to APPLY. With PENDING = 0 the staging registers are copied and
   take the core's next free configuration number, which CONFIG
   (STATUS[31:24]) shows. With PENDING = 1 the APPLY is refused and sets
   REFUSED.
4. Read CONFIG and enter the values applied under its number in a table,
   because the trailer of every CTU carries the number of the configuration
   that coded it. The entry stays until CONFIG shows the number again. The
   core gives a number again only when no CTU that carries it is inside the
   block.
5. Wait until PENDING = 0 again. At the rated clocks it reads 0 from the sixth
   or seventh ``hclk`` edge after the edge that ends the APPLY's data phase,
   unless the next free number passes over numbers in use.
6. Send samples. Each lane takes the new configuration at the first sample of
   its next CTU.

A reset of one domain alone has the following effects (*Eukelade-RFC
interface*, Core reset and AHB reset).

=============  ==================================================================================
reset          effect
=============  ==================================================================================
core alone     Drops every sample and beat in flight, so a CTU in progress ends without its
               trailer. Returns every lane to the start of a CTU, and the core's configuration to
               the reset configuration (number 0, lossless), and the next free number to 1.
               Sets TAGERR for every lane whose tag error count was not zero. Leaves the
               register file untouched. An APPLY in progress can be lost or take effect after
               the release.
AHB alone      Returns REFUSED, TAGERR, CONFIG and the staging registers to 0, and holds PENDING
               at 1 for seven ``hclk`` cycles. The core keeps coding with its configuration and
               keeps its next free number, so the next APPLY takes a number that no CTU inside
               the block carries. An APPLY in progress ends with the old or the new
               configuration, never a mix. From the cycle after PENDING first reads 0, CONFIG
               shows the number of the core's next configuration, so firmware that lost a
               CONFIG read to the reset reads it there.
=============  ==================================================================================

Firmware must therefore repeat APPLY after every core reset and wait for
PENDING = 0 before samples are sent. A stream receiver that is not reset with
the core drops each lane's beats after that lane's last trailer when the core is
reset, because nothing at the stream port marks the cut.


Scan
----

Every register is a scan flop on one of 16 chains, except the two flops of the
core reset synchronizer. Chains 0 to 14 hold ``clk`` registers and chain 15 the
``hclk`` registers. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
each ``scan_out`` is driven through a buffer. The layout stitches the chains by
location after placement and lists these placed chains in ``chains.txt``. Once
the clock tree is built, it stitches them again along the tree, so that
neighbours on a chain mostly share a leaf buffer or clock gate, and writes the
final chain list to ``chains_final.txt``. Both files are in the layout folder.
The order of the flops belongs to the layout run and is read from its final
chain list (``build/pnr/chains_final.txt`` for L4-3).

=======  ========  ==============  ====
chains   clock     flops a chain   run
=======  ========  ==============  ====
0 to 14  ``clk``   1,302 to 1,303  L4-3
15       ``hclk``  347             L4-3
=======  ========  ==============  ====

In shift both clocks run at 10 ns (100 MHz) with ``scan_en`` = 1 and
``test_mode`` = 1. ``test_mode`` holds the core reset inactive whatever
``rst_n`` does, and ``scan_en`` opens every clock gate. One load of the longest
chain takes 1,303 cycles, 13.03 us. In ``func`` both pins must be 0. The
tester's budget in shift is 2.0 ns on every port, with the same driver and
load as in ``func``.


SRAMs
-----

Each lane has two 256x32 single-port SRAMs, six in all, placed in the west
third of the block as ``fakeram7_256x32``. The SRAM view of the kit has the
following limits, and every figure that rests on it is an estimate.

* Its timing view is typical only. The SRAM is timed with that view at every
  corner, with a 10% derate instead of 5%. Setup and hold on the SRAM paths
  are therefore estimates. The SRAM needs 50 ps of hold at every corner, and
  L4-3 meets it by clocking each SRAM ahead of the registers that feed it, with
  one hold buffer on an SRAM input. No port path of the block passes through an
  SRAM, so the port timing in the block's views does not depend on it.
* Its power is only what its Liberty view and the 2 mW for each SRAM in the
  sign-off configuration state, so the block's power and static IR drop are
  estimates.
* The kit has no layout for it. The block's GDS holds an empty cell named
  ``fakeram7_256x32`` in each SRAM's place until the memory's own layout is
  merged. The layout checks of S6 ran on the GDS with these cells empty, so the
  merged GDS must be checked again.


Four-lane derivative
--------------------

The derivative ``eukelade4`` is a second macro built from the same RTL with
four lanes and eight SRAMs (*Eukelade-RFC specification*, Four-lane
derivative). Its clocks, modes, port budgets, drivers and loads, resets,
configuration sequence and scan rules are those of the three-lane block given
above, and the lane buses are four lanes wide (*Eukelade-RFC interface*,
Ports). The die is 227.664 x 151.200 um and the core 223.344 x 146.880 um,
2.16 um inside the die on every side.

In release 1.2 the derivative is built in two steps. The base layout places
spare cells among the logic (run F4-4), and the ECO build ``eukelade4_eco``
changes that layout in the metal layers alone (run E4-1). The released views
are those of E4-1. The ECO keeps the outline and the pins, so the abstract is
byte-identical to that of release 1.1, while the timing views have changed.
Figures of the derivative that come from sign-off, and the generated tables
below, are those of the ECO's sign-off run S14 on the build of run S11 unless
another run is named.

==================  ====================================================  ===============================================
view                file                                                  made by
==================  ====================================================  ===============================================
layout              ``build/pnr4_eco/final/eukelade4.gds``                ``make pnr-final DESIGN=eukelade4_eco``
abstract            ``build/pnr4_eco/views/eukelade4.lef``                ``make pnr-views DESIGN=eukelade4_eco``
timing, SS TT FF    ``build/pnr4_eco/views/eukelade4_{ss,tt,ff}.lib``     ``make pnr-views DESIGN=eukelade4_eco``
parasitics          ``build/pnr4_eco/views/eukelade4_{ss,tt,ff}.spef``    ``make pnr-views DESIGN=eukelade4_eco``
constraints         ``build/pnr4_eco/views/eukelade4.sdc``                ``make pnr-views DESIGN=eukelade4_eco``
netlist             ``build/pnr4_eco/views/eukelade4.v``                  ``make pnr-views DESIGN=eukelade4_eco``
==================  ====================================================  ===============================================

``make views DESIGN=eukelade4_eco`` copies the abstract and the three timing
views into ``views/``. The ECO build starts from the final database of the
base layout in ``build/pnr4``, which the same make call brings up to date
first. The GDS top cell, the LEF macro and the Liberty cell are all named
``eukelade4``, in the ECO build as well, so the two macros can stand in one
library. The views are made as those of the three-lane block.

ECO build and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The base layout carries 902 spare cells in 41 clusters, on a grid over the
core with more beside each lane front and the merge (run F4-4), so that a
later fix can be made in the metal layers alone (*Eukelade-RFC
specification*, Spare cells). Their instances are named ``spare_*``. The spare
gates have their inputs tied low and their outputs open. The 82 spare flops
(SDFHx1) are clocked by ``clk`` on its tree and stitched into the ``clk`` scan
chains. Each has its D input tied low, and its QN drives only the scan input
of the next flop on the chain, so it shifts chain data like any other flop and
makes its chain a few flops longer.

The ECO build takes four spare flops and four spare OR2 gates, one of each
beside each lane front, and adds, moves or removes no cell (run E4-1,
*Eukelade-RFC specification*, ECO build). Each lane's ``smp_ready`` is driven
from the flop's QN through the existing port buffer. The flop loads the NOR of
the next states of the lane's stall register and of the lane front's leaf of
the core reset, so the port shows the same value as in the base layout in
every cycle, during and after a core reset as well. The other ports and every
other register are unchanged, and the taken flops stay on their scan chains.

The slack into the ``smp_ready`` ports, timed by ``make ready-slack`` with the
``func`` constraints and each corner's extracted parasitics of the views, is
the range over the four lanes (layouts F4-4 and E4-1, the builds of run S11):

==========  =====================  =====================
slack       before the ECO (ps)    after the ECO (ps)
==========  =====================  =====================
SS setup    +339.2 to +424.3       +428.7 to +458.6
SS hold     +125.8 to +182.9       +126.3 to +152.1
FF setup    +470.5 to +513.9       +513.7 to +533.5
FF hold     +64.2 to +92.5         +60.5 to +77.5
==========  =====================  =====================

The path to the port now starts at a register beside the lane front, so setup
gains. The hold margin left to the top shrinks at most by 3.7 ps, to +60.5 ps
at FF, and flat timing at the top can read it 4 to 6 ps worse (see Hold margin
at the ports).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Each lane's band is a quarter of the core height (36.72 um), lane 0 to the
north. The ``cmp_*`` pins take the middle third of the east edge, so the
``rec_*`` pins of lanes 1 and 2 lie in the parts of their bands outside it. The
south edge is laid out as in the three-lane block.

.. include:: pin_table_eukelade4_eco.rst

Reserved tracks and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserved M7 tracks follow the rule above, 1,186 of them over the
derivative's die, and the routed-layout check of E4-1 (run S11) found no shape of the
block on any of them in the DEF, the GDS or the abstract. The die width is not
a whole number of M7 pitches either, so the same placement rule for the
instance holds. The grid has the layers and pitches of the three-lane block.
Its strap counts follow the larger core: fourteen M8 straps (seven on each
rail), their centres 4.60 to 145.00 um from the die's south edge, and the M9
supply pins listed in the pin table above.

The static IR drop of the derivative, with every SRAM counted at 2 mW and
ideal supplies at its M9 pins, is given by sign-off's figures below. In run
S14 it is 1.89% (13.2 mV) on VDD, at one of lane 2's SRAMs, and 2.26% (15.8 mV) on VSS, for 58.85 mW in the workload, nearly
what release 1.1 gave (1.89% and 2.25%, run S10b). The drop that the top's
grid adds comes on top of these, and the figures are estimates for the reasons
given in SRAMs.

.. include:: signoff_figures_eukelade4_eco.rst

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report of the derivative, as for the three-lane block, from the
final layout of E4-1 (run S11):

.. include:: clock_table_eukelade4_eco.rst

In the final chain list of run E4-1 (``build/pnr4_eco/chains_final.txt``),
the derivative's scan chains hold 1,732 or 1,733 flops each on ``clk`` (chains
0 to 14), the spare flops included, and 359 on ``hclk`` (chain 15). One load of
the longest chain takes 1,733 cycles, 17.33 us, in shift.


Low-power revision
------------------

Release 1.3 adds ``eukelade4_lp``, a revision of the four-lane block that
takes the same slot as release 1.2's ``eukelade4`` (*Eukelade-RFC
specification*, Low-power revision). Each SRAM is clocked through a clock gate
of its own, enabled only in the cycles that access it, and the ready register
of the ECO is part of its RTL. Figures below are from the revision's record
run S19 on layout LP-4 unless another run is named.

For the top nothing changes at the pins: the abstract
``views/eukelade4_lp/eukelade4.lef`` is byte-identical to release 1.2's
``views/eukelade4.lef`` (same outline, pins, pin order, obstructions and
supply pins), and the GDS top cell, LEF macro and Liberty cell are still
named ``eukelade4``. Clocks, modes, port budgets, drivers and loads, resets,
configuration and scan rules are those of release 1.2, and every port shows
the same value in every cycle. What changes:

* Power: 45.69 mW in the workload against 58.85 mW, so the eight instances
  of the transcoder draw about 105 mW less. The SRAM clock pins draw
  5.03 mW against 18.30 mW.
* Timing arcs: the Liberty views ``views/eukelade4_lp/eukelade4_{ss,tt,ff}.lib``
  are new, since the layout inside is new. Arcs and port slacks differ from
  release 1.2's by the new placement and tree; the top must read these views
  for this revision, and release 1.2's views stay in ``views/`` for
  ``eukelade4_eco``.
* Static IR drop, SRAMs at 2 mW and ideal supplies at the M9 pins:
  1.25% (8.7 mV) on VDD and 1.39% (9.7 mV) on VSS, below release 1.2's 1.89% and 2.26%, since the SRAMs draw less.

==================  ======================================================  ===============================================
view                file                                                    made by
==================  ======================================================  ===============================================
layout              ``build/pnr4_lp/final/eukelade4.gds``                   ``make pnr-final DESIGN=eukelade4_lp``
abstract            ``build/pnr4_lp/views/eukelade4.lef``                   ``make pnr-views DESIGN=eukelade4_lp``
timing, SS TT FF    ``build/pnr4_lp/views/eukelade4_{ss,tt,ff}.lib``        ``make pnr-views DESIGN=eukelade4_lp``
parasitics          ``build/pnr4_lp/views/eukelade4_{ss,tt,ff}.spef``       ``make pnr-views DESIGN=eukelade4_lp``
constraints         ``build/pnr4_lp/views/eukelade4.sdc``                   ``make pnr-views DESIGN=eukelade4_lp``
netlist             ``build/pnr4_lp/views/eukelade4.v``                     ``make pnr-views DESIGN=eukelade4_lp``
==================  ======================================================  ===============================================

``make views DESIGN=eukelade4_lp`` copies the abstract and the three timing
views into ``views/eukelade4_lp/``. Each timing view is written in a session
with its corner alone, from the constraints without ``set_driving_cell``, as
for release 1.2.

Pins of the revision
~~~~~~~~~~~~~~~~~~~~

The floorplan stage copies every pin from release 1.2's abstract, and
sign-off's frozen check holds ports, pins, pin order and outline to the
released floorplan.

.. include:: pin_table_eukelade4_lp.rst

Clocks and sign-off figures of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight SRAM gates are ICGx3 cells beside their SRAMs' clock pins, outside
the 2 um halo; the clock report counts latencies to register clock pins and
leaves the gates and SRAMs aside, as before.

.. include:: clock_table_eukelade4_lp.rst

.. include:: signoff_figures_eukelade4_lp.rst

Not checked
-----------

* The loop stage slack tables give the worst stage slack and the spread
  between stages for every lane, but only one lane stage by stage, lane 0 of
  ``eukelade`` and lane 1 of ``eukelade4``.
* Sign-off's register-by-register comparison of the final netlist with the RTL
  does not pair all the register copies of the fan-out stage at once. The
  sign-off configuration of each design therefore lists its copied registers
  under ``[[retimed]]`` (151 in ``eukelade``, 200 in ``eukelade4``), and with
  that list the rtl check passed 7 of 7 items in runs S7 and S8. What the
  listed registers feed rests on the check's 20,000 random cycles, not on a
  proof (546 of 60,541 compare points on L4-3). The equivalence checker proves
  the stitched netlist equal to the RTL and the final netlist equal to the
  stitched one (*Eukelade-RFC specification*, Register copies).
* The DRC deck of S6 ran on 56 of the die's 280 windows, and did not judge
  27,332 markers in 12 rules that stock blocks break as well. The kit has no
  LVS deck, so S6 traced the GDS's metal and vias to the cells' pins and
  extracted no device.
* The scan capture cycle has no mode of its own. Its paths are the functional
  ones, timed at 1.176 ns with ``test_mode`` = 0.
* The kit has no antenna rules, so no antenna check applies, and current
  density is not judged.
* Timing at the top with the block's views, flat timing across the block and
  the top, and the top's own IR drop were not run.
