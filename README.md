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

The routed layout of run L3-4 (199.2 x 136.1 um, the outline frozen with run L3-3). The SRAM pairs stand in the
west third, lanes 0 and 1 in the north row and lane 2 in the south row, with the
sample inputs on the west edge, the reconstructed and compressed outputs on the
east edge, and the AHB, clock, reset and scan pins on the south edge.

## Targets and results

The design is not signed off. The last whole sign-off run, S5, ran on the
build that `make signoff` made from a clean checkout of commit 369d6bb (run
S4) and ended SIGNOFF OPEN; `signoff/pending` lists what is open, with its
figure and cause. The one open item is a fault of the sign-off command
(`tool:`): its register-by-register comparison with the RTL does not follow the
register copies of the fan-out stage. The equivalence checker stands in for it
(below). S4 itself failed only the record check, whose figures had moved with
the configuration numbers, and S5 renewed them in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +21.7 ps setup (func, SS) | S4 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +1.2 ps (func, FF) | S4 |
| AHB clock | 2,500 ps | met, +900.3 ps setup at SS (layout flow's own timing) | L3-4 |
| Throughput | 6,144 cycles a CTU | 6,144 (`bench_cycles_per_ctu`) | S4 |
| Latency, input to reconstruction | fixed, at most 12 cycles | 10 on every sample | S4, checks L3-4 |
| Cells | about 50,000; sign-off ceiling 100,000 | 52,470 synthesized (LANES = 3) | L3-4 |
| Lane count | 3 to 5, nearest 50,000 cells | 3 (51,383 cells; 4 lanes 68,172; 5 lanes 86,225) | synth-l3, synth-1, synth-l5 |
| Loop stage slack, lane 0, SS, routed | every stage > 0, spread <= 150 ps | 735.2 to 761.0 ps, spread 25.8 ps | L3-4 |
| Register fanout | at most 24 sinks | 24 | checks L3-4 |
| SLVT share | at most 25% of cells | 6.61% | checks L3-4 |
| Utilization at the start of global placement | 53% | 51.00% | L3-4 |
| Outline | about 3:2, long side east-west | die 199.152 x 136.080 um (1.46), core 194.832 x 131.760 um, frozen with run L3-3 | L3-4 |
| Reserved M7 tracks | no shape on any | 0 shapes in DEF, GDS and abstract LEF | L3-4 |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | L3-4 |
| Scan | 16 chains, 15 in clk, 1 in hclk | all 16 shift through (1,302 to 1,303 and 347 flops) | checks L3-4 |
| Four-state reset | no control output unknown | 0 unknown bits | checks L3-4 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 1.29% (estimate: typical-only SRAM view) | S4 |
| Equivalence of the final netlist | proved | synthesized and stitched netlists equal to the RTL, final equal to stitched | L3-4 |
| Mutants, coverage | sign-off's bars, 90% | 30 of 30 and 20 of 20; 100% of lines and branches | S4 |

Runs are recorded in `runs/`. `runs/runs.rst` has the table of every run and
links each record; `runs/signoff.csv` holds the recorded sign-off figures.

## Status

| Item | State |
|---|---|
| Specification, model, RTL, testbench | complete at LANES = 3; twelve bench runs pass |
| RTL freeze | declared at commit 5cdfd0f and moved to db8016c, which adds the configuration numbers that the second review asked for (DR11 in the design review); later RTL changes need a reason from a report, a review or a failing test |
| Flow through placement (CI) | passes with equivalence, the early sign-off run and the floorplan check |
| Clock tree, routing, GDS, hand-off views | `make signoff`, run L3-4: no overflow, no router DRC marker |
| Whole sign-off | run S5, SIGNOFF OPEN; open: `eukelade:rtl` (tool) |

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
| `doc/`, `runs/` | the documents and the run records |
