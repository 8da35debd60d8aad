Eukelade-RFC design review
==========================

Before design work started, the plan was checked against the requirements by
working concrete cases through it step by step: sample sequences through the
pipeline, the SRAM schedule and the stream, area and pins against the
floorplan, timing budgets, resets and the clock crossing. The findings below
are faults shown by such a case. Each was fixed in the plan, and so in the
specification, except DR8, which was kept as it stands for the reason given.
The seven-cycle guard in the fix of DR7 was added during implementation.

A second review of the plan after the first layout, by the same method, gave
DR11 and DR12, which were fixed in the specification, the model and the RTL. A
third case of that review, in which ``smp_ready`` rises while a deeper level of
the registered reset tree still holds the lane's position counter in reset,
does not hold for this design. ``smp_ready`` is driven from the lane front's
own leaf, and every leaf and every copy of a leaf is two registers from the
synchronizer, so the whole core leaves reset at one edge. The ``core_reset``
run holds the first sample of a CTU valid across each of its three releases in
every lane and fails unless it is taken at the first edge with ``smp_ready``
high and coded as position 0 of a CTU with configuration number 0.

The four-lane derivative changes the floorplan and the merge, so its section of
the specification was reviewed by the same method before its layout, against
the requirements and the sections it relies on. The review worked the pins and
SRAMs against the four-lane floorplan, the broadcast nets' fanout, the IR drop
with eight SRAMs, the merge and the output stall with four lanes, and the
outline. It gave DR13 to DR15, which were fixed in the specification. The
cases that held are listed after the table.

The ECO build of the four-lane derivative, which drives each ``smp_ready``
from a register of its own, was reviewed by the same method before the
sign-off of release 1.2, against the specification and the patched RTL. No
case showed a fault, so the table has no entry for it. The cases that held are
listed after the table.

