Eukelade-RFC specification
==========================

Eukelade-RFC compresses the reconstructed reference frames of an 8K transcoder.
It codes every reconstructed sample near-losslessly with a fixed-weight
predictor, a bounded quantizer and a sample-adaptive Golomb-Rice coder. It
returns the reconstruction that a decoder of the stream will make, and the
encoder's motion search reads exactly the samples that the decoder reads. The
compressed stream leaves the block as 128-bit beats.

The block is one flat macro in the ASAP7 PDK, timed at 850 MHz at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV. The top module is ``eukelade``. Its
parameter ``LANES`` sets the number of identical lanes. Every module works for
3, 4 and 5 lanes, and the default is 3. Every lane codes one CTU of 64x64 luma
and two 32x32 chroma blocks (4:2:0) at one 10-bit sample a cycle and takes
6,144 cycles for a CTU. Each lane has two 256x32 SRAMs, six in all. A shared
merge collects the lanes' beats into one stream, and an AHB-Lite register file
in its own clock domain holds the coding parameters.

The lane count is the block's sizing control. It was set to the value whose
first synthesis came nearest 50,000 cells:

======  =========  ========
lanes   cells      run
======  =========  ========
3       51,383     synth-l3
4       68,172     synth-1
5       86,225     synth-l5
======  =========  ========

Three lanes at 850 MHz code 2.55 Gsamples/s. An 8K50 4:2:0 sequence needs
7680 x 4320 x 1.5 x 50 = 2.49 Gsamples/s, which leaves a margin of 2.5%. 4320
is not a multiple of 64, and if the last CTU row of a frame is coded as a whole
CTU row, the need is 120 x 68 CTUs x 6,144 x 50 = 2.51 Gsamples/s and the
margin 1.7%. The margin holds only while every lane is fed one sample a cycle.
The workload run of the testbench measured 6,144 cycles a CTU (run S1). Four
lanes (3.4 Gsamples/s) would carry 8K60 with a margin of 14%.

The predictor follows the arrangement in which the weight update is bypassed
and the weights are chosen outside the coder (*Removing Data Dependencies in
the CCSDS 123.0-B-2 Predictor Weight Updating*, section II). Here the weights
are loaded by firmware per CTU. The samples of eight independent units are
interleaved, which leaves eight cycles for the recursion from one
reconstructed sample to the next sample of the same unit.


Sample order
------------

A CTU is cut into eight units. Unit u holds the luma rows 8u to 8u+7 (64x8
samples) and the chroma rows 4u to 4u+3 of Cb and of Cr (32x4 samples each). A
unit plane is one unit in one component. Every unit plane is coded on its own,
and nothing is carried from one unit plane, component or CTU to the next.

A lane receives the luma of all eight units first, then Cb, then Cr. Within a
component the units are interleaved sample by sample, and each unit's samples
come in raster order::

    for y in rows of the component:
        for x in columns of the component:
            for u in 0..7:
                sample (u, x, y)

Consecutive samples of one unit are therefore exactly eight positions apart. A
CTU has 8 x 512 luma positions and 2 x 8 x 128 chroma positions, 6,144 in all.

Each lane keeps its expected position (component, y, x, u). An accepted sample
is always coded at the expected position, and the position then advances.
After the 6,144th sample the expected position returns to the start of a CTU.
Every sample carries a unit tag and a component tag. When either differs from
the expected position, the lane reports a tag error and still codes the sample,
with its data, at the expected position. Tags therefore never reorder or drop
samples.


Coding
------

The coding is bit-exact. The reference model and the RTL give the same
reconstruction and the same stream for every input.

Neighbours and boundary rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours of sample (x, y) are reconstructed samples r of the same unit
plane: W at (x-1, y), N at (x, y-1), NW at (x-1, y-1) and NE at (x+1, y-1). At
the boundaries the following rules apply, in this order of precedence:

=================================  ==================================
position                           neighbours
=================================  ==================================
first sample (0, 0)                W = N = NW = NE = 512
row 0, x > 0                       N = NW = NE = W
column 0, y > 0                    W = NW = N
last column, y > 0                 NE = N
=================================  ==================================

Prediction
~~~~~~~~~~

The local reference and the three differences are::

    R   = (NW + 2*N + NE + 2) >> 2
    dW  = W  - R
    dN  = N  - R
    dNW = NW - R

The differences are 11-bit signed values. Each component c has three 14-bit
signed weights wW, wN and wNW, read as fractions of 2^13. The prediction is::

    p = clip(R + ((wW*dW + wN*dN + wNW*dNW + 4096) >>> 13), 0, 1023)

with an arithmetic shift. The prediction therefore rounds half up at bit 13.

The hardware splits the sum into a part that depends only on the row above and
a part that depends on W::

    K = (R << 13) + wN*dN + wNW*dNW - wW*R + 4096
    p = clip((wW*W + K) >>> 13, 0, 1023)

This is exact, because R << 13 is a multiple of 2^13 and wW*dW = wW*W - wW*R.
Each product is at most 8,192 x 1,023 in magnitude, so K fits in 26 bits and
wW*W + K in 27 bits, both signed.

K is formed ahead of time by the look-ahead for the positions of rows 1 and up.
In row 0 every difference is zero and p equals W. Row-0 positions therefore
enter the loop with wW = 8191 and K = 4096, which gives p = W for every W from
0 to 1,023, and need nothing from the look-ahead. The first sample of a plane
enters with wW = 0 and K = 512 x 2^13 + 4096, which gives p = 512.

Quantizer
~~~~~~~~~

Each component has an error bound m from 0 to 15. The residual e = s - p is
quantized as::

    q = sign(e) * floor((|e| + m) / (2m + 1))

The division is a multiply by a reciprocal from a 16-entry table::

    qa = ((|e| + m) * RECIP[m]) >> 16
    RECIP[m] = ceil(65536 / (2m + 1))

The table entries are 17 bits wide because RECIP[0] is 65,536. The operand
``n = |e| + m`` is at most 1,023 + 15 = 1,038 (11 bits), and the product fits in
27 bits.

The multiply is exact for every operand that can occur. Write d = 2m + 1 and
d * RECIP[m] = 65536 + E with 0 <= E < d. Then
n * RECIP[m] / 65536 = n/d + n*E/(65536*d). With n = a*d + b and 0 <= b <= d-1,
the floor of this is a as long as b + n*E/65536 < d, which holds whenever
n*E < 65536. The largest E in the table is 29 (m = 15), and the result is
exact for every n up to 2,259, more than twice the largest operand.

====  ====  ==========  ====  ===============
m     d     RECIP[m]    E     exact up to n
====  ====  ==========  ====  ===============
0     1     0x10000     0     every n
1     3     0x05556     2     32,767
2     5     0x03334     4     16,383
3     7     0x02493     5     13,107
4     9     0x01C72     2     32,767
5     11    0x01746     2     32,767
6     13    0x013B2     10    6,553
7     15    0x01112     14    4,681
8     17    0x00F10     16    4,095
9     19    0x00D7A     14    4,681
10    21    0x00C31     5     13,107
11    23    0x00B22     14    4,681
12    25    0x00A3E     14    4,681
13    27    0x0097C     20    3,276
14    29    0x008D4     4     16,383
15    31    0x00843     29    2,259
====  ====  ==========  ====  ===============

The reference model also checks the table against the division for every m and
every n from 0 to 1,038.

Reconstruction
~~~~~~~~~~~~~~

The reconstruction is::

    r = clip(p + q*(2m + 1), 0, 1023)

``|q*(2m+1)|`` is at most ``|e| + m``, so the unclipped sum lies between -1,038 and
2,061 (13 bits signed). r is never more than m from s, because the unclipped
value is within m of s and the clip moves it towards the range that holds s.
r leaves the block on ``rec_data`` and becomes a neighbour of later samples.

Mapping
~~~~~~~

The mapped index is 2q for q >= 0 and -2q - 1 for q < 0. ``|q|`` is at most 1,023,
so the index lies in 0 to 2,046 (11 bits).

Golomb-Rice coder
~~~~~~~~~~~~~~~~~

Every unit plane has its own counter C and accumulator A, set to C = 1 and
A = 4 before its first sample. For each sample the coder picks k as the largest
value from 0 to 10 with::

    C * 2^k <= A + ((49*C) >> 7)

and k = 0 when no value qualifies. With u = index >> k, the codeword is u zeros,
a one and the k low bits of the index when u < 16 (u + 1 + k bits). Otherwise
it is 16 zeros followed by the index in 11 bits (27 bits). Codewords are 1 to
27 bits long.

After the sample, A gains the index and C gains 1. When C reaches 64, A becomes
(A + 1) >> 1 and C becomes 32. C stays within 1 to 63 (6 bits). A plane has at
most 512 samples. With the largest index on every sample A peaks at 130,944,
which needs 17 bits.


Compressed stream
-----------------

Each unit has one bit stream per CTU: its luma codewords, then its Cb and Cr
codewords. The stream is packed most significant bit first into 128-bit beats,
so the first bit of a unit's stream is bit 127 of its first beat. A full beat
is sent as soon as the unit's buffer holds 128 bits. After the unit's last
sample of the CTU (its last Cr position) the remaining 1 to 127 bits are sent
as one partial beat, padded with zeros in the low bits. A unit whose stream
length is a multiple of 128 sends no partial beat.

After unit 7's last beat of the CTU the lane sends one trailer beat with
``cmp_last`` = 1 and ``cmp_unit`` = 0. Bits 16u+14 to 16u of the trailer hold
unit u's stream length in bits for the CTU. A unit has 768 samples in a CTU, so
its stream is at most 768 x 27 = 20,736 bits, or 162 beats, and 15 bits hold
the length. The spare bit 16u+15 holds bit u of the number of the configuration
that coded the CTU (see Configuration transfer). Every beat carries
``cmp_lane`` (its lane) and ``cmp_unit`` (its unit, 0 for the trailer).

Within a lane the beats come in the order of the samples that produce them. A
sample produces at most one full beat and, if it is its unit's last sample of
the CTU, its partial beat after it. The trailer follows the beats of the CTU's
last sample. The merge keeps the order of each lane's beats and interleaves the
lanes freely.


Lane pipeline
-------------

============  ====================================================================
stage         contents
============  ====================================================================
input         ``smp_*`` register, expected position, tag check, active configuration
look-ahead    SRAM reads, N, NW and NE, R, K, look-ahead FIFO
loop 1 to 8   W select, prediction, quantizer, reconstruction (eight stages)
output        ``rec_data`` and ``rec_valid`` registers, SRAM write packer
coder         per-unit A and C, k, codeword (five stages)
packer        per-unit fill, stream length and beat assembly, trailer (three stages)
beat FIFO     17 entries, stall register
merge         shared, round-robin, two-entry output buffer driving ``cmp_*``
============  ====================================================================

