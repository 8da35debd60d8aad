Runs
====

Each row is one run that decided something. Slack is at SS with the functional
constraints unless a note says otherwise. Synthesis slack is timed with ideal
clocks. The layout flow's own slack includes the 450 ps bound on the loop's
stage paths from run L3-1 on, so it reads far below sign-off's. Area is
standard-cell area without fill and taps; the SRAMs add 343.985 um2 each. Hold
is the worst of the fast and slow corners. Overflow is the global router's, and
DRC the detailed router's markers after the last pass.

======== ========= ============================== ========== ======== ========= ======== ===== ========== ========== ======================
Run      Design    Stage reached                  WNS (ps)   TNS (ps) Hold (ps) Overflow DRC   Cells      Area (um2) Record
======== ========= ============================== ========== ======== ========= ======== ===== ========== ========== ======================
synth-1  eukelade  synthesis, LANES 4             -66.6      -2,888.5 not timed n/a      n/a   68,172     12,354.7   synthesis_1.rst
synth-l3 eukelade  synthesis, LANES 3             -66.1      -1,798.6 not timed n/a      n/a   51,383     9,328.9    synthesis_1.rst
synth-l5 eukelade  synthesis, LANES 5             -79.5      -2,351.8 not timed n/a      n/a   86,225     15,529.9   synthesis_1.rst
R1       eukelade  views, LANES 4                 +158.3 (a) 0        +3.0 (a)  0        0     88,232     15,759     backend_four_lanes.rst
R3       eukelade  views, LANES 4                 +83.5 (a)  0        +5.9 (a)  1 edge   0     93,970     16,254     backend_four_lanes.rst
R5       eukelade  views, LANES 4                 +77.3      0        +6.1      0        0     93,421     16,218     backend_four_lanes.rst
P7       eukelade  detailed placement, LANES 3    +105.1     0        -5.6 (b)  n/a      n/a   58,909     11,156.2   loop_balance.rst
L3-1     eukelade  views, LANES 3                 +2.2 (c)   0        +4.3      0        0     66,676     12,068.8   loop_balance.rst
S1       eukelade  whole sign-off of L3-1         +19.1 (a)  0        +5.2 (a)  0        2 (d) 66,676     12,068.8   signoff_1.rst
L3-2     eukelade  views, M8 off the core edge    +5.2 (c)   0        +6.1      0        0     66,676     12,068.6   signoff_2.rst
S2       eukelade  whole sign-off of L3-2         +26.8 (a)  0        +5.4 (a)  0        2 (d) 66,676     12,068.6   signoff_2.rst
L3-3     eukelade  views, M8 inside the M6 straps +2.2 (c)   0        +6.1      0        0     66,716     12,075.5   signoff_3.rst
S3       eukelade  make signoff, clean, L3-3      +15.4 (a)  0        +5.4 (a)  0        0     69,580 (e) 12,457 (e) signoff_3.rst
L3-4     eukelade  views, numbers, frozen outline +5.0 (c)   0        +6.1      0        0     69,642     12,341.8   signoff_4.rst
S4       eukelade  make signoff, clean, L3-4      +21.7 (a)  0        +1.2 (a)  0        0     70,593 (e) 12,587 (e) signoff_4.rst
S5       eukelade  sign-off of S4's build, record +21.7 (a)  0        +1.2 (a)  0        0     70,593 (e) 12,587 (e) signoff_4.rst
L4-1     eukelade  views, outline at 53%          +6.7 (c)   0        +6.1      0        0     66,947     12,158.8   outline_53.rst
L4-2     eukelade  views, even M8 straps          +5.5 (c)   0        +6.1      0        0     66,949     12,159.0   outline_53.rst
H3       eukelade  views, chains along the tree   +13.3 (c)  0        +8.4      0        0     62,173     11,794.8   hold_classes.rst
I0-R1    eukelade  fan-out stage, rtl check only  n/a        n/a      n/a       n/a      n/a   n/a        n/a        rtl_isolation.rst
L4-3     eukelade  views, H3 flow committed       +13.3 (c)  0        +8.4      0        0     62,173     11,794.8   signoff_6.rst
S6       eukelade  sign-off of L4-3, record       +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_6.rst
S7       eukelade  clean 58bef74 build, 017a93c   +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_6.rst
S8       eukelade  release run of S7's build      +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_6.rst
F4-1     eukelade4 global route, congested edge   -35.7 (f)  -1,692.8 +3.3 (f)  1 edge   n/a   83,282     15,593.8   eukelade4_layout.rst
F4-2     eukelade4 global route, congested edge   -35.7 (f)  -1,692.8 +3.3 (f)  1 edge   n/a   83,282     15,593.8   eukelade4_layout.rst
F4-2a    eukelade4 ECO, routes aimed at 0.8       +6.5 (c)   0        +7.4      0        0     84,201     15,684.1   eukelade4_layout.rst
F4-2b    eukelade4 ECO, density 0.60              +12.4 (c)  0        +6.4      0        0     84,554     15,733.9   eukelade4_layout.rst
F4-3     eukelade4 views, F4-2a flow committed    +6.5 (c)   0        +7.4      0        0     84,201     15,684.1   eukelade4_layout.rst
S9       eukelade4 sign-off of F4-3, rtl fails    +20.7 (a)  0        +7.3 (a)  0        0     79,946 (e) 15,560 (e) signoff_9.rst
E1       eukelade4 rtl check, modules listed      n/a        n/a      n/a       n/a      n/a   n/a        n/a        signoff_9.rst
E2       eukelade4 rtl check, families listed     n/a        n/a      n/a       n/a      n/a   n/a        n/a        signoff_9.rst
S10a     eukelade  clean 0e133bd, signoff-design  +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_9.rst
S10b     eukelade4 clean 9d3a912, signoff-design  +20.7 (a)  0        +7.3 (a)  0        0     79,946 (e) 15,560 (e) signoff_9.rst
F4-4     eukelade4 views, spare cells             +0.4 (c)   0        +6.7      0        0     85,158     15,839.0   spares_eco.rst
B1       eukelade4 sign-off of F4-4, some checks  +15.2 (a)  0        +5.6 (a)  n/a      n/a   n/a        n/a        spares_eco.rst
E4-1     eukelade4 ECO of smp_ready on F4-4       +0.4 (c)   0        +6.7      0        0     85,158 (g) 15,839.0   spares_eco.rst
B4-B6    eukelade4 sign-off of E4-1, some checks  n/a        n/a      n/a       n/a      n/a   n/a        n/a        spares_eco.rst
M1-M7    both      bench, mutants, coverage       n/a        n/a      n/a       n/a      n/a   n/a        n/a        mutants_four_lanes.rst
S11      all three make signoff, clean, 133d7b1   +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_11.rst
S12      eukelade4 record of F4-4, some checks    +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_11.rst
S13      eukelade4 record of E4-1, some checks    +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_11.rst
S14      eukelade4 release run of F4-4, 9500422   +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_11.rst
S14      eco       release run of E4-1, 9500422   +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_11.rst
Q1-Q2    eco       proof of E4-1's final netlist  n/a        n/a      n/a       n/a      n/a   n/a        n/a        spares_eco.rst
S15      eukelade  make signoff, clean, 0ee5b23   +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_15.rst
S15      eukelade4 make signoff, clean, 0ee5b23   +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_15.rst
S16      eukelade  make signoff, clean, 7b5ca1f   +32.2 (a)  0        +8.3 (a)  0        0     59,599 (e) 11,760 (e) signoff_15.rst
S16      eukelade4 make signoff, clean, 7b5ca1f   +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_15.rst
S16      eco       make signoff, clean, 7b5ca1f   +15.2 (a)  0        +5.6 (a)  0        0     80,904 (e) 15,715 (e) signoff_15.rst
B7       eco       power check of E4-1 rebuilt    n/a        n/a      n/a       n/a      n/a   80,904 (e) n/a        lowpower.rst
LP-1     lp        views, SRAM clock gates        +2.3 (c)   0        +4.2      0        0     81,004     15,781.5   lowpower.rst
S17      lp        record run of LP-1, fails      +31.4 (a)  0        +7.8 (a)  0        0     81,004 (e) 15,781 (e) lowpower.rst
LP-2     lp        views, FIFO input isolation    +5.8 (c)   0        +7.4      0        0     80,163     15,485.0   lowpower.rst
LP-3     lp        views, ICGx3 at the SRAMs      +7.1 (c)   0        +7.3      0        0     80,621     15,525.8   lowpower.rst
B8       lp        sign-off of LP-3, some checks  +31.9 (a)  0        +6.3 (a)  n/a      n/a   n/a        n/a        lowpower.rst
S18      lp        record run of LP-3, stopped    n/a        n/a      n/a       n/a      n/a   n/a        n/a        lowpower.rst
LP-4     lp        views, SRAM gates, ICGx3       +1.8 (c)   0        +6.4      0        0     80,883     15,716.8   lowpower.rst
S19      lp        record run of LP-4, 7d16c78    +17.2 (a)  0        +7.3 (a)  0        0     80,883 (e) 15,717 (e) lowpower.rst
S20      lp        release run of LP-4, 21dc74f   +17.2 (a)  0        +7.3 (a)  0        0     80,883 (e) 15,717 (e) lowpower.rst
L5-1     eukelade  views, patched RTL             +7.5 (c)   0        +7.8      0        0     n/a        n/a        release_1_4.rst
L5-3     eukelade  views, pins from the abstract  +11.9 (c)  0        +6.2      0        0     61,664 (e) 12,041 (e) release_1_4.rst
S21      eukelade  record run of L5-3, b23aeae    +30.8 (a)  0        +5.7 (a)  0        0     61,664 (e) 12,041 (e) release_1_4.rst
F5-5     eukelade4 global route, pins of 1.2      n/a        n/a      n/a       16 edges n/a   n/a        n/a        release_1_4.rst
F5-14    eukelade4 views, FIFO padding, M4/M6     +11.7 (c)  0        +7.3      0        0     83,340 (e) 16,114 (e) release_1_4.rst
E5-1     eukelade4 ECO of smp_ready on F5-14      n/a        n/a      n/a       0        0     83,340 (g) 16,114 (e) release_1_4.rst
S22      eco       record run of E5-1, 1.4 tree   +28.7 (a)  0        +3.9 (a)  0        0     83,340 (e) 16,114 (e) release_1_4.rst
LP-7     lp        global route, CONFIG fix       n/a        n/a      n/a       18 edges n/a   n/a        n/a        release_1_4.rst
LP-8     lp        views, density 0.58            +3.1 (c)   0        +7.3      0        0     n/a        16,226 (e) release_1_4.rst
S23      lp        record run of LP-8, fails      +19.4 (a)  0        +7.2 (a)  0        0     n/a        16,226 (e) release_1_4.rst
S24      eukelade4 record run of F5-14, 00fcfbe   +28.7 (a)  0        +3.6 (a)  0        0     83,340 (e) 16,114 (e) release_1_4.rst
LP-9     lp        views, repair without remap    +5.5 (c)   0        +7.5      0        0     83,240 (e) 16,173 (e) release_1_4.rst
S25      lp        record run of LP-9, 08ad7d5    +21.2 (a)  0        +6.0 (a)  0        0     83,240 (e) 16,173 (e) release_1_4.rst
======== ========= ============================== ========== ======== ========= ======== ===== ========== ========== ======================