The low-power revision ``eukelade4_lp`` changes the clock structure: a clock
gate of its own in front of each SRAM. Its section of the specification (Low-power
revision) was reviewed by the same method before the revision's sign-off, from
the requirements and that section alone, by a review that had no part in
writing it. It worked the enable of each gated clock across stalls, both
resets and the first access after each, scan shift and capture, hold at the
SRAM pins at FF, the gates' placement beside their SRAMs and IR drop at the
SRAMs, and gave LP1 to LP4. LP1 was fixed in the specification and LP2 in its
wording; LP3 and LP4 are covered as the table gives. The cases that held are
listed after the table. The FIFO input isolation, tried after the review from
the power breakdown of release 1.2 and left, was not part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - Unit 0, luma, m = 0, s(0,0) = 700. The sample at (1,0) needs R = 700 from r(0,0), which exists only on the edge at which (1,0) enters the loop, so a look-ahead working from the row above cannot form its K, and about 1,000 samples of a CTU would differ from the model.
     - serious
     - Row-0 positions take wW = 8191 and K = 4096 at the loop entry, which gives p = W exactly for every W up to 1,023 and p = 512 at the first sample.
     - Model comparison of every reconstruction and beat in every bench run, and the step at (0, 0) in the ``bounds`` run.
   * - DR2
     - With every unit's buffer above 101 bits at a CTU end, 17 beats can still arrive against a 12-entry FIFO. A stall rule based on the beats that frozen samples could still produce never clears, and the lane hangs.
     - serious
     - Frozen stages push nothing, and the lane stalls only when the FIFO would have fewer than two free entries in the next cycle. The depth of 16 entries is derived from the 17-beat burst with four aligned lanes and is kept at three lanes.
     - ``endburst`` run (17-beat bursts at every CTU end) and ``stall`` run (``cmp_ready`` low at random and after every CTU end).
   * - DR3
     - ``cmp_ready`` low fills lane 2's FIFO while the output register holds a sample with ``rec_valid`` = 1. Frozen with the lane, it shows the sample in every stall cycle, and the valid-only receiver takes it each time.
     - serious
     - The ``rec_valid`` register is never frozen. It loads the valid of the last loop stage together with the lane's advance every cycle.
     - Scoreboard of the ``stall`` and ``random`` runs, which expects each reconstruction exactly once under random ``cmp_ready``.
   * - DR4
     - The look-ahead, running ahead into the next CTU, picks up the active configuration before firmware has applied the next one, or for only part of the CTU.
     - serious
     - The look-ahead stops at a CTU boundary until the input accepts the CTU's first sample. The active copy is loaded on that edge and serves the whole CTU.
     - ``apply`` run, with APPLY in mid-CTU, between CTUs with the lane idle and twice in a row, compared with the model CTU by CTU.
   * - DR5
     - At a luma row change the last two words of all eight units (16 writes in 16 cycles) and the first reads for the next row meet on one SRAM. With writes first, unit 0's read is 14 cycles late, about 84 loop bubbles a CTU (6,228 cycles instead of 6,144).
     - serious
     - Reads go first, and the write side queues the writes that wait. The queue has 9 entries, derived from the first read burst of a row change, and it is empty within 26 cycles of the change.
     - ``workload`` run, whose cycles per CTU must be 6,144, and an assertion in the lane that the loop never waits for the look-ahead.
   * - DR6
     - Scan flops replace the plain ones after the floorplan. At 19,000 flops, DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2) adds 1,385 um2, about 6 points on a 23,300 um2 core, and placement starts near 59% instead of 53%.
     - serious
     - The outline is sized from the synthesized netlist with every flop counted as its scan flop, and the taps. Runs L3-1 to L3-4 also added an allowance of about 6,150 hold buffers, which left placement starting near 51%. From run L4-1 hold buffers have no allowance and go into the whitespace (19,628 flops).
     - Floorplan check of utilization at the start of global placement, within 52.5% to 53.5%: 52.96% in run L4-1. It fails on the L3-4 floorplan (51.00%).
   * - DR7
     - APPLY raises the request, the core's synchronizer captures it, and an AHB reset then clears it. The core still copies the holding registers, and a stale acknowledge could complete the first APPLY after the reset.
     - minor
     - Either outcome is allowed (old or new configuration, never a mix). PENDING reads 1 for seven ``hclk`` cycles after ``hresetn`` rises, and then while the request or the synchronized acknowledge is 1, and APPLY is refused while PENDING is 1. Without the seven-cycle guard, a request raised just before the reset could still pass the core's synchronizer while an APPLY in the first cycles after the reset changed the holding registers under the copy. The same holds after the power-on reset, and firmware repeats APPLY.
     - ``ahb_reset`` run, with AHB resets at several offsets around an APPLY, STATUS read or APPLY written in the first cycle after each reset, PENDING checked through the seven cycles, and the configuration of each CTU checked against the model. ``registers`` run, with an AHB reset after two APPLYs and an APPLY in the first cycle after it that must be refused.
   * - DR8
     - The sign-off limit on cells is read as the planned size and allows 1.5 times it, so a limit of 100,000 admits 150,000 cells.
     - minor
     - None. The cell count of the requirements is an estimate, the lane count is the sizing control, and synthesis settings alone move a count by half. The limit is a ceiling at twice the estimate.
     - Cell count of the first synthesis, reported against 50,000 in the targets table, from which ``LANES`` is set: 51,383 cells at three lanes (run synth-l3), so ``LANES`` is 3.
   * - DR9
     - The reset synchronizer's output reaches several hundred registers, against the limit of 24 sinks per register.
     - minor
     - A registered reset tree of two levels follows the synchronizer, one leaf for each group of control registers. The fan-out stage copies every register of the tree that still drives more than 24 sinks after placement (a lane front's leaf drives 215 to 217 and gets nine copies in run L3-1).
     - Register fanout check, counted through buffers and inverters, 24 sinks at most in run L3-1.
   * - DR10
     - With SDFHx1's clock to QN near 110 ps, the loop's overhead is about 230 ps a stage, not 170 ps. About 7.6 ns remains for about 3 ns of logic, so the loop still closes.
     - minor
     - The loop budget uses the scan flop's figures, and the loop is cut so that the stages stay within 150 ps of each other. Synthesis and the layout flow hold every path into a loop stage register to 450 ps, so that synthesis does not slow some stages' adders into ripple chains.
     - Loop stage slack table at SS, 733.4 to 766.2 ps with a spread of 32.8 ps on the routed layout of run L3-1.
   * - DR11
     - All lanes run, and firmware changes luma m from 0 to 3 and writes APPLY. Lane 0 accepts the first sample of its CTU one ``clk`` cycle before the core copies the configuration, and lane 1 one cycle after, so lane 0 codes with m = 0 and lane 1 with m = 3. Neither beats, trailer nor STATUS tell the decoder which, and a decoder that assumes m = 3 for lane 0 scales every index by 7 instead of 1 and drifts from ``rec_data``.
     - serious
     - Every configuration has an 8-bit number, 0 for the reset configuration and 1 to 255 for accepted APPLYs. The number travels with the configuration into each lane's active copy, every trailer carries it in the spare top bit of each length field, and STATUS shows the number of the last accepted APPLY.
     - ``numbers`` run, which staggers the lanes' CTU starts by a cycle, sweeps APPLY across a CTU boundary and fails unless lanes code one CTU index with two configurations (m = 0 with number 249 in lane 0, m = 3 with number 250 in lanes 1 and 2). Every run checks each trailer's number against the configuration that its CTU's data matched, and CONFIG at every STATUS read. ``registers`` run, with 256 APPLYs, CONFIG through 254, 255 and 1, and 0 after an AHB reset.
   * - DR12
     - Firmware writes APPLY, and ``rst_n`` falls before the core copies. After the release a CTU that starts at once uses the reset configuration and later CTUs the applied one. If the reset comes just after the copy, whether the copy is repeated depends on whether ``hclk`` saw the short acknowledge. PENDING ends at 0 in every case, so firmware cannot tell which configuration is in use, and the plan's statement that the configuration is lost was wrong for one of the outcomes.
     - minor
     - The specification states both outcomes, and firmware must repeat APPLY after every core reset and see PENDING return to 0 before samples are sent. The configuration number of DR11 identifies the outcome in every trailer.
     - ``numbers`` run, with APPLY at five offsets from 8.8 ``hclk`` cycles before ``rst_n`` falls to 1 cycle before it rises. Either outcome is accepted (lost at the first two offsets, copied after the release at the other three), the trailer numbers are checked against the data, and the next CTU of every lane after the repeated APPLY must carry the repeated configuration's number.
   * - DR13
     - Four lanes end a 17-beat burst in the same cycle. A beat written into a FIFO at an edge can be taken only from the next cycle, so the merge takes 8 beats in the nine cycles, two from each lane. Every lane peaks at 15 entries and stalls, for 1, 2, 3 and 4 cycles, and the lane served last stalls before its trailer. The section said that one lane is served three times and only the other three stall after their trailers, and the FIFO depth estimate gave 3 to 6 cycles.
     - minor
     - The derivative's section and FIFO depth give the count above. The beat FIFO has 17 entries, the least depth that holds the 15-entry peak under the stall rule, so no lane stalls while ``cmp_ready`` is 1.
     - ``endburst`` run of both benches, which fails if a lane stalls where all lanes end a 17-beat burst together with ``cmp_ready`` at 1, and prints its longest CTU in that part as ``FIGURE cycles_per_ctu``, which sign-off holds to 6,144 as ``bench_max_cycles_per_ctu``.
   * - DR14
     - The 14% margin over 8K60 holds for 7680 x 4320 samples (13.9%), but the three-lane text counts the last CTU row of a frame as a whole row. 120 x 68 CTUs x 6,144 x 60 = 3.01 Gsamples/s gives 13.0%, and the end-burst stall of DR13 takes a further 0.1%.
     - minor
     - The section gives both margins. With the 17-entry FIFO of DR13 the end burst costs no cycle.
     - ``workload`` run of the four-lane bench, which fails unless each of the four lanes takes exactly 6,144 cycles for each of its three CTUs.
   * - DR15
     - The reset tree's branch register drives 16 lane leaves and 8 shared ones at four lanes, 25 sinks with its scan input, so it is copied in the first pass and not only in the second as the three-lane text says. ``scan_en``, a port, has no distribution in the section, and the rtl check's list of copied registers held the three-lane layout's 151 registers, without lane 3 and without the ``u_core.`` prefix, so the derivative's copies would be left unpaired.
     - minor
     - The section tabulates the broadcast nets with their loads at four lanes, the clock tree stage buffers ``scan_en`` as a tree of at most 24 loads a net, and the derivative's sign-off configuration lists its own copied registers, written from its own copy list by ``scripts/retimed_list.py``.
     - ``check-retimed``, which fails unless the first ``[[retimed]]`` entry equals the registers of the layout's copy list (seen to fail with the three-lane list against the four-lane copy list, and with one register's copies taken off the list as a planted fault). The fanout check on the final layout of each design. The rtl check of the derivative needed a second entry as well (runs S9 and E2).
   * - LP1
     - An SRAM input still misses 8 ps of hold at the top of the climb, or the worst setup slack falls below zero on the way up. The section named two rules for the climb (a hold target and a setup bound) without saying which wins or what follows a stop, and it treated the enable as unchanged although the gate captures it one gate delay ahead of the SRAM's clock pin and pays the clock gate's setup time in place of the SRAM's.
     - serious
     - One rule, stated as steps 1 to 4 of the section: the gate climbs while an SRAM input has less than 8 ps of hold slack, keeps a level only while the worst setup slack of the SRAM's inputs and the gate's enable stays at or above zero, and an input that still misses hold is mended by delay cells in the hold repair. The enable's setup slack at SS is reported beside that of ``ce_in`` in release 1.2.
     - ``make sram-slack`` on the final layout, which gives each SRAM's worst setup and hold slack of its inputs, ``ce_in`` and the gate's enable at SS and FF (layout LP-3 against E4-1, record *Low-power revision eukelade4_lp, release 1.3*), and sign-off's ``slack`` check at every corner.
   * - LP2
     - The gate is hung on a net of the built tree and adds a pin load to it; the nearest leaf net can belong to the registers of another lane; the wire from the gate to the SRAM pin is about 3 um, not 1 um as the section said.
     - minor
     - None in the design, since the base layout's buffer took the same place and the same load. The section's wording was corrected.
     - Sign-off's ``clocks`` check (clock slew and skew) and the clock report at SS, TT and FF on the final layout, set beside release 1.2's in the record *Low-power revision eukelade4_lp, release 1.3*.
   * - LP3
     - A gate whose enable is stuck at 1 clocks its SRAM on every cycle, as release 1.2 does. Every port keeps its function, so neither the locked testbench nor a mutant run can tell the two forms apart.
     - minor
     - None in the design. The function of the gate shows only in power.
     - The goal ``power_mw`` at most 50.0 mW in the revision's sign-off configuration: a gate held open adds about 1.6 mW, and all eight about 13 mW. Listed as a weakness of the locked testbench in the record *Low-power revision eukelade4_lp, release 1.3*.
   * - LP4
     - The revision's tree stage changes a file that the builds of release 1.2 also read, so a released layout could change with it; and the section named the power figures of release 1.2 without the layout they came from.
     - minor
     - The change takes effect only where a clock gate drives an SRAM alone, which no released build has. The section names run E4-1 for the figures of release 1.2.
     - Rebuild of ``eukelade``, ``eukelade4`` and ``eukelade4_eco`` from the revision's commit, whose final DEFs must equal run S16's checksums (record *Low-power revision eukelade4_lp, release 1.3*).