Cycle numbers
~~~~~~~~~~~~~

A sample is accepted at the rising edge E0 (``smp_valid`` and ``smp_ready``
both 1 in the cycle before E0). Cycle n is the cycle that follows edge En, and
every count below is in cycles in which the lane advances. A stall of n cycles
moves every later edge by n.

=====  ===========================  ==========================================================
cycle  register holding the sample  logic in the cycle, loaded at the next edge
=====  ===========================  ==========================================================
0      input                        W select, wW and K select, ten partial-product rows of wW*W, one 3:2 level
1      loop stage 1                 four 3:2 levels, eight rows to two
2      loop stage 2                 27-bit adder, shift by 13, clip to p
3      loop stage 3                 sign of e, ``|e| + m`` for both signs, RECIP[m]
4      loop stage 4                 eleven rows of ``(|e| + m) * RECIP[m]``, three 3:2 levels
5      loop stage 5                 two 3:2 levels, adder, ``|q|`` from bits 26:16
6      loop stage 6                 ``|q| * (2m+1)`` rows with p, three 3:2 levels, index
7      loop stage 7                 12-bit adder, sign restore, clip to r
8      loop stage 8, W register     r and the index to the output
9      output                       ``rec_valid`` = 1, ``code_*`` to the coder, write packer
=====  ===========================  ==========================================================

The multiplies are written out as carry-save trees, and their rows are
registered between stages. For a negative e, stage 6 forms p - x as the
complement of (complement of p) + x, and one tree serves both signs.

The input register also holds the expected position, the unit, m, and the
flags for row 0, column 0, the plane's first sample, the unit's last sample of
the CTU and the CTU's last sample. The component selects the weights and m from
the lane's active configuration, and they travel down the pipeline with the
sample. The coder receives the index, the unit and the last three flags.

The loop closes from r to the W of the same unit's next sample. r is loaded
into loop stage 8 and into that unit's W register at E8. When the same unit's
next sample is accepted eight cycles after the first (at E8), its W select in
cycle 8 reads the W register. The loop is therefore exactly eight register
stages long and cannot be made deeper.

W always comes from the unit's W register. Where the neighbour rules make W
something else, the term is moved into K and the loop gets wW = 0. This covers
the first sample of a plane and column 0 of rows 1 and up, where W = N and the
look-ahead folds wW*(N - R) into K.

A sample is offered in cycle -1 and appears on ``rec_data`` with ``rec_valid``
= 1 in cycle 9, ten cycles later. The latency never varies and is within the
specification's limit of 12 cycles. The testbench measured 10 cycles on every
sample (run S1).

The coder and the packer continue from the output register as follows. The
lane back takes a codeword request at an edge at which ``code_valid`` is 1 and
the lane does not stall.

=====  ===========================================  ==================================================
edge   registers                                    contents
=====  ===========================================  ==================================================
E10    coder stage 1                                index, unit and flags
E11    coder stage 2                                the unit's A and C (4 and 1 at the plane's first sample), (49*C) >> 7
E12    coder stage 3                                A + index, threshold A + ((49*C) >> 7)
E13    coder stage 4, the unit's A and C            k, updated A and C written back
E14    coder stage 5                                codeword as an 11-bit value and a length of 1 to 27
E15    packer stage 0                               codeword, the unit's fill (0 to 127) and stream length
E16    packer stage 1, the unit's fill and length   codeword placed to within 8 bits, full-beat flag
E17    the unit's 128-bit buffer, FIFO entries      full beat and partial beat, trailer lengths
E18    FIFO entry, merge output                     trailer beat, earliest full beat on ``cmp_*``
E19    merge output                                 earliest trailer on ``cmp_*``
=====  ===========================================  ==================================================

The per-unit A and C are read in cycle 10 and written at E13, and the same
unit's next sample reads them at least eight cycles later, so no bypass is
needed. The u leading zeros of a codeword are implied by its length, and an
escape codeword is the index with a length of 27. The codeword is placed on a
155-bit window whose top 128 bits are the unit's buffer. A beat is full when
the fill and the length reach 128, and the bits beyond it become the new
buffer. The trailer is written one cycle after the CTU's last sample. In that
cycle the packer holds unit 0's first sample of the next CTU, which can never
produce a beat, so the trailer never meets a third write in one cycle.

Look-ahead
~~~~~~~~~~

For rows 1 and up the look-ahead reads the row above from the SRAMs, forms N,
NW and NE by the boundary rules, and computes R and K. It hands K and wW to the
loop through an 8-entry look-ahead FIFO, which the loop reads in cycle 0.
Row-0 positions take their constants at the loop entry and use no entry.

The look-ahead works in sample order on at most one position a cycle, and its
position counter skips row 0 of every component. The entry of linear position
P is issued only when P <= P_in + 6, where P_in is the position of the input's
next expected sample. The look-ahead also stops at a CTU boundary until the
input accepts the CTU's first sample, because the weights of the new CTU are
known only then. The input and the look-ahead each keep a CTU phase bit for
this. The input's bit toggles when it accepts a CTU's first sample, the
look-ahead's when it issues the CTU's last entry, and an entry is issued only
while the two bits are equal. The look-ahead regains its lead during the
luma row 0 of the new CTU, which takes 512 cycles.

============  ==========  ====================================================
step          edge        contents
============  ==========  ====================================================
issue         T           position, SRAM read of the word that holds NE
window        T + 1       read data or captured word, per-unit window, N, NW, NE
differences   T + 2       R, dN, dNW, and -R (dN at column 0) for the W term
products      T + 3       three 14x11 products with the active weights
FIFO          T + 4       K and wW (0 at column 0)
============  ==========  ====================================================

An entry reaches the FIFO four edges after its issue, and the lead of six
positions brings it there two cycles before the loop needs it. A lead of four
is the least that works. The FIFO holds every entry from the sample in the
input register to the last one issued, at most eight.

The lead also has an upper bound. A word of the row above must be in its SRAM
before the look-ahead reads it. The tightest case is chroma, with 256 cycles a
row, where the lead must stay below about 210 cycles. A lead of six positions
is far inside both bounds, and at row 1 of a component the look-ahead never
reads a word of row 0 that has not yet been written.


SRAMs
-----

Every lane has two 256x32 single-port SRAMs (``fakeram7_256x32`` behind the
``sram_256x32`` wrapper). They hold the reconstructed previous row of all eight
units' current component as a ping-pong pair. Row y of a unit plane is written
into SRAM y mod 2, and row y+1 reads it from there. The last row of each
component is never read and is not written.

============  ===============================================================
field         contents
============  ===============================================================
word w        samples x = 3w, 3w+1 and 3w+2 in bits 9:0, 19:10 and 29:20
bits 31:30    zero
address       {unit[2:0], w[4:0]}
words         22 a unit in luma (w = 0 to 21), 11 in chroma (w = 0 to 10)
============  ===============================================================

The last luma word of a unit holds only x = 63, and the last chroma word holds
x = 30 and 31. Read data appears after the clock edge of the read. It is
captured at the edge after every read, whether the lane stalls or not, and the
SRAM contents are kept through a core reset, because every word is written in
the same CTU before it is read.

