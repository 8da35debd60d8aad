Releases
========

The releases before 1.4, as the README described them when each was made. The
figures of each run are in the run records named below.

Releases 1.2 and 1.3
--------------------

Release 1.3 is commit 21dc74f (runs S19 and S20), which added ``eukelade4_lp``
to release 1.2, commit 7b5ca1f (run S16). The README described both as follows
when release 1.3 was made; its Markdown table is kept as it stood.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures of `eukelade` and `eukelade4_eco` are from run S16, one `make signoff
SIGNOFF_ARGS=--release` call from a clean checkout; those of `eukelade4_lp`
from its record run S19, unless the row names another run. "checks" are the
project's own checks that `make signoff` runs after the sign-off command.

| Target | Specification | `eukelade` | `eukelade4_eco` | `eukelade4_lp` |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | PASS | PASS | PASS (S19, S20) |
| Setup, SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +32.2 ps | +15.2 ps | +17.2 ps |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.3 / +20.9 ps | +5.6 / +12.1 ps | +7.3 / +7.6 ps |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +1,016.7 ps | +1,000.4 ps | +1,001.8 ps |
| Throughput, latency | 6,144 cycles a CTU; fixed, at most 12 cycles | 6,144; 10 | 6,144; 10 | 6,144; 10 |
| Cells | about 50,000 at three lanes; ceiling 100,000 / 140,000 | 59,599 placed | 80,904 placed | 80,883 placed |
| Die area | 25,850 to 26,350 / 33,400 to 35,400 um2 | 26,126.4 um2 | 34,422.8 um2 | 34,422.8 um2, pins and outline of 1.2 |
| Utilization at global placement | 52.5% to 53.5% | 52.96% (checks) | 52.97% (checks) | 52.98% (checks) |
| Loop stage slack, routed, every lane | every stage > 0, spread <= 150 ps | worst 739.4, spread <= 15.5 ps | worst 726.5, spread <= 27.0 ps | worst 728.0, spread <= 35.5 ps (checks) |
| Fanout, SLVT share | at most 24 sinks; at most 25% | 24; 6.14% | 24; 7.22% | 24; 7.94% (checks) |
| Layers, scan, reset | M1 to M7, reserved tracks free; every chain shifts; no unknown output | met (checks) | met (checks) | met (checks) |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 2.13% / 2.40% | 1.89% / 2.26% (S14) | 1.25% / 1.39% |
| Power in the workload | `eukelade4_lp`: at most 50.0 mW | 43.99 mW | 58.85 mW | **45.69 mW** (S19) |
| `smp_ready` | from a register | NOR of two registers | register, port buffer (checks) | register, inverter, port buffer (checks) |
| Equivalence | proved | rtl, equiv, proofs | rtl, equiv; patched RTL proved | rtl, equiv, proofs |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30, 20 of 20; 100% | 30, 18 of 20; 100% | 30, 18 of 20; 100% |

Power, IR drop and SRAM paths are estimates: the SRAM has a typical-only view,
no layout, and counts at the specification's 2 mW.

Status
~~~~~~

Closed: `eukelade`, `eukelade4` and `eukelade4_eco` passed under the release
bars in run S16 (`runs/signoff_15.rst`), and their layouts rebuild with S16's
checksums from release 1.3's files. `eukelade4_lp` passed with its record in
run S19 and under the release bars in run S20, each from a clean checkout, at
45.69 mW against the goal of 50.0 mW (`runs/lowpower.rst`).

Open or listed:

- The copied registers rest on the rtl check's random cycles, not its proof
  (6,644 of 79,429 compare points in the ECO). The ECO's final netlist is
  proved by sign-off's equiv check only (runs Q1, Q2, `runs/spares_eco.rst`).
- Two control mutants survive at four lanes and change no output
  (`runs/mutants_four_lanes.rst`). The SRAM clock gates change no port value, so
  only the power goal shows them (`runs/lowpower.rst`).
- Lane 1 stands farthest from its SRAMs and is the lane tabled stage by stage.
  Configuration numbers repeat after an AHB reset or 255 APPLYs, as specified.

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