Cases of the four-lane review that held: 68 ``smp_*`` pins take 2.2 um of each
36.72 um band, the 136 ``cmp_*`` pins 17.4 um of the 48.96 um middle third, and
the 124 south pins 23.8 um of the 89.3 um middle 40%. Each row of two SRAM
pairs is 61.93 um long, 63.93 um with the halo, within the west third of the
core (74.45 um). A configuration bit has five sinks with its scan input, and
each stall register keeps one copy. The M8 strap count follows the core
height (14 straps for 146.88 um, 12 for 127.44 um). The power density stays
near that of the three-lane block, so 3% per rail was judged plausible before
any layout. The outline arithmetic, the core nearest 53% and the die within
33,400 to 35,400 um2 were recomputed. The review did not check the routing
capacity of the merge's north-south gathering with a third of M7 reserved, the
look-ahead's fit in each 14 um channel, or timing.

In the ECO review the following cases held. The ready register, the stall
register and the front leaf are registers on the ungated ``clk``, and the ready
register loads the NOR of what the other two load at the same edge, so from
the first edge after power-up it equals the NOR of the two in every cycle.
Worked edge by edge for a fall of ``rst_n`` during a stall and for its rise,
the port is 0 after the second edge and 1 after the fourth, as Resets gives.
Before the first edge the new register holds a power-up value, as the stall
register and the leaf do, and Resets defines ``smp_ready`` only from the
second edge. A stall that starts or ends while a sample is offered changes the
port and the lane's accept term in the same cycle. In scan shift with
``test_mode`` held the port shows the new register's chain data, and the three
registers agree after a capture edge, as the ECO build section states. Each
copy of the stall register and of a leaf sits on its register's data net, and
all copies of the branch load the root, so the D net of any copy gives the
same value from the first edge. The three-lane build compiles the unpatched
RTL, and at three lanes the patch would only leave bits of ``rst_next``
unused. The port is now a clock-to-output path, without the gate of the old
path, and the new register's data path starts at registers of the
FIFO and the merge, not at ``cmp_ready``, so no port budget applies to it. In
run S10b every ``clk`` register lay within 46.5 ps of the mean at SS, inside
the 58.8 ps window of the port registers, and the clock report of the ECO
build's sign-off checks the spare register itself. A co-simulation of the
frozen and the patched four-lane RTL, with random samples, long low phases of
``cmp_ready``, core resets released at random points of the cycle and
scan-mode phases, gave the same value on every output in every cycle after the
first edge, and the four-state reset simulation of the patched RTL passed. The
review did not check the layout's change or the new register's setup slack.

In the review of the low-power revision the following cases held. A stall
sets ``advance`` to 0, which removes both terms of each SRAM's enable, so the
gate passes no edge through the stall, and a read issued before the stall has
its data captured at the edge after the read, whether the lane stalls or not,
as before. After ``rst_n`` alone the look-ahead's issue and the write queue
are reset, so the first edge that a gate passes is for the first write, unit
0's word 0 of row 0 into SRAM 0, no earlier than the 31st edge after the
release. ``hresetn`` alone touches no register of the SRAM path. In scan
shift ``scan_en`` opens every gate and the SRAMs are clocked on every edge, as
before; in capture a gate passes an edge only where the enable that the chains
loaded is 1, and the SRAMs hold undefined contents after shift in both forms.
IR drop at the SRAMs falls with the revision, since each SRAM's clock-pin
current falls to the share of cycles that access it. The power arithmetic was
redone: each SRAM takes an access in 0.2865 of the cycles of the workload, so
the eight clock pins draw about 5.3 mW in place of 18.3 mW, a saving of about
13.05 mW, which brings 58.85 mW to about 45.8 mW. The review did not check
the layout, the tree builder's balance around the gates, or timing.