The write packer collects three samples of a unit. With the third sample (or
the last column's sample) it pushes the word into the write queue at E9, and
the word can reach the SRAM at E10. The look-ahead reads a word at the first
position that needs it, which is column 0 for word 0 and column 3w-1 for word
w. Writes and reads both come in bursts of eight (one per unit), and on
average each SRAM sees one access every three cycles.

Each SRAM takes one access a cycle. Reads go first, and a write waits in the
queue while its SRAM is being read. A write to the other SRAM goes ahead unless
an older entry waits before it. During row y the look-ahead reads row y-1 from
SRAM (y-1) mod 2 while the writes of row y go to the other SRAM, so the writes
go through at once. At the change to row y+1 both sides meet on SRAM y mod 2.
With P0 the position of (0, y+1, 0) and positions counted at the input, a luma
row change of a sustained stream runs as follows.

=================  ================================  ================================
input position     SRAM y mod 2                      write queue
=================  ================================  ================================
P0-7 to P0                                           word 20 of units 0 to 7 pushed
P0-6 to P0+1       reads of word 0 (column 0)        writes wait, 9 entries at P0+2
P0+1 to P0+8       writes                            word 21 of every unit pushed, 9
P0+10 to P0+17     reads of word 1 (column 2)        nothing pushed, 8 entries wait
P0+18 to P0+25     writes                            empty at P0+26
P0+25                                                first word of row y+1, other SRAM
=================  ================================  ================================

A chroma row change runs the same way with words 9 and 10.

Write-queue depth
~~~~~~~~~~~~~~~~~

The queue grows only in a cycle in which the look-ahead reads the SRAM of the
queue's head and a word arrives. At a row change the first read burst is eight
reads long (one per unit). It finds at most one word in the queue, the one
pushed in the cycle before, because the writes of row y met no read until
then, and it adds at most eight. The second burst (column 2) comes at least 10
cycles after the last word of row y arrived and before the first word of row
y+1 arrives, so nothing is added during it. The 16 positions without a read
between the second and third bursts empty the queue. The write queue therefore
has 9 entries of 39 bits (SRAM select, address and data), and it never
overflows.

A word of row y is next read by row y+1 at least 200 cycles after it is
written, and the queue is empty within 26 cycles of a row change. A read never
needs a word that is still queued, and the queue needs no forwarding. The row
change of a component or a CTU is no harder, because row 0 of a plane reads
nothing and the last row of a component writes nothing.


Stall and beat FIFO
-------------------

Every lane has a beat FIFO of 17 entries of 132 bits (data, unit and last). It
accepts up to two beats a cycle (a full beat and then the partial beat of the
same unit) and gives one. The lane's stall register is set when the FIFO would
have fewer than two free entries in the next cycle, and cleared otherwise.

While stall = 1, every lane stage is frozen through its clock gate. This holds
the input, the look-ahead, the loop, the output data, the coder, the packer
and the SRAM enables. ``smp_ready`` is 0 and ``rec_valid`` is 0. The
``rec_valid`` register is never frozen. Every cycle it loads the valid of loop
stage 8 together with the lane's advance, so a stall never repeats a sample on
the valid-only output.

A frozen stage pushes nothing. While the stall is 0 the FIFO has at least two
free entries, which covers the two beats that can arrive in one cycle, so the
FIFO never overflows. While the stall is 1 no beat arrives, the merge keeps
taking beats, and the stall clears as soon as two entries are free. A stall
therefore never loses or repeats a sample or a beat, and it ends whenever
``cmp_ready`` is 1 long enough.

FIFO depth
~~~~~~~~~~

At the end of a CTU the eight units' last samples come in eight consecutive
cycles, each with its partial beat and possibly a full beat, and the trailer
follows. The end burst is at most 17 beats in 9 cycles, and usually 9 (eight
partial beats and the trailer). The depth was derived for the largest lane
count whose merge can carry the longest stream, four lanes ending in the same
cycle with ``cmp_ready`` = 1. The round-robin merge then takes at least one beat
from each lane every four cycles, two in the nine cycles of the burst.

* The usual 9-beat burst peaks at 9 - 2 = 7 entries, and a depth of 9 would
  be the least that holds it.
* The 17-beat burst, which needs every unit's buffer above 101 bits at the CTU
  end, peaks at 15 entries (by a cycle-by-cycle count in which the merge takes
  a beat from the cycle after it is written, see Four-lane derivative). The
  stall rule allows the depth less two entries without a stall, so 17 is the
  least depth that holds this burst, and the depth of the FIFO.

At three lanes the merge takes a beat from each lane every three cycles. Of
three aligned lanes, two get three beats taken during the burst and one gets
two, so the 17-beat burst peaks at 14 entries in two lanes and at 15 in the
third, which the depth of 17 also holds. The ``endburst`` bench run ends
17-beat bursts in every lane together, with ``cmp_ready`` at 1 and senders that
never pause, and prints its longest CTU as ``FIGURE cycles_per_ctu``, which
sign-off holds to 6,144 as ``bench_max_cycles_per_ctu``.

Outside the end burst a lane produces at most 27/128 beats a cycle, 0.21, so
three lanes need at most 0.63 beats a cycle from the merge and four lanes
0.84, against the one beat a cycle that it gives. At five lanes the longest
stream needs 1.05 beats a cycle. Five lanes stall whenever their average
codeword exceeds 25.6 bits, for about 5% of the cycles when every codeword has
27 bits. The sustained workload is far below that.


Configuration transfer
----------------------

Firmware writes the nine weights and the three error bounds into staging
registers in the ``hclk`` domain and then writes APPLY. The transfer to the
core is a four-phase handshake.

1. APPLY with PENDING = 0 copies the staging registers into holding registers
   and sets the request. APPLY with PENDING = 1 is refused and sets REFUSED.
2. The request crosses to ``clk`` through a two-flop synchronizer. When the
   synchronized request is 1 and the acknowledge is 0, the core copies the
   holding registers into its next configuration and sets the acknowledge.
3. The acknowledge crosses to ``hclk`` through a two-flop synchronizer. When
   it reads 1, the request drops.
4. When the synchronized request reads 0 and the next free number rests (see
   Configuration numbers), the core clears the acknowledge.

PENDING is 1 while the request or the synchronized acknowledge is 1, and also
in the first seven ``hclk`` cycles after ``hresetn`` rises. The holding
registers have no reset and change only on an accepted APPLY. The acknowledge
synchronizer flops have no reset either, because an AHB reset must not hide an
acknowledge that is still on its way.

The core copies the holding registers at the third ``clk`` edge after the
request rises, or at the fourth (4.7 ns) when the first synchronizer flop needs
an extra edge to resolve. Without a reset the holding registers cannot change
under a copy. An accepted APPLY needs PENDING = 0, which comes only after the
acknowledge of the previous request has risen, reached ``hclk`` and fallen
again, long after the copy.

An AHB reset breaks this chain, because it clears the request but not the
transfer that the request has started. The reset edge below is the first
``hclk`` edge at which ``hresetn`` is 0. A request raised at the edge before it
still lasts one ``hclk`` cycle, which spans at least two ``clk`` edges, so the
core's synchronizer can still capture it. The core then copies the holding
registers up to 4.7 ns after the request rose, and its acknowledge can still
be on its way to ``hclk`` or too short to be seen there. PENDING made of the
request and the synchronized acknowledge alone could read 0 in the first
cycles after the reset, and an APPLY there would change the holding registers
while the core copies them, which gives a mix of two configurations. The
register file therefore holds PENDING at 1 for seven ``hclk`` cycles (17.5 ns)
after ``hresetn`` rises and refuses APPLY during that time.

The guard outlasts every transfer from before the reset. After the reset edge
the synchronized request falls within three ``clk`` edges, the acknowledge one
edge later (4.7 ns after the reset edge) and the synchronized acknowledge
within three more ``hclk`` edges, about 12 ns after the reset edge in all.
Counted in periods, the copy comes within four ``clk`` periods of the reset
edge and the synchronized acknowledge within three ``hclk`` periods of the
copy, which the seven cycles of the guard cover as long as the ``clk`` period
does not exceed the ``hclk`` period. An acknowledge that is still 1 at the end
of the guard, because the next free number has not yet rested, has reached
``hclk`` by then, so PENDING = 0 after the guard also means a resting number.
The first APPLY that can be accepted after the shortest reset takes effect
eight ``hclk`` edges (20 ns) after the reset edge. After the seven cycles PENDING
again follows the request and the synchronized acknowledge. The same holds
after the power-on reset, which asserts ``hresetn``.

A request that was raised before the AHB reset may or may not reach the core,
so the core ends with the old or the new configuration, never a mix. Firmware
checks PENDING and repeats APPLY after an AHB reset.

Each lane loads the next configuration into its own active copy on the edge
at which its input accepts the first sample of a CTU, and that sample already
uses the new copy. A CTU is always coded with one configuration. A copy into
the next configuration on the same edge reaches the lane at its following CTU.
After reset the next configuration and every active copy hold zero weights
and m = 0, which codes losslessly with p = R.

Configuration numbers
~~~~~~~~~~~~~~~~~~~~~

Firmware sees neither the lanes' CTU starts nor the synchronizer delays, so
with APPLY in traffic two lanes can code CTUs of the same frame position with
different configurations. A decoder must know which. Every configuration
therefore carries an 8-bit number, which the trailer of each CTU reports.

A number can be given to a new configuration only when no CTU that carries it
is still inside the block, or the decoder takes the wrong configuration for
that CTU. The register file sees no lane, and an AHB reset clears it while the
lanes go on coding, so the core keeps the numbers. It holds the next free
number in eight registers on the acknowledge's reset leaf, 1 after a core
reset. Each lane compares it with its active number and with the number kept
for its last trailer, and the core compares it with the next configuration's
number. While any of them is equal, the next free number steps up by one a
``clk`` cycle, from 255 to 1 and never to 0. A number is added to those in use
only by a copy into the next configuration, so the next free number moves only
after a copy that gives it, and the acknowledge stays 1 until it rests. At most
2L + 1 numbers are in use, so it rests within 2L + 2 edges of the copy, which
the handshake outlasts unless it passes over more than about five.

An accepted APPLY loads the next free number into CONFIG (STATUS[31:24]) and,
with the weights and bounds, into the holding registers. The number crosses
from ``clk`` without a synchronizer, because it rests whenever PENDING = 0,
which an accepted APPLY needs, and one core period bounds its path, as it
bounds the holding registers'. A core reset in the cycle of the APPLY can move
it to 1 and leave a mix of the two values. No number is in use after the
reset, so the mix is free, and the register file takes a 0 as 1 to keep 0 for
the reset configuration.

An AHB reset can come between an accepted APPLY and firmware's read of CONFIG,
while the transfer still reaches the core. When PENDING first falls after an
AHB reset, the register file therefore loads CONFIG from the core's next
configuration number, which rests then as the next free number does, over the
same bounded path. Firmware reads there the number of an APPLY whose CONFIG
read the reset took. The core copies the number with the rest of the
configuration into a ninth register group of the next configuration, which
has the acknowledge's reset leaf. A lane loads it into its active copy with the
weights and bounds.

The next CTU of a lane can start one cycle after the last sample of the
previous one, while that CTU's trailer is built only at the seventeenth edge
after its last sample (see Pipeline). The lane input therefore copies the active number into a register of
its own when it accepts the last sample of a CTU, and the packer builds the
trailer from that register. The register changes again only at the last
sample of the next CTU, 6,144 accepted samples later. Every sample takes at
least one bit and the units hold less than 155 bits each, so by then the next
CTU has sent at least 34 full beats behind the trailer, more than the FIFO and
the merge hold, and the trailer has left at ``cmp_data``. The register is
reset with the lane front, so that the comparison with the next free number
never meets an unknown value. The numbers take 32 registers in the register
file and the core (CONFIG, the holding registers, the next configuration and
the next free number) and 16 in each lane.

Status transport
~~~~~~~~~~~~~~~~

Each lane keeps a 3-bit Gray count of its tag errors in ``clk``. The count
crosses to ``hclk`` through two flops a bit, and TAGERR[i] is set whenever the
synchronized count differs from its value in the previous ``hclk`` cycle.
During an AHB reset the previous value follows the synchronized one, so errors
during an AHB reset are not reported. A lane is ACTIVE from accepting the first
sample of a CTU until accepting its last. ACTIVE crosses through two flops and
is read directly.


Clocks
------

=========  =====  ==========  =====================================  ===========
clock      port   ``func``    relation                               ``shift``
=========  =====  ==========  =====================================  ===========
``clk``    clk    1.176 ns    core, every lane, merge, core side     10 ns
``hclk``   hclk   2.5 ns      register file, asynchronous to clk     10 ns
=========  =====  ==========  =====================================  ===========

The two clocks are asynchronous in both modes. Two kinds of signal cross
between them, and each is constrained by a datapath-only maximum delay of one
``clk`` period (1,176 ps) instead of being cut. Their hold checks are cut,
because hold has no meaning between the two clocks.

* The request, the acknowledge, the ACTIVE bits and the Gray counts pass
  through two-flop synchronizers (``sync_2ff``). The bound keeps the skew
  between the bits of a Gray count well below one ``hclk`` period, so that
  the synchronized count never moves by more than one step at a time.
* The holding registers feed the next configuration without a synchronizer.
  They load on the edge at which the request rises and stay still until the
  acknowledge returns, and the copy comes at least two ``clk`` edges after the
  request rises, so one period leaves at least one period of margin.

Every other path stays within one clock. Setup uncertainty is 35 ps and hold
uncertainty 8 ps. Setup is checked at SS with 5% OCV, and hold also at FF. The
SRAM has a typical-only timing view and takes a 10% derate instead of 5%.
Sign-off timing of the routed layout of run L3-1 (run S1) gives:

==============================  ==========
figure                          run S1
==============================  ==========
setup slack, ``clk``, SS        +19.1 ps
hold slack, ``clk``, FF         +5.2 ps
setup slack, ``hclk``, SS       +939.7 ps
clock skew, ``clk``             24.3 ps
skew at the port registers      12.0 ps
==============================  ==========

The worst setup path runs in the look-ahead of lane 2, from the component
register through the weight select into the 14x11 products. Paths through the
SRAMs rest on its typical-only view and are estimates.


Resets
------

``rst_n`` resets the core. It is asynchronous and active low, and it must stay
low for at least 8 ``clk`` cycles with ``clk`` running. It enters the two-flop
``reset_sync``, whose flops are cleared asynchronously and are the only
registers on no scan chain. The synchronizer's output is ORed with
``test_mode`` and distributed by ``reset_tree``, two register levels with
4L + 8 leaves (20 at three lanes). Each leaf serves one group: the front,
coder, packer and beat FIFO of each lane, the merge, the six slices of the next
configuration and the acknowledge. A lane front's leaf reaches 215 to 217
sinks (run L3-1), and the fan-out stage copies it and every other register
above 24 sinks after placement. The leaf reset ``rst`` is synchronous and
active high. Only control registers take it (valids, counters, pointers,
state and the configuration). Datapath registers have no reset, and every core
register is a plain D flip-flop that a scan flop can replace.

The leaf reset asserts after the second rising edge of ``clk`` after ``rst_n``
falls, and the leaf registers take their reset values at the third. It
releases after the fourth rising edge after ``rst_n`` rises (the fifth when
``rst_n`` rises within the first flop's recovery and removal window). ``rst_n``
reaches only the two synchronizer flops, and it is bounded to one ``clk``
period in place of a recovery and removal check.

In ``eukelade`` and ``eukelade4``, ``smp_ready`` is not a register of its own
(the ECO build gives it one with the same value in every cycle, see ECO
build). It is the NOR of the lane's stall
register and the lane front's leaf reset, so it is 0 in every cycle in which
the leaf reset is asserted, from the second edge after ``rst_n`` falls, and no
sample is accepted at an edge that resets the input register. The stall
register takes its reset from the lane's beat FIFO leaf, which asserts and
releases on the same edges, and is 0 when the reset ends. ``smp_ready``
therefore rises right after the fourth edge after ``rst_n`` rises (the fifth
in the case above), and the first sample can be accepted at the fifth edge
(the sixth).

A core reset alone drops the samples in flight, returns every lane to the
start of a CTU, returns the next configuration and every active copy to their
reset values and empties the look-ahead FIFO, the write queue, the beat FIFOs,
the merge and the output buffer. It holds ``smp_ready``, ``rec_valid`` and
``cmp_valid`` at 0 until the leaf reset releases. Every leaf and every copy of
a leaf is two registers from the synchronizer, so the position counters, the
valid bits and the stall register leave reset at the same edge as
``smp_ready`` rises. A sample that the sender holds valid across the release
is coded as the first sample of a CTU. ``cmp_last`` is a control
output and has a reset, the only bit of the merge's output register with one.
It is 0 from the third edge after ``rst_n`` falls until the first beat after
the reset. The stream of a CTU in progress ends without its trailer. The
register file is untouched.

An APPLY in progress at a core reset has two outcomes. If the core copied
before its reset asserted, the acknowledge is 1 until the leaf reset clears it,
and the register file can see it before or during the reset. The request then
drops, and the copy is lost with the rest of the core's configuration.
Otherwise the request is still 1 at the release, and the core copies the
holding registers again a few ``clk`` cycles after it. A CTU that
starts at once is then coded with the reset configuration and later CTUs with
the applied one. PENDING returns to 0 in both cases, so firmware cannot tell
them apart, while the trailers show which configuration coded each CTU.
Firmware repeats APPLY after every core reset and waits for PENDING = 0 before
samples are sent.

``hresetn`` resets the register file. It is released synchronously to
``hclk`` and acts as a synchronous reset. An AHB reset alone returns the
staging registers, REFUSED, TAGERR, CONFIG and the request to their reset
values, and CONFIG takes the core's next configuration number when PENDING
first falls after the reset. The holding registers keep their contents, and
the core keeps coding with its configuration and keeps its next free number. A request pending at the AHB reset may or may not reach the
core, which then codes with the old or the new configuration, never a mix.
PENDING reads 1 for seven ``hclk`` cycles after ``hresetn`` rises, and then
while the request or the synchronized acknowledge is 1. APPLY is refused while
PENDING is 1, so no APPLY can change the holding registers while the core
still copies them for a request from before the reset (see Configuration
transfer). The same holds after the power-on reset. Firmware repeats APPLY
after checking PENDING.

A core reset returns the Gray counts to zero, and the register file sees a
change for every lane whose count was not zero. TAGERR can therefore be set by
a core reset alone.


Modes and scan
--------------

The block has two modes. In ``func`` both clocks run at their functional
periods. In ``shift`` both run at 10 ns (100 MHz), ``scan_en`` = 1 and
``test_mode`` = 1, which holds the internal core reset inactive.

Every register is a scan flop on one of 16 chains, except the two
``reset_sync`` flops. Chains 0 to 14 hold ``clk`` registers and chain 15 holds
the ``hclk`` registers. No chain crosses a clock domain. The chains are
stitched by location after the first global placement and run from
``scan_in[i]`` to ``scan_out[i]``. In the RTL ``scan_in`` is unread and
``scan_out`` is tied to 0.

A clock gate (``clock_gate``, an ICGx1 cell with its test enable on
``scan_en``) sits on every pipeline stage, every per-unit register set and
every FIFO entry. The gates are open throughout scan shift. A register behind a
gate loads on every edge of its gated clock and has no enable of its own for
the same condition.

Run L3-1 has 19,817 scan flops on its 16 chains, the 19,554 flops that
replaced plain ones and 263 copies made by the fan-out stage. Each ``clk``
chain holds 1,299 or 1,300 flops and the ``hclk`` chain 331. One shift load
takes 1,300 cycles, 13 us at 10 ns.


Floorplan and clocking
----------------------

Data flows from west to east. The lanes lie in horizontal bands, lane 0 to the
north. Each band has its sample inputs on the west edge and its ``rec_*`` pins
on the east edge. From west to east a band holds the look-ahead and the SRAM
interface, the loop kept compact, the coder and the packer, and the beat FIFO
next to the merge. The merge sits in the middle of the east side beside the
``cmp_*`` pins. The register file sits in the middle of the south side beside
the AHB pins, where the clock, reset and scan ports also enter.

The six SRAMs (8.36 by 42 um) stand in the west third, flush with the west
core edge, lanes 0 and 1 in a row along the north core edge and lane 2 along
the south core edge. The SRAM pins lie on the west edge in R0. A lane's two
SRAMs are placed in MY and R0 so that their pin edges face one channel at
least 14 um wide, which holds that lane's look-ahead and SRAM interface (150
SRAM pins). In the north row lane 1, whose band is the middle one, stands to
the west, so that its channel opens towards its own band, and lane 0 stands
east of it, next to its loop. Every SRAM has a 2 um halo and is
never rotated. The SRAMs block M1 to M4, and wires pass over them on M5 to M7.
In run L3-1 the north row spans x = 2.16 to 64.09 um and the south row x =
2.16 to 32.98 um, and the channels are 14.10 um wide.

The router uses M2 to M7 for signals and M4 to M7 for the clock. M7 runs
north-south, and every third M7 track, at x = 0.016 + 0.192k um from the die's
west edge, is kept for the encoder's reference-fetch bus, which crosses the
macro. These tracks carry no shape of the block, and the abstract leaves them
open. The east-west buses run on M4 and M6, which are not reserved, and the
reservation costs a third of M7's north-south capacity (10.4 of 15.6 tracks
per um are left). The merge's gathering of three lanes' beats and the
configuration's path to the lanes are the main north-south traffic.

