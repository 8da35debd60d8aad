# Eukelade-RFC

Eukelade-RFC is the reference-frame compressor of an 8K transcoder's
reconstruction loop. It codes every reconstructed sample near-losslessly with a
fixed-weight predictor, an error-bounded quantizer and a sample-adaptive
Golomb-Rice coder, returns the reconstruction that the decoder will make, and
sends the compressed stream out as 128-bit beats. Each lane takes one CTU every
6,144 cycles at 850 MHz. Flat ASAP7 macros come from the same RTL: `eukelade`,
three lanes and six 256x32 SRAMs for 8K50 4:2:0, and `eukelade4`, four lanes
and eight SRAMs for 8K60 4:2:0 with 13% margin. `eukelade4` is released as
`eukelade4_eco` (its base with spare cells, after a metal-only ECO that gives
`smp_ready` a register of its own) and, from release 1.3, as `eukelade4_lp`,
which takes the same slot with gated SRAM clocks and 22% less power.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/runs.rst` lists
every run, and `runs/releases.rst` holds the history of earlier releases.

<img src="doc/layout_eukelade4_lp.png" alt="routed layout of eukelade4_lp" width="340">

`eukelade4_lp` (layout LP-4, run S19): SRAM pairs in the west third, sample
pins on the west edge, outputs on the east edge, AHB, clock, reset and scan
pins on the south edge, as in release 1.2.

## Targets and results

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

## Status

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

## Releases

- 1.3, commit 21dc74f (runs S19, S20): `eukelade4_lp`, views in
  `views/eukelade4_lp/`; release 1.2's views stay in `views/`.
- 1.2, commit 7b5ca1f (run S16): spare cells in `eukelade4` and the ECO
  `eukelade4_eco`, whose views are the released views of `eukelade4`.
- 1.1, commit 9d3a912: `eukelade4`. 1.0, commit 2e264a9: `eukelade`.

## Commands

The test command, which CI runs through `.ci/run`, is `make ci`. Four streams
run side by side: for `eukelade` the model's tests, the sign-off command's
design, bench, mutants and coverage checks, synthesis, placement, the proofs,
the early sign-off run and the floorplan check; for `eukelade4` the same
without mutants and coverage; for `eukelade4_eco` the patched RTL's lock,
design and bench checks; for `eukelade4_lp` its patched RTL, lock, design and
bench checks, synthesis, placement, the proofs, the early run and the
floorplan check. It ends with `N passed, N failed`; two runs beside a
sign-off run took 19.0 and 23.1 minutes (`runs/lowpower.rst`). CI leaves to
`make signoff` the four-lane mutants and coverage, the clock trees, routing,
the ECO, GDS, views, the whole sign-off runs and the checks on final layouts.

`make signoff` builds the four configurations from a clean checkout and runs
the sign-off and the project's checks on each (`SIGNOFF_ARGS=--release`;
`SIGNOFF_RECORD` names designs to record). `DESIGN=NAME` selects a
configuration for `make synth`, `pnr-final`, `views`, `checks-final`,
`check-ready`, `sram-slack` or `power-breakdown`. `make eco-rtl` and
`lowpower-rtl` apply `eco/` and `lowpower/` to copies of `rtl/`. `build/` is
never committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/NAME.toml` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the steps they run are listed in `tools/README.rst`. OpenROAD (pictures,
timing and power reports), KLayout, Verilator and Python 3 are used beside
them.
