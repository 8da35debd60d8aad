# Eukelade-RFC

Eukelade-RFC is the reference-frame compressor of an 8K transcoder's
reconstruction loop. It codes every reconstructed sample near-losslessly with a
fixed-weight predictor, an error-bounded quantizer and a sample-adaptive
Golomb-Rice coder, returns the reconstruction that the decoder will make, and
sends the compressed stream out as 128-bit beats. Each lane takes one CTU every
6,144 cycles at 850 MHz, and an AHB-Lite register file on its own clock holds
the coding parameters. The design is built as two flat ASAP7 macros from the
same RTL:

| Build | Top | Lanes | SRAMs (256x32) | Carries | Die |
|---|---|---|---|---|---|
| `eukelade`, release 1.0 | `eukelade` | 3 | 6 | 8K50 4:2:0 (2.55 Gsamples/s) | 198.288 x 131.760 um |
| `eukelade4`, the four-lane derivative | `eukelade4` | 4 | 8 | 8K60 4:2:0 with 13% margin (3.4 Gsamples/s) | 227.664 x 151.200 um |

The specification is `doc/plan.rst` (the derivative has its own section), the
ports and registers are in `doc/interface.rst`, the review findings with their
tests are in `doc/design_review.rst`, and the notes for chip integration are in
`doc/integration.rst`.

<img src="doc/layout.png" alt="routed layout of eukelade" width="330"> <img src="doc/layout_eukelade4.png" alt="routed layout of eukelade4" width="380">

The routed layouts of run L4-3 (`eukelade`, left) and run F4-3 (`eukelade4`,
right), shown at about one scale. The SRAM pairs stand in the west third in a north
and a south row, with the sample inputs on the west edge, the reconstructed and
compressed outputs on the east edge, and the AHB, clock, reset and scan pins on
the south edge.

## Targets and results

Both builds are signed off. Release 1.1 ran `make signoff` in its two halves,
each in a fresh clone with an empty build folder, so that the two sign-off runs
did not overlap:

- Run S10a, `make signoff-design DESIGN=eukelade THREADS=8` at commit 0e133bd,
  ended `SIGNOFF PASS eukelade: 30 passed; not applicable: lock, frozen,
  antenna, levels`. Its clone stood where the locked limits' folder is not
  found, so the lock check had nothing to compare; `signoff run --only lock`
  in a clone of 0e133bd beside that folder passed 2 of 2 items for each design.
