Mutants of the four-lane build, runs M1 to M7
==============================================

The mutant draw of sign-off runs S9 and S10b left three survivors on
``eukelade4``, 29 of 30 mutants caught over all modules and 18 of 20 in control
logic. The testbench was changed for each of them, and the merge's search order
is now checked exactly. The runs below are named after their build folders.

======  ================  =======================================================================
run     folder            command
======  ================  =======================================================================
M1      ``tbA_bench4``    ``signoff run signoff/eukelade4.toml --only lock,design,bench -j 4``
M2      ``tbA_bench3``    ``signoff run signoff/eukelade.toml --only lock,design,bench -j 4``
M3      ``tbA_mut4``      ``signoff run signoff/eukelade4.toml --only mutants -j 4``
M4      ``tbA_mut3``      ``signoff run signoff/eukelade.toml --only mutants -j 4``
M5      ``tbA_cov4``      ``signoff run signoff/eukelade4.toml --only coverage -j 4``
M6      ``tbA_cov3``      ``signoff run signoff/eukelade.toml --only coverage -j 4``
M7      ``tbA_work/m27``  the simulator on a copy of the RTL with survivor 27 put into every lane
======  ================  =======================================================================


Survivor 27, an entry of the beat FIFO written while the FIFO is full
----------------------------------------------------------------------

The mutant ties ``first_valid`` to 1 in the clock enable of entry 3 of lane 3's
beat FIFO, so the entry loads the packer's output whenever the write pointer is
on it. That changes a beat only when the entry holds a beat not yet read, which
needs the FIFO full with both pointers on entry 3. The stall register is set at
15 entries, so the FIFO reaches 16 only when a full beat and a partial beat
arrive together at 14 entries, and that happens only at the end of a unit. No
run held a lane there with ``cmp_ready`` low.

The endburst run now has a held-burst part after its first CTUs. One lane at a
time codes a CTU of the endburst case, which ends every unit with a full and a
partial beat. From the first Cb sample the bench holds ``cmp_ready`` low and
releases exactly one beat whenever that lane stalls, so the lane waits at 14
entries before every pair, and each of the eight pairs fills its FIFO. Releases
are at least five cycles apart, and a released beat leaves the merge's output
buffer one edge before the merge takes the next beat from the FIFO, so a full
FIFO passes at least one edge without a read. The bench counts the releases
needed to clear the stall (two from 16, one from 15). The entry that both
pointers were on is the lane's beat count since the core reset plus the two
beats in the merge's output buffer. Every CTU puts the eight pairs on entries of one parity, so each
lane codes two CTUs, and the bench picks the case lane whose data puts the
pairs on entries not yet covered. The run fails unless every entry of every
lane's FIFO has been held full. M1 printed:

::

  held burst of lane 3, CTU 3 coded with case lane 0: FIFO held full 8 times so far, entries 1010101010101010
  held burst of lane 3, CTU 4 coded with case lane 0: FIFO held full 16 times so far, entries 1111111111111111
  lane 3: beat FIFO held full 16 times in 338 held stall cycles, entries 15 to 0: 1111111111111111

In M7, a copy of the RTL with ``first_valid`` stuck at 1 for entry 3 of every
lane's FIFO passed the workload and stall runs and failed the endburst run at
the first held bursts that put a pair on entry 3:

::

  BENCH ERROR 55315.512 ns: lane 3 CTU 3 (...): beat 154 is last 0 unit 5 data 00054c000040024e0000268027000002,
  expected last 0 unit 1 data 5efeb0010aa9252252d1555febb404bc


Survivor 96, the reset of the look-ahead's read capture
--------------------------------------------------------

The mutant removes ``~rst`` from ``read_pending`` in lane 3's look-ahead, so a
read issued in the first cycle of a core reset still sets ``read_pending`` in
the next one. It can change no output. ``read_pending`` does two things: it
enables the capture register of the SRAM read data, and it selects between the
live read data and that register for the per-unit window and the stage-2
neighbour registers. Both of those are enabled only with ``valid[0]``, which
the reset clears, so the selection is unused until an entry is issued after the
release. The look-ahead skips row 0, so its first issue after a core reset
comes once the input has accepted 506 samples. Every entry that uses the
capture register has a read of its own issued after the reset, and that read
sets ``read_pending`` and loads the capture register again one cycle after its
issue. The look-ahead issues nothing while the lane stalls, so the register
keeps that read until its entry moves on. The extra
capture of the mutant is therefore always overwritten before it is used, and no
test can catch it.