The power grid has M1 and M2 rails, M5 and M6 straps, thin M7 straps on free
tracks only, and M8 and M9 straps. The M9 straps are the block's supply pins.
The SRAMs' M4 supply pins are joined by M5 straps. The M8 straps are centred
in the core height and stay clear of its top and bottom edges, because the thin
M7 straps end at those edges, and a via from M7 to an M8 strap over the end of
an M7 strap has no M7 enclosure beyond it (two such errors in run S1, before
this change). Static IR drop must stay
within 3% per rail, with each SRAM counted at 2 mW. Run S1 gives 1.78% (12.5
mV) at a power of 43.9 mW in the workload. Both figures are estimates, because
the SRAM has a typical-only Liberty view and is counted at 2 mW.

The clock enters at the south middle. The tree is built from the ``clk`` pin
to the clock gates and from the gates to the registers, with the gates placed
beside the stages they serve. The synchronized reset goes through
``reset_tree``, and the fan-out stage copies every register that still drives
more than 24 sinks after placement (see Register copies).


Register copies
---------------

No register may drive more than 24 sinks. Synthesis leaves some registers above
that: the reset leaves and the stall registers, the valid and select bits that
a whole stage or buffer reads (the packer's ``trailer_valid`` and the merge's
``skid_valid`` reach about 280 sinks), and the look-ahead's differences, each
bit of which feeds a row of a product. The fan-out stage of the layout
flow (``flow/clone.tcl``) copies them after the first global placement and
scan stitching. A copy is a scan flop of the register's own cell on the
register's data, clock and scan enable nets, and it takes over the loads of one
region of the block. In run L3-1 the stage made 263 copies of 151 registers,
among them one copy of each lane's stall register (33 to 35 sinks) and nine of
each lane front's reset leaf (215 to 217 sinks), and the largest register
fanout left was 24.

Choice of registers
~~~~~~~~~~~~~~~~~~~

The sinks of a register are the input pins and ports that its output reaches,
counted through buffers and inverters (cells whose names start with ``BUF``,
``HB``, ``INV`` or ``CKINV``), with the polarity at each. The buffer in front
of a ``scan_out`` port counts as a sink, because it stands for the port. The
stage takes the scan chains apart before it counts, so a register's loads do
not include the scan input of the next flop on its chain. Loads are split into
groups of at most 23, which leaves room for the one scan input that the
register and every copy drive again once the chains are restitched.

A register is copied for fanout when it has 24 loads or more, that is more than
24 sinks with its scan input. In the first pass a register with 4 to 23 loads
is also copied once for timing, when its output misses setup at the placement
estimate and its loads are spread over more than 60 um (the width plus the
height of the box around them). A copy adds a load to the driver of its data
input, so the stage repeats its passes, at most four, until no register is over
the limit. The branch register of the reset tree is copied in the second pass
in this way, after the leaves that it drives were copied in the first.

Division of the loads
~~~~~~~~~~~~~~~~~~~~~

The number of groups starts at the register's loads divided by 23, rounded up,
and is two for a copy made for timing. The loads are divided as follows.

* Ports, and the register's own inputs where its output comes straight back,
  stay with the register.
