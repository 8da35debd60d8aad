Eukelade-RFC interface
======================

The block has ``LANES`` sample inputs, one reconstructed-sample output per
lane, one compressed stream and an AHB-Lite slave. The sample, reconstruction
and stream ports are synchronous to ``clk``. The AHB-Lite ports are synchronous
to ``hclk``, which is asynchronous to ``clk``. In the tables L stands for
``LANES`` (3, 4 or 5, default 3) and B for ``LANE_BITS``, which is 2 for three
and four lanes and 3 for five. The width column gives the width at the default
of three lanes, with the rule in parentheses. Lane i of a bus occupies the
slice given in the meaning column.


Ports
-----

==============  ==========  =====  =======  =======  ===============================================
name            width       dir    clock    reset    meaning
==============  ==========  =====  =======  =======  ===============================================
``clk``         1           in                       core clock, 850 MHz
``rst_n``       1           in     async             core reset, active low
``smp_data``    30 (10L)    in     clk               sample of lane i in [10i+9:10i]
``smp_unit``    9 (3L)      in     clk               unit tag of lane i in [3i+2:3i]
``smp_comp``    6 (2L)      in     clk               component tag of lane i in [2i+1:2i] (0 Y, 1 Cb, 2 Cr)
``smp_valid``   3 (L)       in     clk               lane i offers a sample
``smp_ready``   3 (L)       out    clk      0        lane i takes a sample at the next edge
``rec_data``    30 (10L)    out    clk      none     reconstruction of lane i in [10i+9:10i]
``rec_valid``   3 (L)       out    clk      0        ``rec_data`` of lane i holds a reconstruction
``cmp_data``    128         out    clk      none     beat data
``cmp_lane``    2 (B)       out    clk      none     lane of the beat
``cmp_unit``    3           out    clk      none     unit of the beat, 0 for the trailer
``cmp_last``    1           out    clk      0        1 on a trailer beat
``cmp_valid``   1           out    clk      0        ``cmp_*`` hold a beat
``cmp_ready``   1           in     clk               the receiver takes a beat at the next edge
``hclk``        1           in                       AHB clock, 400 MHz
``hresetn``     1           in     hclk              AHB reset, active low, synchronous
``hsel``        1           in     hclk              slave select
``haddr``       12          in     hclk              byte address, bits 1:0 ignored
``htrans``      2           in     hclk              transfer type, an access when bit 1 is 1
``hwrite``      1           in     hclk              1 write, 0 read
``hsize``       3           in     hclk              ignored, every access is a word
``hwdata``      32          in     hclk              write data, in the data phase
``hready``      1           in     hclk              previous transfer complete
``hrdata``      32          out    hclk     none     read data, in the data phase
``hreadyout``   1           out    hclk     1        always 1
``hresp``       1           out    hclk     0        always 0 (OKAY)
``scan_en``     1           in                       1 in scan shift, opens every clock gate
``test_mode``   1           in                       1 in scan, holds the core reset inactive
``scan_in``     16          in     shift             chain inputs
``scan_out``    16          out    shift    none     chain outputs, tied to 0 in the RTL
==============  ==========  =====  =======  =======  ===============================================

At three lanes the block has 344 signal ports. The four-lane derivative
``eukelade4`` has the same ports at L = 4 (``smp_data`` and ``rec_data`` 40
bits, ``smp_unit`` 12, ``smp_comp`` 8, ``smp_valid``, ``smp_ready`` and
``rec_valid`` 4, ``cmp_lane`` 2) and 372 signal ports, and so has its ECO build
``eukelade4_eco``. The reset column gives the value while the logic behind the
port is in reset and after it releases, until the first transfer. "none" marks
a data output that has no reset and is meaningful only while its valid is 1.
``cmp_last`` is a control output and is 0 from the core reset until the first
beat. ``hrdata`` is meaningful only in the data phase of a read.

