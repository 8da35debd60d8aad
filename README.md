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

The routed layout of run L3-1 (199.2 x 136.1 um). The SRAM pairs stand in the
west third, lanes 0 and 1 in the north row and lane 2 in the south row, with the
sample inputs on the west edge, the reconstructed and compressed outputs on the
east edge, and the AHB, clock, reset and scan pins on the south edge.

## Targets and results

The design is not signed off: the whole sign-off run S1 ended SIGNOFF FAIL, and
`signoff/pending` lists every item that is still open, with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +19.1 ps setup (func, SS) | S1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.2 ps (func, FF) | S1 |
| AHB clock | 2,500 ps | +939.7 ps setup at SS | S1 |
| Throughput | 6,144 cycles a CTU | 6,144 (`bench_cycles_per_ctu`) | S1 bench |
| Latency, input to reconstruction | fixed, at most 12 cycles | 10 on every sample | checks L3-1 |
| Cells | about 50,000; sign-off ceiling 100,000 | 52,215 synthesized (LANES = 3) | L3-1 synthesis |
| Lane count | 3 to 5, nearest 50,000 cells | 3 (51,383 cells; 4 lanes 68,172; 5 lanes 86,225) | synth-l3/l4/l5 |
| Loop stage slack, lane 0, SS | every stage > 0, spread <= 150 ps | 733.4 to 766.2 ps, spread 32.8 ps | L3-1 routed |
| Register fanout | at most 24 sinks | 24 | checks L3-1 |
| SLVT share | at most 25% of cells | 6.08% | checks L3-1 |
| Utilization at the start of global placement | 53% | 50.88% | L3-1 |
| Outline | about 3:2, long side east-west | 199.15 x 136.08 um die (1.46) | L3-1 |
| Reserved M7 tracks | no shape on any | 0 shapes (DEF, GDS, abstract LEF) | L3-1 |
| Signal layers | M1 to M7 | none above M7 | L3-1 |
| Scan | 16 chains, 15 in clk, 1 in hclk | 16 chains shift through, 1,299 to 1,300 and 331 flops | checks L3-1 |
| Four-state reset | no control output unknown | 0 unknown bits | checks L3-1 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 1.78% (estimate: typical-only SRAM view) | S1 |

Runs are recorded in `runs/`: `runs/runs.rst` has the table of every run and
links each record. Figures of run S1 come from `signoff run
signoff/eukelade.toml` on the routed layout of run L3-1 at the commit that
added this README.

## Status

| Item | State |
|---|---|
| Specification, model, RTL, testbench | complete at LANES = 3; all eleven bench runs pass |
| Flow through placement (CI) | passes, with equivalence of the placed netlist and the early sign-off run |
| Clock tree, routing, GDS, views | built by `make signoff`; run L3-1 routed with no overflow and no DRC marker |
| Whole sign-off | run S1: SIGNOFF FAIL, open items in `signoff/pending` |
| RTL freeze | not declared |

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

It runs the model's tests, the sign-off command's design, bench and mutants
checks, synthesis, the equivalence proof of the synthesized netlist, the flow
through detailed placement, the equivalence proof of the placed netlist, the
early sign-off run on the placed DEF and the floorplan check, and ends with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout to GDS and hand-off views, runs the whole sign-off and the project's own checks |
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