* The data inputs of one register and of its copies (D pins of instances whose
  names agree up to the ``_clone`` suffix) move together as one bundle, so
  that a copied register and its copies keep one data net.
* The bundles are split by recursive bisection. Each cut runs across the wider
  side of the box around the bundles and gives each side a share of the loads
  in proportion to the groups that it will hold. When a part still has more
  than 23 loads, the number of groups grows by one and the split is made again.
* The part whose centre lies nearest the register stays with it, together with
  the ports and the feedback above. The stage stops with an error if these
  come to more than 23 loads.
* Every other part gets one copy, placed at the centre of its loads and named
  after the register with ``_clone`` and a number. Loads that the register
  reached through an odd number of inverters are driven through one new
  inverter beside the copy, and buffers and inverters left without loads are
  removed.

Scan chains and the copy list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the copies are made, every scan input and every ``scan_out`` buffer is
disconnected. Once the copies stand, the chains are stitched again by location,
exactly as after global placement, with each copy on a chain of its clock
domain, so the chains of each clock stay within one flop of each other in
length. The stage then counts the sinks of every register again and stops with
an error if any has more than 24. It writes the chain list that the scan shift
check reads, and it lists each copy in ``clones.txt`` in the layout folder with
the register, the copy, the register's sinks before copying (its scan input
included), the loads moved to the copy and the reason (fanout or timing).

Proof of the copies
~~~~~~~~~~~~~~~~~~~

A copy of a register without reset, behind a clock gate that has not yet opened,
can power up unlike its source. Two loads of what the RTL calls one register can
then see different values, which no start state of the RTL gives, and a proof
of the copied netlist against the RTL ended without an answer (run record
*Equivalence of the placed netlist*). The proof is therefore split in two, with
the copied netlist (placed or final) as the golden side of the second step:

============  ==============================  ==========================  ================
proof         golden                          candidate                   make target
============  ==============================  ==========================  ================
``stitched``  RTL                             netlist after scan          ``lec``,
                                              stitching, before copies    ``lec-final``
``copies``    last netlist through placement  stitched netlist            ``lec``
``final``     final netlist                   stitched netlist            ``lec-final``
============  ==============================  ==========================  ================

A pass of the second step shows that the two netlists agree wherever each copy
powers up like its source. Scan outputs are taken off both sides and
``scan_en`` is held at 0. With the scan outputs kept, the proof of the placed
netlist found a difference at ``scan_out[0]``, which the restitched chains can
explain but which was not traced further. The chains are tested by the scan
shift simulation instead.

Sign-off compares the final netlist with the synthesized one (its equiv check),
which follows the copies, and with the RTL register by register (its rtl
check). The rtl check pairs every kind of copy on its own, but not all of them
at once, and a register that reads an unpaired copy then loses its partner too
(runs I0 to I19). The registers that the stage copies are therefore listed
under ``[[retimed]]`` in the sign-off configuration, so that what they feed is
compared over the check's random runs instead of by proof. The list holds the
151 registers of layout L4-3, and the derivative's list the 200 registers of
its layout F4-3. ``scripts/retimed_list.py`` writes a list from the layout's
``clones.txt``, and ``make check-retimed`` fails when the configuration's
first ``[[retimed]]`` entry and the copy list differ. At four lanes the copies
alone were not enough: the look-ahead's packing registers and the packers'
octet registers of every lane, copied or reading copies, still had no partner
(run S9). The derivative's configuration lists these register families in a
second entry, with which the check passed (run E2, 6,636 of 79,383 compare
points on random cycles). The proofs above stand beside it.

.. include:: cloning_results.rst


Sizes and margins
-----------------

The sizes below were first derived from estimates. Where a run has since
measured a figure, the measured figure is given with the run that made it, and
what is still an estimate is marked as such.

Loop budget
~~~~~~~~~~~

The time left for logic in each loop stage was estimated from the library
figures:

===============================================  ==========
item                                             ps
===============================================  ==========
clock period                                     1,176
clock to QN of SDFHx1 at SS, loaded              -110
setup of SDFHx1 at SS                            -30
setup uncertainty                                -35
5% OCV on the data and clock paths               -55
logic per stage                                  946
logic of eight stages                            7,568
===============================================  ==========

The loop's logic was estimated at about 2.8 ns: 800 ps for the W select and
the 10x14 multiply with K in its tree, 800 ps for the 11x17 reciprocal multiply
with the final adder, 400 ps for the 11x5 multiply and about 150 ps for each of
the five adders and clips. Spread over eight stages this is about 350 ps a
stage, which leaves about 600 ps of slack at each (estimates). The routed
layout of run L3-1 gives every stage between 733.4 and 766.2 ps of slack.

Every stage's worst slack must be positive and within 150 ps of the others.
The cut in the cycle table gives the stages about equal logic depth.
Synthesized alone against 300 ps, the eight stages arrive within 42 ps of each
other (run record *Loop stage balance*). Timed only against the period, however, synthesis trades the spare time
for area and builds the carry-propagate adders of some stages (3, 4, 6 and 8)
as ripple chains, while the carry-save stages cannot slow down, and the stage
slacks spread over 500 ps. Synthesis and the layout flow therefore hold every
path into a loop stage register to 450 ps (``loop_balance.sdc``). The bound
only tightens the functional constraints, and sign-off does not read it.
Because it is the tightest constraint that the layout flow times, the flow's
own setup slack reads about +2 ps in run L3-1, while sign-off reports +19.1 ps
against the period (run S1). In a synthesis of the same RTL the bound cost 976
cells (51,320 to 52,296).

=================================  ==========  ===========
loop stage slack, lane 0, SS       worst (ps)  spread (ps)
=================================  ==========  ===========
synthesis, no bound, ideal clock   203.6       559.6
placed, no bound (run P7)          130.5       582.8
synthesis, bound, ideal clock      764.5       44.4
routed, bound (run L3-1)           733.4       32.8
=================================  ==========  ===========

The routed table of lane 0 in run S21 was timed on the extracted layout with
the functional constraints. Stage 8 holds the ``stage8_*`` output registers
and the eight units' W registers (``g_west[u].value``), which ``recon`` loads
and the next W select reads, so that the register closing the recursion is
tabled and bounded with its stage:

=====  =========  ==========
stage  registers  slack (ps)
=====  =========  ==========
1      236        762.7
2      74         741.0
3      30         758.8
4      49         746.3
5      129        742.9
6      32         749.4
7      42         749.1
8      107        767.3
=====  =========  ==========

Every stage is positive and the spread is 26.4 ps in lane 0 and at most 46.4
ps in the three lanes, within the specification's 150 ps (the generated
*Loop stage slack* table of each configuration).

Registers and cells
~~~~~~~~~~~~~~~~~~~

The register count of a lane was estimated part by part:

======================================  =========  ======================================
part of a lane                          registers  basis
======================================  =========  ======================================
input, position, tag count, ACTIVE      40         sample, tags, counters
active configuration                    138        nine weights, three bounds
look-ahead row windows                  320        a word and one sample for each unit
look-ahead pipeline                     250        read capture, R, differences, K
look-ahead FIFO                         330        8 entries of K and wW (41 bits)
loop                                    580        eight stages
W registers                             80         8 x 10
output and write packer                 200        ``rec_data``, ``code_*``, pending samples
write queue                             370        9 entries of 39 bits, pointers
coder                                   400        A and C per unit, five stages
packer                                  1,450      127-bit buffer, counts, lengths, beats
beat FIFO                               2,260      17 x 132, pointers, stall
lane total                              6,420
======================================  =========  ======================================

The merge, the register file, the synchronizers and the reset tree were
estimated at about 800 registers, and the block at about 30,000 combinational
cells at four lanes. The first synthesis measured the following:

=========================  =========  =========  =========
figure                     3 lanes    4 lanes    5 lanes
=========================  =========  =========  =========
run                        synth-l3   synth-1    synth-l5
cells                      51,383     68,172     86,225
flip-flops                 19,553     25,832     32,115
SRAMs                      6          8          10
area with SRAMs (um2)      11,392.8   15,106.6   18,968.8
=========================  =========  =========  =========

Each lane adds about 6,280 flip-flops, and about 710 are shared, both close
to the estimate. The cells came out above the estimate of 42,000 at three
lanes and 56,000 at four. Three lanes come nearest 50,000 cells, so ``LANES``
is 3. The synthesis of run L3-1, with the 450 ps bound on the loop, has 52,215
cells.

Area and outline
~~~~~~~~~~~~~~~~

The outline is sized from the synthesized netlist, with every flop counted as
the scan flop that replaces it and the taps that the floorplan inserts. The
floorplan of run L4-1 (netlist of the RTL freeze at db8016c) gives:

==================================================  ===========
item                                                um2
==================================================  ===========
cells, 19,628 flops counted as SDFHx1 (0.3645 um2)  10,886.1
six SRAMs at 8.36 x 42 um                           2,106.7
taps, 36 for every 1,000 um of row (estimate)       96.3
cells, taps and SRAMs                               13,089.1
core at 53% utilization                             24,697
==================================================  ===========

Hold buffers have no allowance. They are placed in the whitespace that 53%
leaves, after the clock tree. The core has rows in steps of eight (2.16 um),
so that both core edges fall on the 0.432 um grid of the SRAM corners, and a
width on that grid. Of the cores whose die lies within 0.01 of 3:2, the
floorplan takes the one whose utilization comes nearest 53%. That core is
193.968 by 127.440 um (24,719 um2), and a margin of 2.16 um on every side gives
a die of 198.288 by 131.760 um (26,126 um2), a ratio of 1.505. The outline is
frozen with the RTL at this size. The floorplan check fails on any other die,
and on a utilization outside 52.5% to 53.5% that ``signoff/pending`` does not
list. With the 17-entry beat FIFOs, global placement starts at 54.11% (layout
L5-3), a miss of the requirements' 53% at the frozen outline.

Utilization is taken at the start of global placement, after the scan flops
replace the plain ones and before the clock tree and the repair. Run L4-1
starts global placement at 52.96%. Its global route has no overflow, with
the tightest area at 84% of what detailed routing can fill. After the clock
tree and its repair the layout holds 66,947 cells at 57.7% (stage report
7_cts of run L4-1), against 69,642 cells in run L3-4.

The earlier outline (runs L3-1 to L3-4, die 199.152 by 136.080 um) added an
allowance of about 6,150 hold buffers to the cells, so global placement
started at 51.00% and the die was 3.8% larger than 53% gives. The floorplan
check's band of 52.5% to 53.5% fails on the L3-4 floorplan.

The north row of SRAMs, with its channels and halos, ends at x = 64.1 um,
within the west third of the core (66.8 um).

Pins and edges
~~~~~~~~~~~~~~