Survivor 101, a reload of the holding registers
------------------------------------------------

The mutant removes ``~acknowledge`` from ``load`` in ``cfg_sync``, so the core
copies the holding registers at every ``clk`` edge while the synchronized
request is 1, not only at the first. Both designs load at the first edge of
every run of synchronized request = 1, because the acknowledge is 0 there: it
was loaded from a synchronized request of 0, or cleared by the core reset. The
mutant differs only at the later edges of such a run, and it loads the same
values there unless the holding registers change within the run.

They cannot. The register file changes them only at the edge that ends an
accepted APPLY's data phase, and an APPLY is accepted only while PENDING is 0,
which needs the request at 0. The request is therefore 0 for at least one
``hclk`` period (2.5 ns) before the change, which holds at least two ``clk``
edges (1.176 ns each). The
synchronized request is then 0 in the cycle after the second of them and stays
0 past the change, so the run that loaded the old values has ended and the next
one starts with the acknowledge at 0. While the core reset is asserted the
reset leaves force the next configuration and its number to zero in both
designs. The mutant therefore changes no output as long as the ``hclk`` period
is at least two ``clk`` periods, which the specification's clocks give (2.5 ns
against 2.35 ns). A proof that lets the two clocks run freely cannot use that,
and the mutant stays a survivor.


Merge search order
------------------

The bench's earlier arbitration check held any four beats taken while every
lane waits to four different lanes, which a merge that searches downwards also
passes. The new check follows the interface's rule for every beat: the merge
takes the first lane with a beat waiting, upwards from the one after the lane of
the previous beat (lane L-1 after a core reset). A beat is taken only once the
beat two before it has left the output buffer. A lane that was known to have
beats waiting when that beat was transferred (stalled, with at most ten beats
of its own sent since) still holds at least five, so the beat's lane may not lie
past it in the search. In M1 the stall run checked 4,316 beats, 1,028 of them
taken while every lane had beats waiting (44 in its contention window), and
the endburst run 3,808 beats.


Results
-------

Mutants caught by the bench, with the same draws as S9 and S7. M3 caught survivor 27 in
the endburst run and left the other two:

::

  PASS  mutants      2 of 2 items passed, 604 s
        note: survivor 96 (control): rtl/lane_lookahead.sv:159: '~rst' stuck at 1, in the logic of u_core.g_lane[3].u_lane.u_front.lookahead.read_pending
        note: survivor 101 (control): rtl/cfg_sync.sv:30: '~acknowledge' stuck at 1, in the logic of u_core.u_cfg_sync.load


===========  ======================  =====================  ==================
build        item                    S9 and S10b            after
===========  ======================  =====================  ==================
eukelade4    all modules             29 of 30               30 of 30 (M3)
eukelade4    control logic           18 of 20               18 of 20 (M3)
eukelade     all modules             30 of 30 (S7)          30 of 30 (M4)
eukelade     control logic           20 of 20 (S7)          20 of 20 (M4)
===========  ======================  =====================  ==================

Coverage stays at 100% of lines (541 of 541) and of branches (214 of 214) on
both tops (M5 and M6). All twelve bench runs pass on both tops (M1 and M2). The
twelve runs of M1 took 33.0 s together, 4.8 s of them in the endburst run,
against the 40 s that the sign-off rules allow.


Not checked
-----------

- Survivors 96 and 101 are equivalent in effect for the reasons above and stay
  as survivors of the draw. No test was written for them.
- The held-burst part covers every FIFO entry at the RTL. The gate-level runs of
  sign-off (``gatesim``) were not repeated with the new bench.
- The search-order check sees only lanes that the bench knows to be waiting
  from a stall, so a merge that skips a lane holding fewer than 15 beats is not
  caught.