Every output comes from registers. In ``eukelade`` and ``eukelade4``,
``smp_ready`` is the NOR of two registers, the lane's stall register and its
leaf of the core reset. The ECO build ``eukelade4_eco`` of the four-lane
derivative drives each ``smp_ready`` from a register of its own, which loads
the NOR of the values that the stall register and the leaf load at the same
edge. The port therefore shows the same value in every cycle as in
``eukelade4``, during and after a core reset as well, and its output delay is
the clock-to-output delay of that register. ``hrdata`` is a multiplexer of
registers selected by the registered address. The other outputs are register
outputs or constants. No input reaches an output through logic alone, and
``cmp_ready`` and the AHB inputs drive register inputs and clock gate enables
only.

In ``func``, ``scan_en`` and ``test_mode`` are 0. Scan chains 0 to 14 shift on
``clk`` and chain 15 on ``hclk``.

Port budgets
~~~~~~~~~~~~

The external delay is the part of the period that the surroundings use, from
the clock edge at the block's boundary.

=======================  ======================  =========  ===========
ports                    direction               ``func``   ``shift``
=======================  ======================  =========  ===========
``smp_*``                in and out              530 ps     2.0 ns
``rec_*``                out                     590 ps     2.0 ns
``cmp_*``                in and out              470 ps     2.0 ns
AHB-Lite                 in and out              1.0 ns     2.0 ns
scan and test pins       in and out              235 ps     2.0 ns
=======================  ======================  =========  ===========

Every input is driven by a BUFx2_ASAP7_75t_L and every output drives 5 fF.
``scan_in[15]`` and ``scan_out[15]`` are timed against ``hclk``, the other
scan and test pins against ``clk``. ``rst_n`` is asynchronous and reaches only
the two flops of the core reset synchronizer, within one ``clk`` period.


Sample input
------------

Each lane has its own valid/ready sample port. A sample is accepted at a
rising edge of ``clk`` when ``smp_valid[i]`` and ``smp_ready[i]`` are both 1 in
the cycle before it. ``smp_ready[i]`` does not depend on ``smp_valid[i]``.
The sender may raise ``smp_valid`` at any time and need not wait for
``smp_ready``. A sample that is not accepted is not captured, so the sender
may change or withdraw it.

The lane accepts one sample a cycle while ``smp_ready[i]`` = 1. ``smp_ready[i]``
is 0 while the lane is stalled and while the core is in reset (see Resets).

Samples must come in the order of the CTU (see Order of samples). The lane does
not use the tags to place a sample. It codes every accepted sample at its
expected position and reports a tag error when ``smp_unit`` or ``smp_comp``
differs from the expected unit or component. A lane takes at most one tag
error a cycle.

Order of samples
~~~~~~~~~~~~~~~~

A CTU of one lane is 6,144 samples. The luma comes first, then Cb, then Cr.
Within a component, x runs inside y, and the eight units are interleaved
inside x.

==========  ============  ==========  =========  ============
component   ``smp_comp``  rows y      columns x  samples
==========  ============  ==========  =========  ============
Y           0             0 to 7      0 to 63    4,096
Cb          1             0 to 3      0 to 31    1,024
Cr          2             0 to 3      0 to 31    1,024
==========  ============  ==========  =========  ============

The sample of position n within a component has u = n mod 8, x = (n div 8) mod
width and y = n div (8 x width). Unit u holds luma rows 8u to 8u+7 and chroma
rows 4u to 4u+3 of the CTU. After the last Cr sample of unit 7 the next sample
starts a new CTU.


Reconstruction output
---------------------

The reconstruction port is valid-only. It has no ready, and the receiver must
take every value. ``rec_data[10i+9:10i]`` carries the reconstruction r of each
sample accepted by lane i exactly once, in acceptance order, with
``rec_valid[i]`` = 1 for one cycle.

