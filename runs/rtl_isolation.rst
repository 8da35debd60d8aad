Register copies and the rtl check, runs I0 to I19, P1, R19 and R1
=================================================================

The fan-out stage of the layout flow copies every register with more than 24
sinks once the scan chains are stitched. The rtl check of sign-off compares the
netlist with the RTL register by register. It passes on the stitched layout and
fails once the copies are in. Runs I0 to I19 copy chosen registers only, on one
stitched layout, to find which copies the check follows.

The inputs are commit f0eecc1 (the RTL is unchanged since db8016c) and the
stitched layout ``4_2_stitch.odb`` of the earlier build of the current RTL kept
in ``build/l34``, whose own fan-out stage made 265 copies of 151 registers, as
in run L3-4.

Method
------

The fan-out stage (``flow/clone.tcl``) reads ``CLONE_ONLY``, a list of register
instance names or glob patterns. When it is set, only the registers it names
are copied, and the stage reports the registers left over 24 sinks instead of
stopping on them (commit 69cb424). Unset, the stage is unchanged. Run I0 ran
the stage unset on the same stitched layout, once with and once without the
hook (the script of commit 7523204 beside the current setup and chain
scripts). Both wrote ``clones.txt`` and ``chains.txt`` identical to those of
``build/l34``, and a DEF and netlist with the same SHA-256 as its own
(d21cf952... and c0b427d2...).

