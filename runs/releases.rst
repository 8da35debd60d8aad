Releases
========

The releases before 1.2, as the README described them when each was made. The
figures of each run are in the run records named below.

Release 1.1
-----------

Release 1.1 is commit 9d3a912, on which run S10b signed off the derivative,
together with run S10a at its ancestor 0e133bd for the three-lane block (runs S10a and S10b, below); the commits after 9d3a912 change only documents, run
records and the heading line that the document generators write. It adds the four-lane derivative ``eukelade4`` to release 1.0 and
leaves the three-lane block as released: the same RTL, the same layout L4-3 and
the same views, which S10a rebuilt byte for byte and whose figures passed the
record check.

The derivative is the RTL frozen at db8016c with ``LANES`` = 4 under the thin
top ``rtl/eukelade4.sv``, four lanes and eight SRAMs, with its own outline
(die 227.664 x 151.200 um, frozen with run F4-1), its own design file
(``designs/eukelade4.json``), sign-off configuration (``signoff/eukelade4.toml``),
build folders (``build/*4``) and views (``views/eukelade4*``). Its main figures:
setup +20.7 ps at SS, hold +7.3 ps at FF and +9.1 ps at SS, 69,860
synthesized cells and 79,946 placed, 52.97% utilization at the start of
global placement, 1,396 hold buffers, 58.67 mW in the workload, static IR
drop 1.89% on VDD and 2.25% on VSS, no DRC marker, a routed loop stage table
of lane 2 at 733.6 ps worst with 35.3 ps spread, a register fanout of 24 after
344 copies of 201 registers, and 6.96% SLVT cells. The specification, the
interface, the review table (DR13 to DR15), the integration notes and the run
records cover it, and CI runs its bench, placement, proofs and early sign-off
run beside the three-lane steps.

How release 1.1 was signed off:

Both builds are signed off. Release 1.1 ran ``make signoff`` in its two halves,
each in a fresh clone with an empty build folder, so that the two sign-off runs
did not overlap:

- Run S10a, ``make signoff-design DESIGN=eukelade THREADS=8`` at commit 0e133bd,
  ended ``SIGNOFF PASS eukelade: 30 passed; not applicable: lock, frozen,
  antenna, levels``. Its clone stood where the locked limits' folder is not
  found, so the lock check had nothing to compare; ``signoff run --only lock``
  in a clone of 0e133bd beside that folder passed 2 of 2 items for each design.
- Run S10b at commit 9d3a912 built the derivative with ``make synth lec-synth
  pnr-final pnr-views DESIGN=eukelade4 THREADS=8`` while S10a was still running.
  Its clone was then moved beside the locked limits' folder, and ``make
  signoff-design DESIGN=eukelade4 THREADS=8`` found the build up to date and
  ran the sign-off and the project's checks. It ended ``SIGNOFF PASS eukelade4: 31 passed; not applicable: frozen,
  antenna, levels``.

The project's own checks that each run makes after the sign-off command passed
in both. The commits between 0e133bd and 9d3a912 change the derivative's
sign-off configuration, the ``check-retimed`` script and documents; nothing of
the three-lane build. Both layouts are byte for byte those of the work tree
(L4-3, the layout of release 1.0, and F4-3). ``signoff/pending`` is empty. The
figures of S10a and S10b are in the run record *Sign-off of the four-lane
derivative and release 1.1*.

Release 1.0
-----------

Release 1.0 is commit 2e264a9. It holds the design and flow of commit 017a93c,
on which runs S7 and S8 ran, and the records of those runs; the commits between
them change only documents and run records. It contains the RTL frozen at
db8016c (three lanes, six SRAMs, configuration numbers), the layout flow that
builds layout L4-3 from it, the released views of ``eukelade`` in ``views/``, and
the specification, interface, integration notes and review table in ``doc/``.
Run S7 ran ``make signoff`` at 017a93c on a build that a fresh clone of 58bef74
had made with an empty build folder; the commits between them added the
recorded figures, the ``[[retimed]]`` list and documents, so nothing was rebuilt
(``runs/signoff_6.rst``). Both S7 and S8 ended SIGNOFF PASS.