A sample accepted at edge E0 appears with ``rec_valid[i]`` = 1 in the cycle
after edge E0 + 9, ten cycles after the cycle in which it was offered. Without
stalls the latency is always exactly 10 cycles. While lane i is stalled,
``rec_valid[i]`` is 0 and the lane's pipeline does not advance. The latency is
then 10 cycles in which the lane advances, and a stall never repeats a value.

Every value r satisfies ``|r - s| <= m`` for its input s and its component's
error bound m, and lies in 0 to 1,023.


Compressed stream
-----------------

The stream is a valid/ready port of 128-bit beats. A beat transfers at a rising
edge of ``clk`` when ``cmp_valid`` and ``cmp_ready`` are both 1 in the cycle
before it. While ``cmp_valid`` = 1 and ``cmp_ready`` = 0, ``cmp_valid``,
``cmp_data``, ``cmp_lane``, ``cmp_unit`` and ``cmp_last`` hold. The block
raises ``cmp_valid`` without waiting for ``cmp_ready``, and the receiver may
change ``cmp_ready`` in any cycle. With ``cmp_ready`` held at 1 the block can
send a beat every cycle.

========  ============  ============  ======================================================
beat      ``cmp_last``  ``cmp_unit``  ``cmp_data``
========  ============  ============  ======================================================
full      0             unit          128 bits of the unit's stream, the first in bit 127
partial   0             unit          the last 1 to 127 bits from bit 127 down, zeros below
trailer   1             0             bits 16u+14:16u hold unit u's stream length in bits,
                                      bit 16u+15 holds bit u of the configuration number
========  ============  ============  ======================================================

Every beat carries its lane in ``cmp_lane``. For each CTU a lane sends, for
every unit, the unit's stream as full beats, then a partial beat unless the
length is a multiple of 128, and then one trailer beat. The beats of the units
interleave in the order of the samples that produce them, and the trailer
comes after every other beat of the CTU. A unit's stream is at most 20,736
bits (162 beats) a CTU, so 15 bits hold the length.

The configuration number in the trailer is the number of the configuration
that coded the CTU (see Configuration numbers). Its bit u is in bit 16u+15,
so the eight spare bits of the length fields carry the whole number.

The beats of one lane keep this order. The beats of different lanes interleave
in any order, so the receiver separates them by ``cmp_lane``. When several
lanes have beats waiting, the merge takes them in turn, one beat a cycle. It
takes the first lane with a beat waiting, searching upwards from the lane
after the one it took last and wrapping from lane L-1 to lane 0. After the core
reset the search starts at lane 0. With all lanes waiting, the beats leave in
the lane order 0, 1, ..., L-1, 0, and so on.

The merge drives ``cmp_*`` from a register and holds one more beat behind it.
It takes a beat from a lane only in a cycle in which that second entry is
empty, so while ``cmp_ready`` is low it takes one more beat and then stops. The
search order applies when a beat is taken.

A lane stalls, and its ``smp_ready`` falls, when its 17-entry beat FIFO would
have fewer than two free entries in the next cycle. The stall ends when two
entries are free again. With ``cmp_ready`` held at 1, three or four lanes do
not stall, also when they all end a CTU with a 17-beat burst in the same
cycle. A stall never loses or repeats a sample or a beat.


AHB-Lite slave
--------------

The slave has zero wait states. ``hreadyout`` is always 1 and ``hresp`` always
0. An access is taken at a rising edge of ``hclk`` when ``hsel``, ``hready``
and ``htrans[1]`` are all 1 (NONSEQ or SEQ), which ends its address phase. The
data phase is the following cycle. A write takes ``hwdata`` in the data phase,
and the register changes at the edge that ends the data phase. A read drives
``hrdata`` in the data phase with the register values at the start of the data
phase. A read that directly follows a write to the same register therefore
returns the written value.