Each case has a folder ``build/iso/CASE`` with a copy of the stitched database
(I0 in ``unset``, ``i0_hook`` and ``i0_orig``, I1 in ``none``, I2 to I5 in
``a`` to ``d``, I6 in ``all``, I7 to I10 in ``e``, ``f``, ``h`` and ``g``, I11
to I15 in ``j``, ``k``, ``l``, ``m`` and ``l2``, I16 to I19 in ``m1``, ``m2``,
``n1`` and ``n2``). The fan-out stage alone was run there with the environment
and command line that the stage macro of the layout make include gives it (read
with ``make -n`` on the stage's target), at two threads and with ``CLONE_ONLY``
set. It takes about 8 s. The DEF it writes is linked as ``final/eukelade.def``
and checked with

::

  signoff run signoff/eukelade.toml --only rtl -D pnr=build/iso/CASE --out build/iso/CASE/signoff -j 2

under ``/usr/bin/time -v``, two runs at a time at most. Run I6 checked
``build/l34/5_clone.def``, which holds every copy, in the same way.

The control, run I1, named no register. The stage made no copy and left 150
registers over 24 sinks (284 at most), and the check passed:

::

  PASS  rtl          7 of 7 items passed, 664 s
        note: not a full proof: 439 of 59347 compare points rest on 20000 random cycles

It took 11 min 9 s of wall time with a peak resident size of 2.3 GiB. Its
``points.txt`` lists the multiplier products and lookahead FIFO entries as
undecided, and ``threshold_3[0]`` of each lane's coder as found only in the RTL
(synthesis removes that bit). These three registers show in every run below.

One register at a time
----------------------

Four registers of lane 0 were copied alone, one of each kind. No copied
register sits alone in its process with an ``if (rst)`` reset. The nearest is
``read_pending``, whose reset is part of the data expression (``~rst & issue &
issue_read``) and which synthesis makes a flop with a synchronous reset all
the same. The runs took 13.5, 13.8, 14.7 and 13.1 min of wall time.

=== ================================== ============================ =========== ====== ==== =============================
Run Register (lane 0)                  Process                      Reset       Copies rtl  registers item
=== ================================== ============================ =========== ====== ==== =============================
I2  ``u_front.lookahead.read_pending`` alone                        synchronous 3      PASS 19,496 of 19,994 proved equal
I3  ``u_front.lookahead.read_select``  alone                        none        3      PASS 19,470 of 19,994 proved equal
I4  ``u_back.u_fifo.stall``            with both pointers and count synchronous 1      PASS 19,467 of 19,988 proved equal
I5  ``u_back.u_coder.halve_3``         with 8 stage-3 registers     none        1      PASS 19,473 of 19,992 proved equal
=== ================================== ============================ =========== ====== ==== =============================

Every item passed in all four (7 of 7). No output differs, every copy has its
partner, and ``points.txt`` names no register without a partner but the three
of I1.

Sets of copies
--------------

The check follows each kind of copy alone, so the next runs copied growing
sets. The copies without a partner are counted from ``points.txt`` (``only in
the final netlist`` with a ``_clone`` suffix). The RTL column includes the
three of I1.

=== =============================================== ====== ==== ======================= === ========= ======================== =====
Run ``CLONE_ONLY``                                  Copies rtl  registers item          RTL netlist   outputs differing        wall
                                                                                        (a) (b)                                (min)
=== =============================================== ====== ==== ======================= === ========= ======================== =====
I7  ``u_reset_tree.rst?0?$_DFF_P_``                 9      PASS 19,498 of 20,014 equal  3   0         none                     12.8
I8  ``u_reset_tree.*``                              39     PASS 19,535 of 20,034 equal  3   0         none                     14.4
I9  ``u_merge.skid_valid$_SDFF_PP0_``               11     PASS 19,486 of 20,001 equal  3   0         none                     12.7
I10 ``g_lane?0?.u_lane.u_back.*``                   30     PASS 19,492 of 20,027 equal  3   0         none                     12.8
I16 ``g_lane?0?.u_lane.u_front.*``                  42     PASS 19,530 of 20,034 equal  3   0         none                     11.0
I17 ``g_lane?0?.u_lane.u_front.lookahead.stage3_*`` 32     PASS 19,501 of 20,024 equal  3   0         none                     10.8
I12 ``u_merge.* u_reset_tree.*``                    50     PASS 19,536 of 20,044 equal  3   0         none                     14.0
I18 ``g_lane?[01]?.u_lane.u_front.*``               84     PASS 19,408 of 19,919 equal  3   18 (0)    none                     27.5
I19 lane 0 front, merge, reset tree                 92     OPEN 126 of 20,086 differ    3   1 (1)     none                     14.3
I14 ``g_lane*.u_lane.u_front.*``                    122    OPEN 1,573 of 19,638 differ  10  129 (122) none                     8.6
I13 every front, reset tree                         161    OPEN 4,823 of 19,549 differ  47  190 (146) smp_ready[1:0]           12.7
I15 I13 again, same DEF                             161    OPEN 4,823 of 19,549 differ  47  190 (146) smp_ready[1:0]           12.3
I11 every front, merge, reset tree                  172    OPEN 3,295 of 19,608 differ  70  117 (50)  cmp_lane, smp_ready[1:0] 11.3
I6  every copy (``build/l34/5_clone.def``)          265    OPEN 14,534 of 19,668 differ 82  222 (143) cmp_lane, smp_ready[2:0] 14.2
=== =============================================== ====== ==== ======================= === ========= ======================== =====

(a) RTL registers without a partner. (b) netlist registers without a partner,
with the copies among them in parentheses. The 18 of I18 are not copies but
bits of ``u_front.loop.stage2_row`` and ``stage5_row`` in each lane, and the
check passed with them.

I6 fails the same items as the whole sign-off runs S4 and S5, on the DEF
before repair, clock tree and routing:

::

  OPEN  rtl          3 of 6 items passed, 847 s
        fail outputs: 5 of 205 outputs differ from the RTL: cmp_lane[0], cmp_lane[1], smp_ready[0], smp_ready[1], smp_ready[2]
        fail registers: 14534 of 19668 registers' next states differ from the RTL
        fail macros: 240 of 258 macro inputs differ from the RTL
        note: 82 registers of the RTL have no partner
        note: 222 registers of the final netlist have no partner

Sets that pass on their own fail inside larger ones, and which copies lose
their partner depends on the whole set, not on the kind of copy:

* The front copies of all three lanes have no partner in I14 and I13, and all
  have one in I11 and I6. There the reset-tree and merge copies (I11) and the
  lane back-end copies (I6) lose theirs, and these pass on their own in I8,
  I9, I10 and I12.
* The copy of lane 0's ``pack_slot[1]`` has a partner in I16 and is the one
  copy without a partner in I19, whose other 91 copies keep theirs.
* I18 passed with 84 copies, while I19 failed with 92 and I14 with 122.

I15 repeated I13 on the same DEF and gave an identical ``points.txt``, so the
outcome is fixed for a given layout.

The registers without a partner that are not copies are not the process
neighbours of copies. In I11 no back-end register is copied, yet every lane's
FIFO ``count`` and ``read_pointer`` lose their partner while ``write_pointer``
keeps it. Their netlist fan-in (data and clock-gate enables, through the logic
to the next registers) shows that each of them reads a register without a
partner: 67 of 67 in I11, 79 of 79 in I6, 44 of 44 in I13 and 7 of 7 in I14.
Each of them also reads itself. They are the FIFO count and pointers, the
input stage's ``row``, ``column`` and ``comp``, the lookahead's
``fifo_read_pointer``, ``fifo_write_pointer``, ``issue_unit``, ``pack_unit``,
``pack_slot`` and ``queue_count``, and the merge's ``last_grant`` and
``head[5:4]``. Other registers that read an unpaired copy, the remaining bits
of ``head`` among them, keep their partner, and only their next state goes
unproved (13,479 ``unmatched registers`` lines in I6).

Each rtl run took 8.6 to 14.7 min of wall time with a peak resident size of
1.8 to 2.3 GiB, except I18 with 27.5 min and 3.6 GiB.

The five outputs
----------------

``smp_ready`` of a lane is ``~(stall | rst)`` in ``lane_input``, the beat
FIFO's stall and the lane's front reset leaf (``rst[4*i]``). The netlist makes
it an AND2 of the two registers' QN outputs, and the fan-out stage hands that
gate to copies. In the I6 netlist it reads:

=============== ============================================ ==========================================
Output          reset leaf                                   stall
=============== ============================================ ==========================================
smp_ready[0]    ``u_reset_tree.rst[0]$_DFF_P__clone8``       ``g_lane[0]...u_fifo.stall$_SDFF_PP0__clone1``
smp_ready[1]    ``u_reset_tree.rst[4]$_DFF_P__clone3``       ``g_lane[1]...u_fifo.stall$_SDFF_PP0__clone1``
smp_ready[2]    ``u_reset_tree.rst[8]$_DFF_P_``, buffered    ``g_lane[2]...u_fifo.stall$_SDFF_PP0__clone1``
=============== ============================================ ==========================================

In I6 every stall copy and every reset-tree copy is without a partner, so each
output is a function of a netlist register that matches nothing, and
``points.txt`` lists all three as ``unmatched outputs``. I11 copies no stall
register, so ``smp_ready[2]`` reads two registers with partners and is equal,
while ``smp_ready[1:0]`` read unpaired leaf copies and differ. Alone, the stall
copy (I4) and the leaf copies of ``rst[0]`` (I7) have partners, and the output
is equal.

``cmp_lane`` is bits 5:4 of the merge's output register ``head``
(``assign {cmp_data, cmp_lane, cmp_unit, cmp_last} = head``). The netlist
drives each through an inverter from ``u_merge.head[4]$_DFFE_PP_`` and
``head[5]``, and the check names the RTL bits ``cmp_lane[0]`` and
``cmp_lane[1]``. These two registers can be paired only by proof, not by name.
Their next state is the lane field of ``head_next``, which ``skid_valid`` and
the round-robin grant select. The grant in turn comes from ``last_grant`` and
the lanes' ``beat_valid`` (FIFO count not zero). In I6 the eleven
``skid_valid`` copies, ``last_grant`` and every FIFO count are without a
partner, so ``head[5:4]`` stay unpaired and the outputs differ:

::

  only in the RTL: cmp_lane[0]
  only in the final netlist: u_merge.head[4]
  unmatched outputs cmp_lane[0]

The other bits of ``head`` keep their partner by name, so ``cmp_data``,
``cmp_unit`` and ``cmp_last`` compare equal although their next states are
unproved. I11 shows the same with only the merge and reset-tree copies
unpaired.

Conclusion
----------

The rtl check follows a copy of every kind tried: alone in its process or
sharing it, with a synchronous reset or none (I2 to I5), copies whose data
comes from copies of another register (the reset leaves on the copies of
``branch``, I8) and eleven copies of one register (I9). It does not follow a
large set of copies reliably, and the copies it leaves without a partner
depend on the set, not on their kind. The earlier reading that the registers
written in the same process as a copy lose their partner does not hold (I4,
I5, I11). Every register that lost its partner without being a copy reads an
unpaired register and itself.
A process of its own for each copied register, another name for the copies or
another reset form therefore has no result here to support it, and no such
variant was run.

Proposed change, not taken
--------------------------

The copies could be written into the RTL, as ``reset_tree`` already does for
the core reset: each register that the fan-out stage copies would become as
many registers of its own as the stage makes now, each in its own process and
driving its share of the loads. The check pairs such registers by name (the
twenty ``reset_tree`` leaves pass that way in I1). The stage would then find
nothing over 24 sinks and make no copy, which leaves the fan-out stage, one of
the specification's two results, without work, and it changes the frozen RTL.
It was not made.

Other settings of the check (runs P1, R19 and R1)
-------------------------------------------------

Run P1 repeated I19 with ``patience = 4``, which multiplies the check's
time-outs. It ended as I19, with the same copy of ``pack_slot[1]`` unpaired
(980 s), so the pairing is not cut short by a time-out.

The note that the check prints with its failure names the remedy for
registers that the back end has moved or split:

::

  note: every difference comes through those registers: rebuild if the RTL changed;
  if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Run R19 repeated I19 with lane 0's ``pack_slot`` listed under ``[[retimed]]``
and passed 7 of 7 items (943 s). Run R1 listed the 151 registers of the copy
list of layout L4-3 (``build/pnr/clones.txt``, by their RTL names) and checked
L4-3's final routed layout:

::

  PASS  rtl          7 of 7 items passed, 1244 s
        note: not a full proof: 546 of 60541 compare points rest on 20000 random cycles

Against the control I1 (439 of 59,347 points on random cycles) about 100 more
points rest on the random runs. The sign-off configuration now lists those
151 registers with this reason, and the pending row of the rtl check is
removed. The equivalence checker's three proofs (make lec-final) still prove
the final netlist equal to the stitched one and the stitched and synthesized
netlists equal to the RTL.

Not checked
-----------

The change of the RTL above was not made or tried. Runs I1 to I19 checked the DEF after the
fan-out stage, not the routed layout that sign-off compares. On it I6 gives
14,534 registers differing where S4 gave 17,072 on the final layout, with the
same 82 and 222 registers without a partner. What inside the check decides the
pairing was not looked into.
