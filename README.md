# Eukelade-RFC

Eukelade-RFC is the reference-frame compressor of an 8K transcoder's
reconstruction loop. It codes every reconstructed sample near-losslessly with a
fixed-weight predictor, an error-bounded quantizer and a sample-adaptive
Golomb-Rice coder, returns the reconstruction that the decoder will make, and
sends the compressed stream out as 128-bit beats. It is one flat macro on ASAP7
at 850 MHz, with three identical lanes (one CTU a lane every 6,144 cycles, which
carries 8K50 4:2:0), six 256x32 SRAMs and an AHB-Lite register file on its own
clock. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

![routed layout](doc/layout.png)

The routed layout of run L4-3 (198.3 x 131.8 um, the outline frozen at 53% with
run L4-1). The SRAM pairs stand in the west third, lanes 0 and 1 in the north
row and lane 2 in the south row, with the sample inputs on the west edge, the
reconstructed and compressed outputs on the east edge, and the AHB, clock,
reset and scan pins on the south edge.

## Targets and results

The design is signed off. `make signoff` from a clean checkout of commit
017a93c with an empty build folder (run S7) ended SIGNOFF PASS: 31 checks
passed, and frozen, antenna and levels had nothing to judge. The project's own
checks that it runs afterwards passed as well. The release run S8 (`signoff
run signoff/eukelade.toml --release` on the same build) also ended SIGNOFF
PASS, with all twelve planted faults caught. `signoff/pending` is empty. The
figures below are S7's and those of its project checks ("S7 checks").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +32.2 ps setup (func, SS) | S7 |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.3 ps at FF, +20.9 ps at SS | S7 |
| AHB clock | 2,500 ps | met, +898.7 ps setup at SS (layout flow's own timing) | L4-3 |
| Throughput | 6,144 cycles a CTU | 6,144 (`bench_cycles_per_ctu`) | S7 |
| Latency, input to reconstruction | fixed, at most 12 cycles | 10 on every sample (`bench_latency_cycles`) | S7 |
| Cells | about 50,000; sign-off ceiling 100,000 | 52,470 synthesized (LANES = 3) | S7 |
| Lane count | 3 to 5, nearest 50,000 cells | 3 (51,383 cells; 4 lanes 68,172; 5 lanes 86,225) | synth-l3, synth-1, synth-l5 |
| Loop stage slack, lane 0, SS, routed | every stage > 0, spread <= 150 ps | 743.7 ps worst, spread 15.5 ps | S7 checks |
| Register fanout | at most 24 sinks | 24 (265 copies of 151 registers) | S7 checks |
| SLVT share | at most 25% of cells | 6.14% | S7 checks |
| Utilization at the start of global placement | 53% (52.5% to 53.5%) | 52.96% | S7 checks |
| Die area | 25,850 to 26,350 um2 | 26,126.4 um2 | S7 |
| Outline | about 3:2, long side east-west | die 198.288 x 131.760 um (1.505), core 193.968 x 127.440 um, frozen with run L4-1 | S7 checks |
| Reserved M7 tracks | no shape on any | 0 shapes in DEF, GDS and abstract LEF | S7 checks |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | S7 checks |
| Scan | 16 chains, 15 in clk, 1 in hclk | all 16 shift through (1,302 to 1,303 and 347 flops) | S7 checks |
| Four-state reset | no control output unknown | 0 unknown bits | S7 checks |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 2.40% VSS, 2.13% VDD (estimate: typical-only SRAM view) | S7 |
| Hold buffers | (no target) | 1,028, of which 178 on scan paths (11,809 in L3-4) | L4-3 |
| Equivalence of the final netlist | proved | rtl check passes (copied registers listed, see below); synthesized and stitched netlists proved equal to the RTL, final equal to stitched | S7 |
| Mutants, coverage | sign-off's bars, 90% | 30 of 30 and 20 of 20; 100% of lines and branches | S7 |

"S7 checks" are the project's own checks that `make signoff` runs after the
sign-off command. Runs are recorded in `runs/`: `runs/runs.rst` has the table
of every run and links each record, `runs/signoff_6.rst` has the burn-down of
this outline by class and runs S6 to S8, and `runs/signoff.csv` holds the
recorded sign-off figures.

The register copies of the layout's fan-out stage are one of the
specification's two results. Sign-off's rtl check pairs every kind of copy on
its own but not all 265 at once (runs I0 to I19). The 151 copied registers are
therefore listed under `[[retimed]]` in `signoff/eukelade.toml`, as the check's
own note advises, so that what they feed is compared over the check's random
runs instead of by proof. Beside it, the equivalence checker proves the
stitched netlist equal to the RTL and the final netlist equal to the stitched
one (`make lec-final`).

## Status

| Item | State |
|---|---|
| Specification, model, RTL, testbench | complete at LANES = 3; twelve bench runs pass |
| RTL freeze | declared at commit 5cdfd0f and moved to db8016c, which adds the configuration numbers that the second review asked for (DR11 in the design review); later RTL changes need a reason from a report, a review or a failing test |
| Outline | frozen at 53% with run L4-1: die 198.288 x 131.760 um |
| Flow through placement (CI) | passes with equivalence, the early sign-off run and the floorplan check |
| Clock tree, routing, ECO, GDS, hand-off views | `make signoff`, run S7: no overflow, no router DRC marker |
| Released views | `views/` (LEF, Liberty at SS, TT and FF), made by `make views` |
| Whole sign-off | run S7, `make signoff` from a clean checkout of 017a93c: SIGNOFF PASS, 31 passed; release run S8 (`--release`, same build): SIGNOFF PASS, 31 passed |

## Release 1.0

Version 1.0 is the design and flow of commit 017a93c, on which runs S7 and S8
were made, and is tagged `v1.0` on the commit that records those runs; the
commits between them change only documents and run records. It contains the
RTL frozen at db8016c (three lanes, six SRAMs, configuration numbers), the
layout flow that builds layout L4-3 from it, the released abstract and timing
views in `views/`, and the specification, interface, integration notes and
review table in `doc/`.

Its main figures: setup +32.2 ps at SS, hold +8.3 ps at FF and +20.9 ps at
SS, 52,470 synthesized cells and 59,599 placed, die 198.288 x 131.760 um at
52.96% utilization at the start of global placement, 1,028 hold buffers,
43.99 mW in the workload, static IR drop 2.40%, no DRC marker, a routed loop
stage table of 743.7 ps worst with 15.5 ps spread, a register fanout of 24
after 265 copies, and 6.14% SLVT cells. Its known limits follow.

## Known limits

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
- The rise of the static IR drop from 1.29% (L3-4) to 2.40% at the smaller
  die was only partly traced (`runs/outline_53.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/eukelade.toml` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, with their
versions and the step each one runs, are listed in `tools/README.rst`; every
command line that names them is in `tools/`. The open tools used beside them are
OpenROAD (pictures and the project's timing checks), KLayout (GDS merge and the
routed-layout check), Verilator and Python 3 with pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's design, bench, mutants and
coverage checks, synthesis, the equivalence proof of the synthesized netlist, the flow
through detailed placement, the equivalence proof of the placed netlist, the
early sign-off run on the placed DEF and the floorplan check, and ends with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout to GDS and hand-off views, runs the whole sign-off, the project's own checks and the final netlist's equivalence proof |
| `make cases` | writes the test cases in `tests/cases/` from the reference model |
| `make synth` | synthesis into `build/synth/` |
| `make pnr-place`, `make pnr-final`, `make pnr-views` | layout through placement, to GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/pnr/views/` |
| `make checks-final` | the project's own checks on the final layout |
| `make views` | builds the final layout and its views and copies the LEF and the three Liberty files into `views/` |
| `make pnr-hold-census` | counts the final layout's hold buffers by the endpoint class they serve |
| `make docs RUN=... COMMIT=...` | writes the generated tables in `doc/` (register copies, loop stage slack, pins, clocks, sign-off figures) from a run's outputs |

`build/` is never committed; a run starts from an empty one.

## Folders

| Folder | Contents |
|---|---|
| `rtl/`, `rtl_models/` | the RTL, one module per file, and the SRAM's simulation model |
| `model/`, `tests/cases/` | the bit-exact reference model and the cases it generates |
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of each mode and of the layout flow |
| `flow/`, `scripts/` | the layout stages and the layout's own scripts |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/`, `runs/` | the documents (specification, interface, integration notes, review table and generated tables) and the run records |
| `views/` | the released abstract and timing views |