``hsize`` is ignored and every access is a whole word. ``haddr[1:0]`` are
ignored. Offsets that are not listed read 0, and writes to them are ignored.
Register bits that are not listed read 0 and ignore writes. IDLE and BUSY
transfers are ignored.


Registers
---------

======  ============  =======  ==============  ==========================================
offset  name          access   reset           fields
======  ============  =======  ==============  ==========================================
0x000   ID            RO       0x45524603      [31:8] 0x455246, [7:0] ``LANES``
0x004   STATUS        RO, W1C  see below       see below
0x008   APPLY         WO                       [0] write 1 to apply the staging registers
0x010   WEIGHT_Y_W    RW       0               [13:0] wW of Y, signed
0x014   WEIGHT_Y_N    RW       0               [13:0] wN of Y, signed
0x018   WEIGHT_Y_NW   RW       0               [13:0] wNW of Y, signed
0x01C   WEIGHT_CB_W   RW       0               [13:0] wW of Cb, signed
0x020   WEIGHT_CB_N   RW       0               [13:0] wN of Cb, signed
0x024   WEIGHT_CB_NW  RW       0               [13:0] wNW of Cb, signed
0x028   WEIGHT_CR_W   RW       0               [13:0] wW of Cr, signed
0x02C   WEIGHT_CR_N   RW       0               [13:0] wN of Cr, signed
0x030   WEIGHT_CR_NW  RW       0               [13:0] wNW of Cr, signed
0x040   BOUND         RW       0               [3:0] m of Y, [7:4] m of Cb, [11:8] m of Cr
======  ============  =======  ==============  ==========================================

ID reads 0x45524600 + L, 0x45524603 at three lanes.

The weight registers follow the rule offset = 0x010 + 4 x (3c + j), with c = 0
for Y, 1 for Cb and 2 for Cr, and j = 0 for wW, 1 for wN and 2 for wNW. The
weight and bound registers are staging registers. Reading them returns the
staged values, not the values in use, which firmware can only change through
APPLY. APPLY reads 0, and writing 0 to bit 0 does nothing.

=====  =======  ======  ==========  ==================================================
bits   name     access  reset       meaning
=====  =======  ======  ==========  ==================================================
0      PENDING  RO      1           an APPLY would be refused (see below)
1      REFUSED  W1C     0           an APPLY was refused
8+i    ACTIVE   RO      not reset   lane i is inside a CTU, synchronized to ``hclk``
16+i   TAGERR   W1C     0           lane i has reported a tag error
31:24  CONFIG   RO      0           number of the last accepted APPLY, after an AHB reset of the core's next configuration (see Configuration numbers)
=====  =======  ======  ==========  ==================================================

PENDING is 1 in the first seven ``hclk`` cycles after ``hresetn`` rises, and
then while the request or the synchronized acknowledge is 1. i runs from 0 to
L-1, and the bits of absent lanes read 0. Writing 1 to a W1C bit clears it,
and writing 0 leaves it. Lane i is ACTIVE from the acceptance of the first
sample of a CTU until the acceptance of its last, and ACTIVE follows the lanes
through an AHB reset. ACTIVE and TAGERR pass through two-flop synchronizers.
They follow the lane within four ``hclk`` cycles and two ``clk`` cycles of the
event.


Configuration transfer
----------------------

Firmware writes the weights and the bounds, then writes 1 to APPLY.

* With PENDING = 0, APPLY copies the staging registers into the holding
  registers and raises the request, and PENDING becomes 1.
* With PENDING = 1, APPLY is refused. REFUSED becomes 1, and nothing else
  changes.

PENDING stays 1 from an accepted APPLY until the handshake is complete.
Firmware can poll PENDING before APPLY, or write APPLY and check REFUSED.