=====  =======================================  ======  ======  ======  ======
edge   ports                                    L = 3   L = 4   L = 5   layers
=====  =======================================  ======  ======  ======  ======
west   ``smp_*`` (17 a lane)                    51      68      85      M4, M6
east   ``rec_*`` (11 a lane), ``cmp_*``         169     180     192     M4, M6
south  AHB (88), clk, rst_n, scan (36)          124     124     124     M5
=====  =======================================  ======  ======  ======  ======

At three lanes the block has 344 signal pins. The pitches are 0.048 um on M4
and M5 and 0.064 um on M6. Pins on the west and east edges alternate between
M4 and M6, and each pair of pins takes 0.064 um of edge. At one pin a track,
three lanes need 1.6 um of the west edge, 5.4 um of the east edge (4.4 um for
the 136 ``cmp_*`` pins) and 6.0 um of the south edge. The flow keeps pins at
least four tracks apart, which takes up to four times these lengths.

The pins are spread over their groups. Each lane's ``smp_*`` pins stay within
its band, a third of the core height (42.5 um), and so do its ``rec_*`` pins.
The ``cmp_*`` pins take the middle third of the east edge, beside the merge,
which is also lane 1's band. The AHB, clock, reset and test pins lie in the
middle 40% of the south edge (77.6 um), near the register file, and the scan
pins lie on the south edge east of the SRAMs.


Four-lane derivative
--------------------

The derivative ``eukelade4`` is the four-lane arrangement that the transcoder
needs for 8K60 4:2:0. Four lanes at 850 MHz code 3.4 Gsamples/s. An 8K60
sequence needs 7680 x 4320 x 1.5 x 60 = 2.99 Gsamples/s, a margin of 13.9%, and
if the last CTU row is coded as a whole row, 120 x 68 x 6,144 x 60 = 3.01
Gsamples/s and a margin of 13.0%. It is built from the same RTL at the RTL freeze
(db8016c) with ``LANES`` = 4. Its top module ``eukelade4`` (rtl/eukelade4.sv)
holds only the instance ``u_core`` of ``eukelade`` with that parameter, so
every register of the derivative has the prefix ``u_core.``. It is released
as its own macro: the GDS top cell, the LEF macro and the Liberty cell are
named ``eukelade4``, and both blocks can stand in one library. Its build
folders end in 4 (build/synth4, build/pnr4), its design file is
designs/eukelade4.json and its sign-off configuration
signoff/eukelade4.toml. The clocks, modes, port budgets, layers and targets
are those of the three-lane block.

Lanes and ports
~~~~~~~~~~~~~~~

=====================  ==========  ============  ===============================
figure                 3 lanes     4 lanes       note
=====================  ==========  ============  ===============================
``smp_*`` pins         51          68            17 a lane
``rec_*`` pins         33          44            11 a lane
``cmp_*`` pins         136         136           ``cmp_lane`` 2 bits in both
AHB, clock, scan pins  124         124
signal pins            344         372
SRAMs                  6           8             two a lane, 256 x 32
reset tree leaves      20          24            4 a lane and 8 shared
ID register            0x45524603  0x45524604    0x45524600 plus the lane count
=====================  ==========  ============  ===============================

The lane buses widen as the Ports table of the interface gives for L = 4.
``cmp_lane`` stays 2 bits wide and carries lanes 0 to 3. STATUS shows ACTIVE
in bits 11:8 and the tag errors in bits 19:16.

Synthesis of the derivative (run F4-1) gives 69,860 cells, of which 25,923
are flip-flops, and 15,307.1 um2 with the eight SRAMs. The first synthesis at
four lanes, before the configuration numbers, had 68,172.

Merge and output stall
~~~~~~~~~~~~~~~~~~~~~~

The merge serves the four lanes in turn. Each cycle it takes a beat from the
first lane with a beat waiting, searching from the lane after the one it
served last (after a reset, from lane 0), so with all four lanes waiting it
serves them in the order 0, 1, 2, 3, 0. A lane is therefore served at least
once every four beats that the merge takes.

Outside the end burst four lanes need at most 0.84 beats a cycle against the
merge's one. A beat written into a FIFO at an edge can be taken from the next
cycle on. When four lanes end a 17-beat burst together, the merge takes 8
beats in the nine cycles of the burst, two from each lane, so every lane peaks
at 15 entries, which the 17-entry FIFO holds without a stall (see FIFO depth).
The usual 9-beat burst peaks at 7 entries at most.

Floorplan
~~~~~~~~~

The derivative keeps the floorplan rules of the three-lane block. The lanes
lie in four horizontal bands of 36.72 um, lane 0 to the north, each with its
``smp_*`` pins on the west edge and its ``rec_*`` pins on the east edge. The
``cmp_*`` pins take the middle third of the east edge, beside the merge, and
the AHB, clock, reset and test pins the middle 40% of the south edge, beside
the register file. The scan pins lie on the south edge east of the SRAMs.

The eight SRAMs stand in two rows against the west core edge, one along the
north edge and one along the south edge. Each row holds two lanes' pairs, in
MY and R0 so that the pin edges of a pair face one channel of at least 14 um.
The lane nearer the middle of the core stands to the west of its row, so that
its channel opens towards its own band, and the outer lane stands east of it,
next to its loop:

=====  =======  ============  =========================================
row    lanes    band covered  channel opens towards
=====  =======  ============  =========================================
north  1, 0     lane 0        lane 1 (west pair), lane 0 (east pair)
south  2, 3     lane 3        lane 2 (west pair), lane 3 (east pair)
=====  =======  ============  =========================================

The SRAMs are 42 um tall, more than a band, so each row covers its outer
lane's band and 5.28 um of the next. Each row ends near x = 64 um, within the
west third of the core (74.4 um). The SRAM pairs of lanes 1 and 2 stand in
the neighbouring outer band.

Four lanes bring four beat FIFOs (17 entries, 2,244 flops each), their packers and the
merge together in the middle of the east side. Placed like the three-lane
block, that region left one M4 gcell edge over its adjusted capacity at global
routing (run F4-1), so the derivative's global placement also works from a
routing estimate and makes room where the estimated routes exceed 0.8 of the
capacity. The tightest gcell then reaches 93%, and no edge is over its
capacity (run F4-3). With 17-entry FIFOs and the pins of the released
abstract, ``eukelade4`` places at a density of 0.60 with each FIFO cell padded
by a site on both sides and routes with 0.15 of reserve on M4 and M6 (run
F5-14), and ``eukelade4_lp`` places at 0.58 (run LP-9).

The loop check judges the stages of every lane, and the loop stage table of
the derivative gives lane 1 stage by stage. Its loop stage registers (619
without the W registers) stand 55.9 um on average and 75.3 um at worst from the pin edge of their SRAM
pair, against 40.6 to 48.3 um and 60.5 to 67.8 um in the other lanes (placed
layout of run F4-3, ``scripts/sram_nets.py --loop``). Lane 2's nets on SRAM
pins are the longest at placement (21.5 um on average against 17.5 to 21.0
um), but its loop stands nearest its pair.

Outline
~~~~~~~

The outline is derived by the rule of the three-lane block (see Area and
outline) from the derivative's netlist and frozen with it. The floorplan of
run F4-1 gives:

==================================================  ===========
item                                                um2
==================================================  ===========
cells, 25,923 flops counted as SDFHx1 (0.3645 um2)  14,444.4
eight SRAMs at 8.36 x 42 um                         2,809.0
taps, 36 for every 1,000 um of row (estimate)       127.8
cells, taps and SRAMs                               17,381.2
core at 53% utilization                             32,795
==================================================  ===========

The core is 223.344 by 146.880 um (32,804.8 um2, 68 steps of eight rows), at
52.98% utilization, and the die 227.664 by 151.200 um (34,422.8 um2), a ratio
of 1.506. The die lies inside the window of 33,400 to 35,400 um2 of the
derivative's limits. The outline is frozen at this size, and the floorplan
check holds the derivative to it and to a utilization of 52.5% to 53.5% at the
start of global placement, unless ``signoff/pending`` lists the miss. With
the 17-entry beat FIFOs it starts at 54.02% (``eukelade4`` and
``eukelade4_eco``, layout F5-14) and 54.00% (``eukelade4_lp``, layout LP-9),
a miss of the requirements' 53%.

Broadcast nets
~~~~~~~~~~~~~~

The configuration (126 weight bits, 12 bound bits and the 8-bit number), the
core reset and ``scan_en`` reach every lane, and the output stall reaches every
stage of its own lane.

=======================  =====================================  ========================
register or port         loads at four lanes                    at three lanes
=======================  =====================================  ========================
configuration bit        one active copy in each lane, 4        3
reset tree branch        16 lane leaves and 8 shared, 24        20
lane reset leaf          one lane's stage registers             the same
stall register           its lane's clock gates and enables     the same
``scan_en``              every scan flop and clock gate         the same, a quarter less
=======================  =====================================  ========================

The configuration is registered in ``u_cfg_sync`` and copied into each lane's
active configuration at a CTU start, so a configuration bit has five sinks
with its scan input and is not copied. The reset tree gives every lane four
leaves of its own, each two registers from the synchronizer, so no reset leaf
drives more than one lane. The branch register that drives the leaves has 24
loads, 25 sinks with its scan input, so at four lanes it is copied in the
first pass already, and again once the leaves' own copies are added. Each
lane's stall register drives the clock gates of its own stages and is copied
as at three lanes. ``scan_en`` is a port, so the fan-out stage does not handle
it. The clock tree stage buffers it as a tree of at most 24 loads a net (14
levels in run F4-1). The fan-out stage copies every register that still
drives more than 24 sinks after placement and gives each copy the sinks
nearest to it (see Register copies). Its result for the derivative is the
derivative's register-copy table below, and the copied registers of the
derivative are listed for sign-off's rtl check from the derivative's own copy
list. Where each of these nets goes at placement, before and after the copies,
is reported by ``make pnr-broadcast-nets DESIGN=eukelade4`` (run record
*Layout of the four-lane derivative*).

.. include:: cloning_results_eukelade4.rst

Power grid
~~~~~~~~~~

The grid follows the rules of the three-lane block, and its strap counts
follow from the derivative's core. The M8 straps are spread at half their
pitch over the core height and kept to an even count, so the 146.880 um core
gets 14 M8 straps where the three-lane core gets 12, and the M9 straps, which
are the supply pins, follow the core width at their pitch. With eight SRAMs
at 2 mW and four lanes the block draws about a third more than the three-lane
block, which draws 44.0 mW in the workload (run S7), and the static IR drop
must stay within 3% per rail. Sign-off run S10b gives 1.89% (13.2 mV) on VDD
and 2.25% (15.8 mV) on VSS at 58.7 mW in the workload, below the three-lane
block's 2.13% and 2.40% (run S7), since the taller and wider core carries 14
M8 and 21 M9 straps where the three-lane core carries 12 and 18. Both figures
are estimates, because the SRAM has a typical-only view and is counted at 2 mW.