(a) sign-off timing on the extracted layout, each corner in a session of its own.
(b) slow corner only, before the clock tree.
(c) the flow's own, limited by the loop's 450 ps bound; sign-off's is far higher.
(d) sign-off's DRC markers (V7.M7.EN.1), not the router's.
(e) sign-off's placed cells and cell area, which count port, clock and hold buffers.
(f) the flow's own after the clock tree, against the loop's 450 ps bound; the run stopped at global route.
(g) the base's cells, all kept: the ECO connects spare cells and adds none.

Runs R1 to R5 were made with four lanes, before the lane count was set from the
first synthesis, and set the back-end scripts (port buffers, hold margins,
routing reserves). Run P7 placed the three-lane netlist and showed the loop
stages out of balance, which the loop constraint of run L3-1 corrected. Run
L3-1 is the first complete three-lane layout, built by the committed scripts
from synthesis to the hand-off views at eight threads for the layout stages.

Run L3-4 is the layout of the RTL with configuration numbers, at the outline
frozen with run L3-3. Runs L4-1 to L4-3 use the outline frozen at 53% with
L4-1, and L4-3 is the layout of release 1.0. Their cells and area are counted
at global routing, as for the earlier L3 rows. Run S7 ran the sign-off command
and the project's checks at 017a93c on a build that a fresh clone of 58bef74
had made with an empty build folder (record *Closure at the 53% outline*).

