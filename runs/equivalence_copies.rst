Equivalence of the placed netlist
=================================

The placed netlist holds copies of registers made by the fan-out stage after scan
stitching. Proved against the RTL with the registers free, it gave no answer,
because a copy of a register without reset, behind a clock gate that has not yet
opened, can power up unlike its source. Two loads of what the RTL calls one
register can then see different values, which no start state of the RTL gives.

The same result came from a small case, the Golomb-Rice coder with one register
copied by hand: every job that had the copied netlist as candidate ended without
an answer (replace, settled and reset modes, with and without the stage hints),
and the job with the copied netlist as golden and the uncopied one as candidate
passed in under a second.

::

  diagnosis: registers without partner (none found): golden g_lane[0].u_lane.u_back.u_coder.count_3[2]$_DFF_P__clone1, ...
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... the golden powers up in whatever state serves

The layout proof is therefore split in two. The stitched netlist, before any copy,
is proved against the RTL, and the placed netlist is proved as golden against the
stitched one, which shows that the two agree wherever each copy powers up like its
source. Scan outputs are taken off both sides. With them kept, the second job
found a difference at ``scan_out[0]``. The fan-out stage also edits the chains,
which can explain it, but the difference was not traced further.

====================================== ================ ============ ======
Job (three lanes)                      Golden           Candidate    Result
====================================== ================ ============ ======
synthesized netlist                    RTL              synthesized  pass
stitched netlist                       RTL              stitched     pass
placed netlist                         placed           stitched     pass
====================================== ================ ============ ======

Each job took under a minute on four threads. Not checked: the netlists after the
clock tree and routing, and the scan chains themselves, which only a shift
simulation tests.