The core takes the holding registers as its next configuration. Each lane
loads the next configuration into its active copy at the edge at which it
accepts the first sample of a CTU, and that sample is already coded with it. A
CTU is always coded with one whole configuration. PENDING returns to 0 after
the four-phase handshake. At the rated clocks it reads 0 from the sixth or
seventh ``hclk`` edge after the edge that ends the APPLY's data phase. A copy
after which the next free number passes over numbers in use can hold the
acknowledge, and so PENDING, for up to 2L + 1 more ``clk`` cycles.

The reset configuration of the core has all weights 0 and every m 0, which
codes losslessly.

Configuration numbers
~~~~~~~~~~~~~~~~~~~~~

Every configuration that the core can code with has an 8-bit number. The reset
configuration is number 0. Each accepted APPLY gives the configuration it
copies the core's next free number, and CONFIG in STATUS shows that number
from the edge that ends the APPLY's data phase. A refused APPLY takes no
number.

A number is in use while the core's next configuration holds it, while a lane
codes a CTU with it, and after that CTU ends until the lane ends its next CTU,
which is after the trailer has left at ``cmp_data``. The next free number is
1 after a core reset, and an AHB reset leaves it. When a copy into the next
configuration puts it into use, it counts up, continuing at 1 after 255, to the
first number that is not in use. Numbers are therefore given in the order 1,
2, 3 and so on, and a number is passed over only while a CTU that carries it is
still inside the block. At most 2L + 1 numbers are in use, so the next APPLY
always finds one.

The number travels with the configuration through the holding registers, the
core's next configuration and each lane's active copy, and the trailer of every
CTU carries the number of the configuration that coded it. A decoder therefore
takes the weights and bounds of a CTU from its trailer's number. Firmware reads
CONFIG after each accepted APPLY and enters the values it applied under that
number in its table, where they stay until CONFIG shows the number again for
another APPLY. An AHB reset can take the CONFIG read that follows an APPLY, so
after an AHB reset CONFIG shows the number of the core's next configuration
(see AHB reset). A number there other than 0 and the last one firmware read
names the configuration of that APPLY. No CTU that carries a number is inside
the block when the number is given again, so every trailer names the
configuration that coded its CTU, whatever APPLYs, AHB resets or pauses of the
senders came between.
Firmware can match a CTU to its APPLY without knowing when the lane started
the CTU or how long the synchronizers took.


Resets
------

Each clock domain has its own reset, and either can be asserted while the
other domain keeps working. No port accepts a transfer while the logic behind
it is in reset. ``smp_ready`` is 0 in every cycle in which the core's reset is
asserted, and the register file takes no access while ``hresetn`` is 0.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and must stay low for at least 8 ``clk``
cycles with ``clk`` running.

================================================  =====================================
event                                             edge of ``clk``
================================================  =====================================
``rst_n`` falls                                   reference
core reset asserted, ``smp_ready`` = 0            after the second edge
``rec_valid``, ``cmp_valid``, ``cmp_last`` = 0     after the third edge
``rst_n`` rises                                   reference
core reset released, ``smp_ready`` = 1            after the fourth edge (or the fifth)
first sample can be accepted                      fifth edge (or the sixth)
================================================  =====================================

The figure in parentheses applies when ``rst_n`` rises within the recovery and
removal window of the first synchronizer flop. ``smp_ready`` falls and rises
in the same cycles as the reset leaf of the lane front. It follows the leaf
through one gate, or in ``eukelade4_eco`` through its own register, which loads
the leaf's next state. Every leaf of the core reset, and every copy of a
leaf, is the same two registers from the synchronizer, so all core logic
leaves reset at the same edge as ``smp_ready`` rises. A sample that the sender
holds valid across the release is accepted at the first edge after it and is
coded as the first sample of a CTU. The stall register is 0 when the leaf
releases, because it is reset on the same edges. ``cmp_last`` stays 0 until
the first beat after the reset.

A core reset alone:

* drops every sample in flight, including samples accepted at the first two
  edges after ``rst_n`` falls, and returns every lane to the start of a CTU,