The rows of design ``eukelade4`` are the four-lane derivative, with its own
outline, built from the same RTL with ``LANES`` = 4 (record *Layout of the
four-lane derivative*). Runs R1 to R5 also had four lanes, but under the top
``eukelade`` and before the configuration numbers.

Synthesis areas in the table are without the SRAMs. Cells count every standard
cell but fill and taps; at synthesis they are the synthesized netlist's, after
the layout they include port buffers, clock buffers and hold buffers.

Run F4-4 is the base layout of release 1.2, F4-3's flow with the spare cells,
and run E4-1 the metal-only ECO on it that gives ``smp_ready`` its own register
(configuration ``eukelade4_eco``, record *Spare cells and the ECO of the ready
outputs*). Runs B1 to B6 are sign-off runs limited to some checks on those
layouts, and M1 to M7 the bench, mutant and coverage runs of the strengthened
testbench (record *Mutants of the four-lane build*).

Run S11 made ``make signoff`` of all three configurations from a clean
checkout; its row gives the three-lane figures, the only configuration it
judged. Runs S12 to S14 used S11's build (record *Sign-off of release 1.2*).
Runs S15 and S16 are single ``make signoff`` calls from a clean checkout under
the release bars; S15 stopped before the ECO's layout, and S16 signed off all
three configurations (record *One-call sign-off of release 1.2*). Runs Q1 and
Q2 are the equivalence checker's own proofs of the ECO's final netlist, which
were inconclusive. Design ``eco`` is ``eukelade4_eco``.

Runs L5, F5, E5 and LP-5 onwards are those of release 1.4 (record
*Configuration numbers, end-burst throughput and stage 8, release 1.4*), which
also gives the layout trials judged at global route. L5-1 was judged by
sign-off's checks but the function group, bench, goals and faults.

Runs LP-1 to LP-4 are layouts of the low-power revision ``eukelade4_lp``
(design ``lp``), LP-4 that of release 1.3, and S17 to S20 its sign-off runs
from clean checkouts (S18 stopped); B7 is sign-off's power check alone on
release 1.2's E4-1, rebuilt for the revision's power breakdown, and B8 four
checks on LP-3 (record *Low-power revision
eukelade4_lp, release 1.3*). Cells and area of the LP rows are counted in the
final DEF without fill and taps, as sign-off counts them.