Spare cells
~~~~~~~~~~~

The derivative's base layout carries spare cells, so that a late fix can be
made in the metal layers alone. A small fix needs a register, a gate or two
in front of it, an inverter or buffer, a constant, and sometimes a delay cell
for hold. The set below gives every cluster those kinds, about one spare for
every hundred placed cells in all.

=============  ==========================  ===========  =====================================================
kind           cell                        per cluster  use
=============  ==========================  ===========  =====================================================
register       SDFHx1                      2            a new register, scanned and on the clock tree
NAND2, NOR2    NAND2x1, NOR2x1             2 each       any small function in two levels
inverter       INVx2                       2            a polarity, since the flops have only QN
buffer         BUFx2                       2            a long wire or a split load
AND2, OR2      AND2x2, OR2x2               1 each       a term in front of a taken flop without an inverter
AOI21, OAI21   AOI21x1, OAI21x1            1 each       a set or clear term
multiplexer    AO22x1                      1            with an inverter, since the library has no multiplexer
XOR2           XOR2x1                      1            a compare bit or a polarity flip
hold delay     HB1xp67                     2            a hold fix on a changed path
tie            TIEHIx1, TIELOx1            1 each       a constant
holding tie    TIELOx1                     2            holds the cluster's 32 inputs low, 16 each
=============  ==========================  ===========  =====================================================

A cluster holds 20 spares and its two holding ties. The clusters stand on a
regular grid of pitch at most 35 um, so that no point of a grid cell lies
more than 35 / sqrt(2) = 24.7 um from the cluster at its centre. The core of
223.344 by 146.880 um gets 7 columns of 31.9 um and 5 rows of 29.4 um, and no
placed cell lies more than 21.6 um from a cluster. A grid point that falls
inside an SRAM or its 2 um halo moves to the nearest point 2 um outside it.
Four more clusters stand at the centre of each lane front's input stage,
where the sample interface is made, and two more 12 um north and south of the
merge's centre, where the four beat FIFOs meet. That gives 41 clusters and
902 cells, 1.2% of the placed cells, with 96.2 um2 of area (run F4-4).

``flow/spares.tcl`` places the clusters after global placement, by query of
the core, the SRAMs and the registers of the lane fronts and the merge. Each
cell takes the nearest free site in the rows around its cluster's point, is
named ``spare_CLUSTER_KIND_N`` and is fixed. Every input is tied low by the
cluster's holding ties and every output stays open. The spare gates and the
holding ties are dont_touch, so that the repairs neither remove nor size them
and the tie repair does not split their ties. The placer then spreads the
cells around the fixed clusters again with the same aims, since the first
pass could not see them.

The spare flops are clocked by ``clk`` from the start, so the clock tree
stage balances them with the other 26,000 flops. An ECO in the metal layers
cannot add clock buffers, and hooking a flop onto the tree afterwards would
change the skew of the leaf it joins. Their scan enable is ``scan_en`` and
the scan stitching places them in the ``clk`` chains by location, so that a
register that an ECO takes stays on its chain and scanned. The flops are left
free of dont_touch, which would stop the tree builder.

The start utilization that the floorplan check measures is taken before
global placement, so the spares do not count in it. With them it would rise
by 96.2 / 32,804.8 um2, 0.29 points.

ECO build
---------

The ECO build ``eukelade4_eco`` is the four-lane derivative with one change at
the sample port. Each lane's ``smp_ready`` is driven by a register of its own
in place of the NOR of the lane's stall register and the lane front's leaf of
the core reset (see Resets). The register is a plain flip-flop on ``clk`` with
no clock gate and no reset. At every edge it loads the NOR of the values that
the stall register and the leaf load at the same edge. Neither of the two
stands behind a clock gate, so these values are their D inputs.

====================  ============================================  ==========================================================
register of lane i    value loaded at every edge of ``clk``         RTL name
====================  ============================================  ==========================================================
stall                 0 while the beat FIFO's leaf reset is 1,      ``u_core.g_lane[i].u_lane.u_back.u_fifo.stall``
                      otherwise 1 when the FIFO would have fewer
                      than two free entries in the next cycle
front leaf reset      the reset tree's branch                       ``u_core.u_reset_tree.rst[4i]``
``smp_ready``         NOR of the two values above                   ``u_core.g_lane[i].u_lane.u_front.input_stage.smp_ready``
====================  ============================================  ==========================================================

``smp_ready`` therefore shows the same value as in ``eukelade4`` in every
cycle from the first edge of ``clk`` on, during and after a core reset as
well, and the edges that Resets gives for it are unchanged. Before that first
edge both forms show what their registers powered up with, which is undefined. The port is now the output of a register. Its output
delay is the clock-to-output delay of that register and the route to the pin,
within the unchanged ``smp_*`` output budget. The NOR of the next states stands
in front of the register, so the path into the new register is one gate longer
than the path into the stall register, and the reset tree's branch register
drives one more gate a lane. Inside the lane, the input stage still accepts a
sample by the NOR of the stall register and the leaf themselves, as before, so
that the layout's ECO leaves that logic as it is and every other register keeps
its next-state function. The ports, the cycle behaviour of every port and every other
register are those of ``eukelade4``. The layout builds the register and its
NOR from a spare flip-flop and spare gates with changes in the metal layers
only, which is why the RTL keeps exactly this logic.

In scan shift the stall register and the leaf load chain data, so
``smp_ready`` can differ from their NOR until the first capture edge, after
which the three registers agree again.

The RTL of the build is the frozen RTL with the ECO's patches applied.
``make eco-rtl`` copies rtl/ to build/eco/rtl, applies the patches of eco/ in
name order and stops when one does not apply, and designs/eukelade4_eco.json
names the patched copies. The patch smp_ready_register.patch carries the two
next states to the lane input through new ports. The stall register and each
leaf load the same signals, so the ready register cannot drift from them.

==============================  =========================  =====  ======================================================
module                          port                       dir    value
==============================  =========================  =====  ======================================================
``reset_tree``                  ``rst_next[LEAVES-1:0]``   out    what each leaf loads at the next edge
``beat_fifo``, ``lane_back``    ``stall_next``             out    what the stall register loads at the next edge
``lane``                        ``rst_front_next``         in     ``rst_next[4i]`` of the reset tree
``lane_front``, ``lane_input``  ``rst_next``               in     the front leaf's next state
``lane_front``, ``lane_input``  ``stall_next``             in     the stall register's next state, from the lane back
==============================  =========================  =====  ======================================================

The testbench passes its twelve runs at four lanes on the patched RTL (run P1
of the run record *Spare cells and the ECO of the ready outputs*), and in the
ECO's sign-off run S14 it kills 30 of 30 and 18 of 20 mutants of the patched
RTL and covers every line and branch.
Synthesis of the patched RTL gives 70,059 cells and 25,927 flip-flops, and the
equivalence checker proves the netlist equal to the patched RTL (run P4).

Synthesis of ``eukelade4`` (run F4-1) gave 25,923 flip-flops, four fewer. In
the netlist of run P4 the D input of each lane's ready register is a
NOR2 of the D inputs of that lane's stall register and of ``rst[4i]``.


Low-power revision
------------------

The low-power revision ``eukelade4_lp`` is the four-lane block with the ECO's
ready register and a clock gate in front of each SRAM. It takes the slot of
release 1.2 at the top: the same ports, pins, pin order and outline, the same
cycle behaviour at every port, and the same names (GDS top cell, LEF macro and
Liberty cell ``eukelade4``). The top carries eight instances, so every
milliwatt of the block counts eight times there. The revision must draw at
most 50.0 mW in the sustained workload, 15% under the 58.85 mW of release 1.2,
and meet every limit of ``eukelade4`` with no loss of timing margin.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Sign-off measures power at the typical corner (TT, 0.7 V, 25 C) with the
activity of the workload run on the final netlist, 22.6 us or about 19,200
cycles of ``clk``. Each SRAM is counted at the specification's 2 mW on top of
what its Liberty view gives. That view charges 1.345 pJ on each edge of the
clock pin with no condition on ``ce_in``, so an SRAM that is clocked on every
cycle draws 2.29 mW at its clock pin whether it is accessed or not.

``make power-breakdown`` splits sign-off's figure by group: it reads the routed
DEF with the libraries, TT parasitics, port constraints and workload activity
of sign-off's power check, gives each instance its group, and times each
register and SRAM a second time with every pin but its clock pin held, which
gives the clock pin's share. The table below is the breakdown of release 1.2's
layout E4-1, rebuilt at commit 4841f83 with the same checksum as in
run S16, from the power check of run B7 (58.849 mW, the figure of S16). Its
total equals sign-off's to 0.01%.

.. include:: power_breakdown_e41.rst

The SRAMs take 35.3 mW of 58.85 mW, and their clock pins alone 18.3 mW, more
than the clock network and the registers together (15.7 mW). The register
clock pins draw 6.0 mW, although 25,673 of the 25,927 registers sit behind one
of the block's 462 clock gates: a gated one draws about a fifth of the clock
pin power of a free one on average. The largest logic group is the beat FIFO's, 3.4 mW in
15,410 cells, with a further 1.2 mW in the data pins of its 8,448 entry
registers. Each entry loads once in about 580 cycles, but the D inputs of all
sixteen entries of a lane follow the packer's beat bus, which changes with
every code that the packer adds (0.29 toggles a bit and cycle in the
workload), so the entries' input multiplexers and the repair buffers that
spread the bus over the FIFO toggle at the packer's rate.

Savings
~~~~~~~

Each SRAM takes an access in 0.2865 of the cycles of the workload: a lane
reads 1,760 words and writes 1,760 words a CTU (22 words a unit and row in
luma, 11 in chroma, rows 1 to 7 or 1 to 3 read and rows 0 to 6 or 0 to 2
written) over two SRAMs in 6,144 cycles. An SRAM clocked only when it is
enabled therefore draws 0.2865 of its clock pin power, and the eight save
18.3 x 0.7135 = 13.05 mW. The candidates, ranked by their estimate from the
breakdown of E4-1:

==============================  ========================================  ========  ====================================  ===========  ========
saving                          cause                                     estimate  cost                                  change       decision
==============================  ========================================  ========  ====================================  ===========  ========
SRAM clock gates                SRAM clock pins clocked every cycle,      13.05 mW  8 clock gates (ICGx3, 2.3 um2), one   RTL patch,   kept
                                18.30 mW                                            gate delay on the SRAM clock, the     tree stage
                                                                                    enable timed at the gate