* drops every beat not yet transferred, including one that ``cmp_valid`` was
  holding, so the stream of each CTU in progress ends without its trailer.
  Nothing at the stream port marks the cut, so a receiver that is not reset
  with the core drops each lane's beats after that lane's last trailer when
  the core is reset,
* returns the core's next configuration and every lane's active copy to the
  reset configuration, number 0, and the next free number to 1,
* returns each lane's tag error count to zero, which sets TAGERR[i] for every
  lane whose count was not zero. A tag error of a sample that the reset drops,
  or of one accepted just before the reset acts, may or may not set TAGERR,
* leaves the register file untouched. AHB accesses continue normally.

An APPLY in progress at a core reset can be lost or can take effect after the
release, and firmware cannot tell which from PENDING, because the handshake
completes in both cases. If the core copied before the reset asserted and the
register file sees the acknowledge, the request drops and the copy is lost.
The acknowledge is cleared only when the core reset asserts, so it can still
reach the register file while the core is held in reset. Otherwise the request
is still 1 at the release, and the core copies the holding registers again a
few ``clk`` cycles after it. A CTU that starts at once is then coded with the
reset configuration and the following CTUs with the applied one. Every trailer
shows which of the two coded its CTU. An APPLY accepted in the cycle in which
the reset returns the next free number to 1 can take a mix of the old and the
new value. No number is in use after the reset, so the mix is free, and it is
never 0. In the same way, a core reset in the cycle in which CONFIG takes the
core's next configuration number after an AHB reset can leave a mix of that
number and 0 in CONFIG, which firmware's repeated APPLY replaces.

Firmware must therefore repeat APPLY after every core reset and see PENDING
return to 0 before samples are sent. CTUs that start after that are coded with
the repeated configuration.

AHB reset
~~~~~~~~~

``hresetn`` is sampled at every rising edge of ``hclk``. An AHB reset alone:

* returns REFUSED, TAGERR, CONFIG and the staging registers to 0 and drops
  the request. CONFIG reads 0 until the cycle after PENDING first reads 0
  after the reset, and from then the number of the core's next configuration,
  until the next accepted APPLY,
* leaves the core's next free number, so the next accepted APPLY takes a
  number that no CTU inside the block carries,
* sets PENDING for the first seven ``hclk`` cycles after ``hresetn`` rises,
* keeps the holding registers, which have no reset,
* ignores every access whose address phase or data phase ends at an edge at
  which ``hresetn`` is 0, so no write takes effect during the reset,
* does not report tag errors that occur during the reset,
* leaves the core coding with its configuration. Samples, reconstructions and
  beats continue normally.

The first access whose address phase ends at the first edge with ``hresetn`` =
1 is taken normally, and a read of STATUS there shows PENDING = 1. APPLY is
refused until PENDING reads 0, which is in the eighth ``hclk`` cycle after
``hresetn`` rises at the earliest. The first APPLY that can be accepted has
its address phase end at the seventh edge with ``hresetn`` = 1. The guard is
needed because a request raised just before the reset can still pass the
core's synchronizer, and an APPLY in the first cycles after the reset would
change the holding registers while the core copies them. The same holds after
the power-on reset.

At power-on both ``rst_n`` and ``hresetn`` must be asserted, and they can be
released in either order. The acknowledge and status synchronizers in ``hclk``
have no reset, so PENDING, ACTIVE and TAGERR are defined only once the core
reset has acted and the synchronizers have passed its values (two ``hclk``
cycles). The tag error counts have no reset until the core reset acts, so when
``hresetn`` rises first, the core reset's return of the counts to zero sets
TAGERR for lanes with no tag error. TAGERR can read 1 after power-on. Firmware
clears it, by writing 1 to its bits, before it relies on it.

Scan
~~~~