- Run S10b at commit 9d3a912 built the derivative with `make synth lec-synth
  pnr-final pnr-views DESIGN=eukelade4 THREADS=8` while S10a was still running.
  Its clone was then moved beside the locked limits' folder, and `make
  signoff-design DESIGN=eukelade4 THREADS=8` found the build up to date and
  ran the sign-off and the project's checks. It ended `SIGNOFF PASS eukelade4: 31 passed; not applicable: frozen,
  antenna, levels`.

The project's own checks that each run makes after the sign-off command passed
in both. The commits between 0e133bd and 9d3a912 change the derivative's
sign-off configuration, the `check-retimed` script and documents; nothing of
the three-lane build. Both layouts are byte for byte those of the work tree
(L4-3, the layout of release 1.0, and F4-3). `signoff/pending` is empty. The
figures below are those of S10a and S10b and of their project checks ("checks").

### eukelade (three lanes)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +32.2 ps setup (func, SS) | S10a |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.3 ps at FF, +20.9 ps at SS | S10a |
| Scan shift at 100 MHz | slack >= 0 | +1,016.7 ps setup at SS | S10a |
| Throughput | 6,144 cycles a CTU | 6,144 (`bench_cycles_per_ctu`) | S10a |
| Latency, input to reconstruction | fixed, at most 12 cycles | 10 on every sample (`bench_latency_cycles`) | S10a |
| Cells | about 50,000; sign-off ceiling 100,000 | 52,470 synthesized | S10a |
| Lane count | 3 to 5, nearest 50,000 cells | 3 (51,383 cells; 4 lanes 68,172; 5 lanes 86,225) | synth-l3, synth-1, synth-l5 |
| Loop stage slack, lane 0, SS, routed | every stage > 0, spread <= 150 ps | 743.7 ps worst, spread 15.5 ps | S10a checks |
| Register fanout | at most 24 sinks | 24 (265 copies of 151 registers) | S10a checks |
| SLVT share | at most 25% of cells | 6.14% | S10a checks |
| Utilization at the start of global placement | 53% (52.5% to 53.5%) | 52.96% | S10a checks |
| Die area | 25,850 to 26,350 um2 | 26,126.4 um2 | S10a |
| Outline | about 3:2, long side east-west | die 198.288 x 131.760 um (1.505), frozen with run L4-1 | S10a checks |
| Reserved M7 tracks | no shape on any | 0 shapes in DEF, GDS and abstract LEF | S10a checks |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | S10a checks |
| Scan | 16 chains, 15 in clk, 1 in hclk | all 16 shift through (1,302 to 1,303 and 347 flops) | S10a checks |
| Four-state reset | no control output unknown | 0 unknown bits | S10a checks |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 2.13% VDD, 2.40% VSS (estimate: typical-only SRAM view) | S10a |
| Power in the workload | (no target) | 43.99 mW (estimate) | S10a |
| Hold buffers | (no target) | 1,028: port 148, SRAM 1, scan 178, functional 701 | L4-3 |
| Equivalence of the final netlist | proved | rtl and equiv checks pass (copied registers listed); synthesized and stitched netlists proved equal to the RTL, final equal to stitched | S10a |
| Mutants, coverage | sign-off's bars, 90% | 30 of 30 and 20 of 20; 100% of lines and branches | S10a |

### eukelade4 (four lanes)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +20.7 ps setup (func, SS) | S10b |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +7.3 ps at FF, +9.1 ps at SS | S10b |
| Scan shift at 100 MHz | slack >= 0 | +987.9 ps setup at SS | S10b |
| Throughput | 6,144 cycles a CTU in each of the four lanes | 6,144 in every lane (`bench_cycles_per_ctu`) | S10b |
| Latency, input to reconstruction | fixed, at most 12 cycles | 10 on every sample (`bench_latency_cycles`) | S10b |
| Cells | sign-off ceiling 140,000 | 69,860 synthesized | S10b |
| Loop stage slack, lane 2, SS, routed | every stage > 0, spread <= 150 ps | 733.6 ps worst, spread 35.3 ps | S10b checks |
| Register fanout | at most 24 sinks | 24 (344 copies of 201 registers) | S10b checks |
| SLVT share | at most 25% of cells | 6.96% | S10b checks |
| Utilization at the start of global placement | 53% (52.5% to 53.5%) | 52.97% | S10b checks |
| Die area | 33,400 to 35,400 um2 | 34,422.8 um2 | S10b |
| Outline | about 3:2, long side east-west | die 227.664 x 151.200 um (1.506), frozen with run F4-1 | S10b checks |
| Reserved M7 tracks | no shape on any | 0 shapes in DEF, GDS and abstract LEF | S10b checks |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | S10b checks |
| Scan | 16 chains, 15 in clk, 1 in hclk | all 16 shift through (1,727 to 1,728 and 359 flops) | S10b checks |
| Four-state reset | no control output unknown | 0 unknown bits | S10b checks |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 1.89% VDD, 2.25% VSS (estimate: typical-only SRAM view) | S10b |
| Power in the workload | (no target) | 58.67 mW (estimate) | S10b |
| Hold buffers | (no target) | 1,396: port 170, SRAM 5, scan 268, functional 953 | F4-3 |
| Equivalence of the final netlist | proved | rtl and equiv checks pass (copied registers and the look-ahead packing and packer octet registers listed, see below); synthesized and stitched netlists proved equal to the RTL, final equal to stitched | S10b |
| Mutants, coverage | sign-off's bars, 90% | 29 of 30 and 18 of 20; 100% of lines and branches | S10b |

"checks" are the project's own checks that `make signoff` runs after the
sign-off command. Runs are recorded in `runs/`: `runs/runs.rst` has the table
of every run with its design and links each record, `runs/signoff_6.rst` has
the closure of the three-lane block, `runs/eukelade4_layout.rst` the layout of
the derivative, `runs/signoff_9.rst` the sign-off runs of release 1.1, and
`runs/signoff.csv` holds the recorded sign-off figures of both designs.

The register copies of the layout's fan-out stage are one of the
specification's two results. Sign-off's rtl check pairs every kind of copy on
its own but not all of them at once (runs I0 to I19). The copied registers, 151
in `eukelade` and 200 in `eukelade4`, are therefore listed under `[[retimed]]`
in each sign-off configuration, as the check's own note advises, so that what
they feed is compared over the check's random runs instead of by proof.
`make check-retimed` fails when such a list and its layout's copy list differ.
At four lanes the copies alone were not enough, and the look-ahead's packing
registers and the packers' octet registers of every lane are listed as well,
so that 6,636 of 79,383 compare points of the derivative rest on random cycles
against 546 of 60,541 in the three-lane block (`runs/signoff_9.rst`). Beside it, the equivalence checker proves the stitched netlist equal to the RTL
and the final netlist equal to the stitched one (`make lec-final`).

## Status

| Item | State |
|---|---|
| Specification, model, RTL, testbench | complete; the RTL is frozen at db8016c for both builds, and the twelve bench runs pass on each |
| Outlines | `eukelade` frozen at 53% with run L4-1, `eukelade4` frozen at 53% with run F4-1 |
| Flow through placement (CI) | both designs, with equivalence, the early sign-off run and the floorplan check |
| Clock tree, routing, ECO, GDS, hand-off views | `make signoff`, both designs: no overflow, no router DRC marker |
| Released views | `views/` (LEF, Liberty at SS, TT and FF of each macro), made by `make views` and `make views DESIGN=eukelade4` |
| Whole sign-off | S10a (`eukelade`, 0e133bd) and S10b (`eukelade4`, 9d3a912), each from a fresh clone: SIGNOFF PASS, see Targets and results |

## Release 1.1

Release 1.1 is commit 9d3a912, on which run S10b signed off the derivative,
together with run S10a at its ancestor 0e133bd for the three-lane block (see
Targets and results); the commits after 9d3a912 change only documents, run
records and the heading line that the document generators write. It adds the four-lane derivative `eukelade4` to release 1.0 and
leaves the three-lane block as released: the same RTL, the same layout L4-3 and
the same views, which S10a rebuilt byte for byte and whose figures passed the
record check.

The derivative is the RTL frozen at db8016c with `LANES` = 4 under the thin
top `rtl/eukelade4.sv`, four lanes and eight SRAMs, with its own outline
(die 227.664 x 151.200 um, frozen with run F4-1), its own design file
(`designs/eukelade4.json`), sign-off configuration (`signoff/eukelade4.toml`),
build folders (`build/*4`) and views (`views/eukelade4*`). Its main figures:
setup +20.7 ps at SS, hold +7.3 ps at FF and +9.1 ps at SS, 69,860
synthesized cells and 79,946 placed, 52.97% utilization at the start of
global placement, 1,396 hold buffers, 58.67 mW in the workload, static IR
drop 1.89% on VDD and 2.25% on VSS, no DRC marker, a routed loop stage table
of lane 2 at 733.6 ps worst with 35.3 ps spread, a register fanout of 24 after
344 copies of 201 registers, and 6.96% SLVT cells. The specification, the
interface, the review table (DR13 to DR15), the integration notes and the run
records cover it, and CI runs its bench, placement, proofs and early sign-off
run beside the three-lane steps.

## Release 1.0

Release 1.0 is commit 2e264a9. It holds the design and flow of commit 017a93c,
on which runs S7 and S8 ran, and the records of those runs; the commits between
them change only documents and run records. It contains the RTL frozen at
db8016c (three lanes, six SRAMs, configuration numbers), the layout flow that
builds layout L4-3 from it, the released views of `eukelade` in `views/`, and
the specification, interface, integration notes and review table in `doc/`.
Run S7 ran `make signoff` at 017a93c on a build that a fresh clone of 58bef74
had made with an empty build folder; the commits between them added the
recorded figures, the `[[retimed]]` list and documents, so nothing was rebuilt
(`runs/signoff_6.rst`). Both S7 and S8 ended SIGNOFF PASS.

## Known limits

Both builds:

- The SRAM (fakeram7_256x32) has a typical-only Liberty view and no layout in
  the kit. It stays an empty cell in the GDS, and power, IR drop and the timing
  of paths through it are estimates.
- The scan ports' functional-mode budget (235 ps) is the project's own, since
  the locked limits give them none.
- The copied registers rest on the rtl check's random runs, not on its proof
  (above).
- `smp_ready` is the NOR of two registers, not a register.
- Configuration numbers repeat after an AHB reset or after 255 APPLYs, as the
  specification states.

`eukelade`:

- The rise of the static IR drop from 1.29% (L3-4) to 2.40% at the smaller
  die was only partly traced (`runs/outline_53.rst`).

`eukelade4`:

- Far more of the rtl check rests on random cycles than at three lanes
  (6,636 of 79,383 compare points, against 546 of 60,541), because the
  look-ahead's packing registers and the packers' octet registers had to be
  listed as well (`runs/signoff_9.rst`). Why the check pairs them at three
  lanes and not at four was not looked into.
- Three mutants of the four-lane draw survive (29 of 30, 18 of 20): a FIFO
  entry written in every cycle, which shows only when the FIFO is full with
  both pointers on that entry, a reset of a capture that is overwritten before
  use, and a reload of unchanged holding registers. The testbench's arbitration check holds any four beats taken while
  every lane waits to four lanes, but not to the ascending order that the
  interface gives.
- Its placement makes room where the estimated routes exceed 0.8 of their
  capacity, a setting of the derivative alone (`runs/eukelade4_layout.rst`).
- The loop stage table covers lane 2 only, and lane 1's loop stands farther
  from its SRAMs.
- The release bars (`--release`) were not run on the derivative, so its three
  faults planted only at a release have not been tried.
- Its hold margin is smaller than the three-lane block's (+7.3 ps at FF on a
  scan input inside the block, +9.1 ps at SS from `scan_in[4]`).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/eukelade.toml` and `signoff run
signoff/eukelade4.toml` counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each one
runs, are listed in `tools/README.rst`; every command line that names them is
in `tools/`. The open tools used beside them are OpenROAD (pictures and the
project's timing checks), KLayout (GDS merge and the routed-layout check),
Verilator and Python 3 with pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs two sets of steps side by side, each into its own log under
`build/ci/`. For `eukelade`: the model's tests, the sign-off command's design,
bench, mutants and coverage checks, synthesis, the equivalence proof of the
synthesized netlist, the flow through detailed placement, the equivalence
proofs of the placed netlist, the early sign-off run on the placed DEF and the
floorplan check. For `eukelade4`: the sign-off command's lock, design and bench
checks, synthesis, the same proofs, the flow through detailed placement, the
early sign-off run and the floorplan check. It ends with a line
`N passed, N failed`. CI leaves to `make signoff` the derivative's mutants and
coverage, and for both designs the clock trees, routing, the GDS and views, the
whole sign-off run and the project's checks on the final layouts.

Every target serves the design that `DESIGN` names (`eukelade`, the default,
or `eukelade4`); the derivative's build folders end in 4.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds both designs from a clean checkout to GDS and hand-off views, and runs on each the whole sign-off, the project's own checks and the final netlist's equivalence proofs; it passes when both pass |
| `make signoff-design DESIGN=...` | the same for one design |
| `make cases` | writes the test cases in `tests/cases/` from the reference model |
| `make synth` | synthesis into `build/synth/` (`build/synth4/`) |
| `make pnr-place`, `make pnr-final`, `make pnr-views` | layout through placement, to GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/pnr/views/` (`build/pnr4/views/`) |
| `make checks-final` | the project's own checks on the final layout |
| `make views` | builds the final layout and its views and copies the LEF and the three Liberty files into `views/` |
| `make pnr-hold-census` | counts the final layout's hold buffers by the endpoint class they serve |
| `make pnr-broadcast-nets` | reports where the configuration, reset, stall and scan-enable nets go at placement, before and after the copy stage |
| `make docs RUN=... COMMIT=...` | writes the generated tables in `doc/` (register copies, loop stage slack, pins, clocks, sign-off figures) from a run's outputs; the derivative's end in `_eukelade4` |

`build/` is never committed; a run starts from an empty one.

## Folders

| Folder | Contents |
|---|---|
| `rtl/`, `rtl_models/` | the RTL, one module per file, the derivative's top `rtl/eukelade4.sv`, and the SRAM's simulation model |
| `design.json`, `designs/` | the design files of `eukelade` and `eukelade4` |
| `model/`, `tests/cases/` | the bit-exact reference model and the cases it generates |
| `tb/` | the self-checking testbench, for either top |
| `constraints/` | the SDC of each mode and of the layout flow |
| `flow/`, `scripts/` | the layout stages and the layout's own scripts |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | the documents (specification, interface, integration notes, review table and generated tables) and the run records |
| `views/` | the released abstract and timing views of both macros |