FIFO input isolation            the packer's beat bus toggles the         3.3 mW    the starting utilization of the       RTL patch    left
                                inputs of all 16 entries, 4.57 mW                   frozen outline, 52.39%
smaller clock leaf buffers      clock buffers, 2.02 mW internal and       0.4 mW    clock slew and skew at the port       tree stage   left
                                2.90 mW in the clock pins they drive                registers
fewer repair buffers            6,194 buffers from setup repair,          0.3 mW    setup slack of the loop paths         repair       left
                                1.33 mW
smaller cells where slack is    combinational logic, 6.86 mW              0.3 mW    setup slack                           repair       left
large
fewer hold buffers              1,598 delay cells, 0.16 mW                0.1 mW    hold slack at FF                      repair       left
spare flops off the clock       82 spare flops and their gates, 0.08 mW   0.05 mW   the ECO's spare registers             spares       left
gate as the SRAM clock driver   a buffer by each SRAM clock pin           0.05 mW   none                                  tree stage   kept
==============================  ========================================  ========  ====================================  ===========  ========

The FIFO estimate takes the bus to change only in the cycles that write a
beat, 0.055 a bit and cycle against 0.29, and charges the AND gates' inputs
with the packer's rate: 4.57 x (1 - 0.055 / 0.29) less about 0.4 mW for the
gates. The kept savings change the RTL by a patch (SRAM clock gates below)
and the tree stage where a clock gate drives an SRAM alone; every other stage
and setting is that of release 1.2.

The others were left. The FIFO isolation was built and measured (FIFO input
isolation below): it saved 3.6 mW, but synthesis folded it into smaller
entry logic, and in release 1.2's outline, which the slot freezes, the
revision then starts global placement at 52.39% utilization, under the
requirements' 53% and the floorplan check's band of 52.5% to 53.5%. It is
kept as ``lowpower/left/fifo_input_isolation.patch``, which the build does
not apply, for a block with an outline of its own. Smaller leaf buffers would save part of the buffers'
internal power only, since the clock pins and wires that they drive stay, and
the tree builder picks its leaves for the clock slew limit (the SRAM gate
first reached it at 0.3201 ns against 0.32 in run S17) and for the skew that
the port budgets rest on. Repair buffers, smaller cells and hold buffers
would each save a few tenths of a milliwatt and pay with setup or hold
slack, and the revision keeps release 1.2's timing margin. The spare flops
are the ECO's resource in the same slot, and keeping them on the clock is what
lets a later metal-only ECO use them as release 1.2's ECO did.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM's clock comes through a ``clock_gate`` of its own
(``g_memory[m].memory_gate``), whose enable is the SRAM's own enable
``memory_enable[m]`` and whose test enable is ``scan_en``. The SRAM keeps
``ce_in`` on the same enable, so the gate removes only edges at which the SRAM
would have done nothing. The enable is the OR of the look-ahead's read of that
SRAM and the write queue's head write to it, both formed from registers of
``clk`` in the cycle before the edge, and the gate's latch holds it through
the high phase. Nothing else in the lane changes: the read data is still
captured on the edge after each read, whether the lane stalls or not, and a
stall drops the enable as it did before.

==========================  ==============================================================
case                        gated SRAM clock
==========================  ==============================================================
read or write               one edge, with ``ce_in`` = 1, as before
no access                   no edge; before the change an edge with ``ce_in`` = 0
lane stall                  no edge, since ``advance`` = 0 removes both terms of the enable
core reset                  an edge only where the enable was 1, as before; the look-ahead's
                            issue and the write queue are reset, so the first access after
                            the release is the write of unit 0's word 0 of row 0 into SRAM 0
AHB reset                   unchanged, the SRAM path has no ``hclk`` register
scan shift                  an edge on every cycle (``scan_en`` = 1), as before
capture (``scan_en`` = 0)   one edge where the enable that the chains loaded is 1
==========================  ==============================================================

The SRAM is on no scan chain, and its contents after scan shift are
undefined in both forms.

FIFO input isolation
~~~~~~~~~~~~~~~~~~~~

This saving was tried and left. Each lane's beat FIFO gives every entry a
clock gate of its own, enabled in the cycle that writes the entry, and the
entry's D input chooses between the packer's first and second beat. The
patch ``lowpower/left/fifo_input_isolation.patch`` ANDs the first beat (with
its unit and last bits) with ``first_valid`` and the second with
``second_valid``. An entry loads only when its gate's enable ``take_first |
take_second`` is 1, which implies the valid of the beat it takes, so every
value that an entry loads is the one it loaded before; the locked bench
passed 16 of 16 on the patched RTL, mutants 30 of 30 and 18 of 20, coverage
100% of lines and branches. Synthesis folded the AND into each entry's input
logic, so that the entries' D inputs hold at zero between writes while the
bus still reaches every entry. Layout LP-3, with the patch, drew 42.35 mW
against 45.97 mW for LP-1 without it (the FIFO's logic 3.41 to 0.36 mW, the
register data pins 4.14 to 3.04 mW, the AND gates 0.55 mW), but its
synthesized cell area fell from 15,309.9 to 15,115.3 um2, and the floorplan
check of the CI run at commit bee7796 failed: 52.39% at the start of global
placement against the band of 52.5% to 53.5%. The outline is release 1.2's
and cannot grow or shrink with the revision, so the patch is left out of the
build.

Clock tree and hold at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM needs 50 ps of hold on its inputs at every corner. The base layout
clocked each SRAM through a buffer beside its clock pin, hung on the register
tree high enough that every SRAM input had 8 ps of hold slack before repair.
The revision gives the gate that place, and the rule is the base's:

1. Before the tree is built, the tree stage takes the gate's clock pin off the
   clock net, so that the tree builder neither balances the gate nor builds a
   tree behind it.
2. Once the tree stands, the gate becomes an ICGx3, is placed just outside
   the SRAM's 2 um halo, level with the SRAM's clock pin, and its clock pin
   joins the net that feeds the leaf buffer nearest that pin. The smallest
   gate left the SRAM clock pin at the 0.32 ns slew limit at SS (run S17).
3. While an SRAM input has less than 8 ps of hold slack, the gate's clock pin
   moves to the net one buffer higher. A level is kept only while the worst
   setup slack over the SRAM's inputs and the gate's enable stays at or above
   zero, both estimated from placement. Otherwise the gate goes back one level
   and the climb ends.
4. An input that still misses hold after the climb is mended by the hold
   repair of the tree and route stages, with delay cells, as in the base
   layout.

Hold at the SRAM is thus met first by the time its clock arrives and only then
by delay cells, and the gate drives only the SRAM's clock pin, over about 3
um. The gate's clock pin adds one load to a net of the built tree, as the base
layout's buffer did. The gate captures its enable at its own clock pin, one
gate delay ahead of the SRAM's, and pays the clock gate's setup time in place
of the SRAM's. The enable path is the one that reached ``ce_in`` before, and
its setup slack at SS is given beside release 1.2's in Results.

Every other clock gate of the block is placed by the placer beside the
registers it clocks, as in the base layout, and the tree is built from the
``clk`` pin to the gates and from the gates to the registers.

Results
~~~~~~~

Layout LP-4 is the revision with the kept savings, and run S19 its sign-off
with the record. The breakdown of LP-4, from S19's power check, by the same
script as that of E4-1:

.. include:: power_breakdown_eukelade4_lp.rst

Against release 1.2, by group (mW, E4-1 from run B7, LP-4 from run S19):

======================================  =======  =======  =======
group                                      E4-1     LP-4   change
======================================  =======  =======  =======
SRAM clock pins                          18.299    5.027  -13.272
SRAM accesses                             0.012    0.012   +0.000
SRAM leakage                              1.031    1.031   +0.000
SRAM, specification's figure             16.000   16.000   +0.000
clock buffers                             4.930    4.983   +0.053
clock gates                               0.690    0.721   +0.031
register clock pins                       5.966    6.001   +0.035
register data                             4.143    4.149   +0.006
logic, lane look-ahead                    1.314    1.310   -0.004
logic, lane loop                          1.240    1.237   -0.003
logic, lane input/output                  0.132    0.123   -0.009
logic, coder                              0.232    0.231   -0.001
logic, packer                             0.395    0.392   -0.003
logic, beat FIFO                          3.408    3.418   +0.010
logic, merge                              0.112    0.124   +0.012
logic, register file and configuration    0.002    0.002   +0.000
logic, other                              0.025    0.033   +0.008
hold buffers                              0.159    0.161   +0.002
fanout copies                             0.570    0.550   -0.020
port buffers                              0.103    0.102   -0.001
spares                                    0.084    0.088   +0.004
total                                    58.849   45.694  -13.155
======================================  =======  =======  =======

The SRAM gates saved 13.27 mW at the clock pins against the estimate of
13.05 mW: their clock pins now draw 0.275 of release 1.2's figure, against the
0.2865 of the estimate, whose access count covers whole CTUs only. The eight gates add 0.03 mW in the clock gates' row,
and the new tree 0.05 mW in the clock buffers' row; every other group moved
by 0.02 mW or less. The revision draws 45.69 mW, 13.16 mW or 22.4% less than
release 1.2, and 4.31 mW under the goal of 50.0 mW. Layout LP-3, with the FIFO
isolation as well, drew 42.35 mW.

Timing keeps its margin. At the locked uncertainties the worst setup slack is
+17.2 ps at SS and the worst hold slack +7.3 ps at FF (release 1.2: +15.2 and
+5.6 ps), and both stand as goals in the configuration. The slack at the
SRAMs, by ``make sram-slack`` on the final layouts (range over the eight
SRAMs, ps):

=====================================  ================  ================
slack                                  E4-1              LP-4
=====================================  ================  ================
SS setup, ``ce_in``                    +169.8 to +275.7  +207.9 to +259.1
SS setup, the gate's enable            n/a               +142.4 to +199.7
SS hold, SRAM inputs                   +61.3 to +89.0    +75.3 to +112.8
FF hold, SRAM inputs                   +6.7 to +21.6     +14.4 to +30.6
FF hold, the gate's enable             n/a               +129.1 to +170.7
=====================================  ================  ================

The gate's enable keeps 142.4 ps of setup slack at SS, 27 ps less than the
least ``ce_in`` slack of release 1.2, since it is timed at the gate. The
gates climbed 0 to 3 levels above the leaf nearest their SRAM, against 0 to
2 for release 1.2's buffers. The tree of ``clk`` has 2,511 buffers (2,153
leaves) against 2,396 (2,140), and the final layout 1,440 hold buffers
against 1,598 and 6,234 repair buffers against 6,194, counted by name in the
final DEFs.

.. include:: loop_slack_eukelade4_lp.rst