``test_mode`` = 1 holds the core reset inactive, whatever ``rst_n`` does. In
scan shift both clocks run at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1,
and chain k shifts from ``scan_in[k]`` to ``scan_out[k]`` on every edge of its
clock. The two flops of the core reset synchronizer are on no chain.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APPLY while PENDING = 1
     - Refused. REFUSED becomes 1, and the staging registers, the holding registers and the request keep their values.
   * - staging writes while PENDING = 1
     - The staging registers change. The pending transfer keeps the values copied at its APPLY.
   * - APPLY whose data phase ends at an edge with ``hresetn`` = 0
     - Not performed. The core keeps its configuration.
   * - APPLY taken before an AHB reset, transfer not complete
     - The core takes the old or the new configuration, never a mix, because no APPLY can change the holding registers until the transfer from before the reset is over.
   * - APPLY in the first seven ``hclk`` cycles after an AHB reset or the power-on reset
     - Refused, because PENDING is 1. REFUSED becomes 1. Firmware repeats APPLY when PENDING reads 0.
   * - APPLY before or during a core reset
     - Lost if the core copied before its reset asserted and the register file saw the acknowledge, before or during the reset. Otherwise copied again after the release. The trailers show which configuration coded each CTU. Firmware repeats APPLY after the reset and waits for PENDING = 0 before samples are sent.
   * - copy into the next configuration while lanes are about to start CTUs
     - Each lane takes the configuration that is next at the edge of its own CTU start, so lanes can code CTUs of the same frame position with different configurations. Each trailer carries the number of its own CTU's configuration.
   * - 255 or more accepted APPLYs while a lane's CTU is in progress
     - The next free number wraps from 255 to 1 and passes over the CTU's number until the lane has ended its next CTU, so the trailer's number still names the configuration that coded the CTU. A decoder's table holds at most 255 numbered configurations and the reset configuration.
   * - APPLY after an AHB reset while lanes code CTUs with configurations numbered before it
     - The AHB reset leaves the core's next free number, so the APPLY takes a number that none of those CTUs carries.
   * - AHB reset between an accepted APPLY and firmware's read of CONFIG
     - The transfer may or may not reach the core. Firmware waits for PENDING = 0 and reads CONFIG in a later access. It shows the number of the core's next configuration. A number other than 0 and the last one firmware read is that of the APPLY, whose values firmware enters under it. Otherwise the APPLY did not reach the core, or a core reset has since returned it to the reset configuration.
   * - copy into the next configuration at the edge of a lane's CTU start
     - The lane loads the previous next configuration and takes the new one at its following CTU.
   * - STATUS write-1-to-clear against a new tag error in the same cycle
     - The new error wins, and TAGERR stays 1.
   * - STATUS write-1-to-clear of REFUSED
     - Never meets a refusal, because only one access is taken a cycle. A later refusal sets REFUSED again.
   * - read of STATUS while a bit changes
     - The read shows the value at the start of its data phase, and the change shows in the next read.
   * - SRAM read against a queued write to the same SRAM
     - The read goes first and the write waits. They never address the same word.
   * - stall against the end-of-CTU burst
     - The rest of the burst waits in the frozen lane. No beat is lost or repeated, and the trailer still comes last.
   * - stall while a reconstruction is due
     - ``rec_valid`` is 0 during the stall, and the value follows once the lane advances.
   * - beats of several lanes waiting
     - The merge takes one beat a cycle, from the lanes in turn as Compressed stream gives. Each lane's beats keep their order.
   * - tag errors in several lanes
     - Independent. The order in which the TAGERR bits are set is free.
   * - sample offered while the core is in reset
     - Not accepted, because ``smp_ready`` is 0.
   * - AHB access while the core is in reset
     - Taken normally. A request raised by APPLY during the reset is taken by the core after the release.
   * - samples, reconstructions and beats while the register file is in reset
     - Continue normally with the core's configuration.

The write queue and the SRAM schedule are internal and show at no port. A read
never needs a word that is still queued, because the same word is read again
only for the next row, at least 200 cycles after its write.
