# Eukelade-RFC

Eukelade-RFC is the reference-frame compressor of an 8K transcoder's
reconstruction loop. It codes every reconstructed sample near-losslessly with a
fixed-weight predictor, an error-bounded quantizer and a sample-adaptive
Golomb-Rice coder, returns the reconstruction that the decoder will make, and
sends the compressed stream out as 128-bit beats. Each lane takes one CTU every
6,144 cycles at 850 MHz. Two flat ASAP7 macros come from the same RTL:
`eukelade`, three lanes and six 256x32 SRAMs for 8K50 4:2:0, and `eukelade4`,
four lanes and eight SRAMs for 8K60 4:2:0 with 13% margin. `eukelade4` is
released as `eukelade4_eco`: its base layout, which carries spare cells, after
a metal-only ECO that gives `smp_ready` a register of its own.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/runs.rst` lists
every run, and `runs/releases.rst` holds the history of earlier releases.

<img src="doc/layout_eukelade4_eco.png" alt="routed layout of eukelade4 after the ECO" width="340">

`eukelade4` after the ECO (run E4-1, rebuilt in S16): SRAM pairs in the west
third, sample pins on the west edge, outputs on the east edge, AHB, clock,
reset and scan pins on the south edge.

## Targets and results

All figures are from run S16, one `make signoff SIGNOFF_ARGS=--release` call
from a clean checkout, unless the row names another run. "checks" are the project's own
checks that `make signoff` runs after the sign-off command.

| Target | Specification | `eukelade` | `eukelade4` base | `eukelade4_eco` |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | PASS | PASS | PASS |
| Setup, SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +32.2 ps | +15.2 ps (S12) | +15.2 ps (S13) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.3 / +20.9 ps | +5.6 / +11.2 ps (S12) | +5.6 / +12.1 ps (S13) |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +1,016.7 ps | +1,002.3 ps (S12) | +1,000.4 ps (S13) |
| Throughput, latency | 6,144 cycles a CTU; fixed, at most 12 cycles | 6,144; 10 | 6,144; 10 (S12) | 6,144; 10 (S13) |
| Cells | about 50,000 at three lanes; sign-off ceiling 100,000 / 140,000 | 52,470 synthesized, 59,599 placed | 69,860 synthesized, 80,904 placed (S12) | 70,059 resynthesized, 80,904 placed (S13) |
| Die area | 25,850 to 26,350 / 33,400 to 35,400 um2 | 26,126.4 um2 | 34,422.8 um2 | 34,422.8 um2 |
| Utilization at the start of global placement | 52.5% to 53.5% | 52.96% (checks) | 52.97% (checks), spares not counted | 52.97% (checks) |
| Loop stage slack, routed, every lane | every stage > 0, spread <= 150 ps | worst 739.4 ps, spread <= 15.5 ps (checks) | worst 726.5 ps, spread <= 27.0 ps (checks) | the same (checks) |
| Register fanout | at most 24 sinks | 24 (checks) | 24 (checks) | 24 (checks) |
| SLVT share | at most 25% of cells | 6.14% (checks) | 7.22% (checks) | 7.22% (checks) |
| Layers, reserved M7 tracks | signals M1 to M7, no shape on reserved tracks | met (checks) | met (checks) | met (checks) |
| Scan, four-state reset | every chain shifts; no unknown control output | 16 chains; 0 unknown (checks) | 16 chains, 1,732 to 1,733 and 359 flops; 0 unknown (checks) | the same (checks) |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 2.13% VDD, 2.40% VSS (estimate) | 1.89% VDD, 2.26% VSS (S14, estimate) | 1.89% VDD, 2.26% VSS (S14, estimate) |
| Power in the workload | (no target) | 43.99 mW (estimate) | 58.85 mW (S12, estimate) | 58.85 mW (S13, estimate) |
| Spare cells | about 1% of placed cells, within about 25 um | none | 902 in 41 clusters, 96.2 um2, 0.86 uW leakage at TT, within 21.6 um (F4-4, S12) | 894 left |
| ECO, frozen base | no cell added, moved or removed | n/a | n/a | 0 added, moved, resized or removed; 28 nets rerouted (S13) |
| `smp_ready` | from a register in the ECO | NOR of two registers | NOR of two registers | a register through its port buffer (checks); setup +428.7 ps at SS, hold +60.5 ps at FF (E4-1) |
| Equivalence | proved | rtl and equiv pass; proofs equivalent | rtl and equiv pass (S14); proofs equivalent | rtl and equiv pass (S14); patched RTL proved |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 20 of 20; 100% | 30 of 30, 18 of 20; 100% (S14) | 30 of 30, 18 of 20 on the patched RTL; 100% (S14) |

## Status

Closed: `eukelade`, `eukelade4` and `eukelade4_eco` each passed under the
release bars, with their project checks, in run S16, one `make signoff` call
from a clean checkout with an empty build folder. `runs/signoff_15.rst` has
the verdict lines; the figures equal those recorded in S7, S12 and S13.

Open or listed:

- The SRAM has a typical-only view and no layout, so power, IR drop and its
  paths are estimates. The scan ports' functional budget (235 ps) is the
  project's own.
- The copied registers rest on the rtl check's random cycles, not its proof:
  546 of 60,541 compare points at three lanes and 6,644 of 79,429 in the ECO.
- The ECO's final netlist is proved equal to the resynthesized patched RTL by
  sign-off's equiv check only. The equivalence checker's own proofs of it were
  inconclusive (runs Q1 and Q2, `runs/spares_eco.rst`).
- Two control mutants survive at four lanes and change no output
  (`runs/mutants_four_lanes.rst`). The merge order check knows a lane is
  waiting only from a stall.
- The four-lane placement aims at 0.8 of the routing capacity, a setting of
  that build alone. Lane 1 stands farthest from its SRAMs and is the lane
  tabled stage by stage. Configuration numbers repeat after an AHB reset or 255
  APPLYs, as specified.

## Releases

- 1.2, commit 7b5ca1f (run S16): spare cells in the base of `eukelade4` and
  the ECO `eukelade4_eco`, whose views are now the released views of
  `eukelade4`. Its layouts and views are those of 9500422 (runs S11 to S14).
- 1.1, commit 9d3a912: the four-lane derivative `eukelade4` (runs S10a, S10b).
- 1.0, commit 2e264a9: the three-lane block `eukelade` (runs S7, S8).

## Commands

The test command, which CI runs through `.ci/run`, is `make ci`. Three streams
run side by side: for `eukelade` the model's tests, the sign-off command's
design, bench, mutants and coverage checks, synthesis, placement, the proofs,
the early sign-off run and the floorplan check; for `eukelade4` the same
without mutants and coverage, spare cells included; for `eukelade4_eco` the
patched RTL's lock, design and bench checks. It ends with `N passed, N
failed`. CI leaves to `make signoff` the four-lane mutants and coverage, the
clock trees, routing, the ECO, GDS, views, the whole sign-off runs and the
project's checks on the final layouts.

`make signoff` builds the three configurations from a clean checkout and runs
the sign-off and the project's checks on each (`SIGNOFF_ARGS=--release`;
`SIGNOFF_RECORD` names designs to record, never with `--release`).
`DESIGN=eukelade4_eco` selects a configuration for `make synth`, `pnr-final`,
`pnr-views`, `views`, `checks-final`, `check-ready` or `ready-slack`, and
`make eco-rtl` applies `eco/` to a copy of `rtl/`. `build/` is never
committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/NAME.toml` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the steps they run are listed in `tools/README.rst`. OpenROAD (pictures and
the project's timing checks), KLayout, Verilator and Python 3 are used beside
them.
